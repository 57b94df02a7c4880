#!/usr/bin/env python3
"""Power of a whole sign-off run at TT by top-level unit and kind, as CSV and as an RST document."""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

from signoff_run import InputError, rst_table, wrap

FIELDS = ["instance", "cell", "unit", "kind", "internal_w", "switching_w", "leakage_w", "total_w",
          "clock_internal_w"]
SIGNOFF_FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["clock", "register", "combinational", "physical", "macro"]
PARTS = ["clock_network", "register_clock_pins", "register_data", "combinational"]
PART_TITLES = ["clock network", "register clock pins", "register data", "combinational"]
TOLERANCE = 1e-3  # 0.1%
# Synthesis names each flop after the generic cell it mapped, and an E in it is an enable: $_DFFE_PP_,
# $_SDFFE_PP0P_, $_SDFFCE_PN1P_ and the like.
ENABLED = re.compile(r"\$_(?:S|AL)?DFF(?:C|SR)?E_\w*_$")
UNIT_NAME = re.compile(r"u_receiver\d+|u_lane_buffer\d+|u_deskew|u_reorder|u_slot_remover|u_distributor|"
                       r"u_interleaver\.g_instance\[\d+\]\.u_(assembler|buffer|gearbox)|u_interleaver|u_config|top|shared")


def unit_order(unit):
    """Front end first, then each FlexO instance, the interleaver, configuration and the top."""
    number = lambda: int(re.search(r"\d+", unit)[0])
    for rank, prefix in enumerate(["u_receiver", "u_lane_buffer"]):
        if unit.startswith(prefix):
            return (rank, number(), "")
    for rank, name in enumerate(["u_deskew", "u_reorder", "u_slot_remover", "u_distributor"], start=2):
        if unit == name:
            return (rank, 0, "")
    if unit.startswith("u_interleaver.g_instance"):
        part = unit.rsplit(".", 1)[1]
        return (6, number(), ["u_assembler", "u_buffer", "u_gearbox"].index(part))
    return (7 + ["u_interleaver", "u_config", "top", "shared"].index(unit), 0, "")


def unit_title(unit):
    return {"u_interleaver": "u_interleaver, the rest", "top": "top, own cells",
            "shared": "top and shared"}.get(unit, unit)


def number(path, line, row, name):
    try:
        value = float(row[name])
    except ValueError:
        raise InputError(f"cannot parse {path}: line {line}: {name} is {row[name]!r}")
    # Liberty's internal energy can be a little below zero on some arcs, so only
    # switching, leakage and totals must not be negative.
    if value != value or (value < 0 and "internal" not in name):
        raise InputError(f"cannot parse {path}: line {line}: {name} is {row[name]!r}")
    return value


def read_split(path):
    """The session's rows by instance; the table must end in its END line."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != FIELDS:
        raise InputError(f"cannot parse {path}: the header is not {' '.join(FIELDS)}")
    if not lines[-1].startswith("END\t"):
        raise InputError(f"cannot parse {path}: no END line, the table is cut short")
    if lines[-1] != f"END\t{len(lines) - 2}":
        raise InputError(f"cannot parse {path}: the END line says {lines[-1].split(chr(9))[1]} rows, "
                         f"the table has {len(lines) - 2}")
    rows = {}
    for line, text in enumerate(lines[1:-1], start=2):
        values = text.split("\t")
        if len(values) != len(FIELDS):
            raise InputError(f"cannot parse {path}: line {line} has {len(values)} fields, not {len(FIELDS)}")
        row = dict(zip(FIELDS, values))
        if row["kind"] not in KINDS:
            raise InputError(f"cannot parse {path}: line {line}: kind is {row['kind']!r}")
        if not UNIT_NAME.fullmatch(row["unit"]):
            raise InputError(f"cannot parse {path}: line {line}: unit is {row['unit']!r}")
        for name in FIELDS[4:8]:
            row[name] = number(path, line, row, name)
        parts = row["internal_w"] + row["switching_w"] + row["leakage_w"]
        if abs(parts - row["total_w"]) > 1e-6 * max(row["total_w"], 1e-9):
            raise InputError(f"cannot parse {path}: line {line}: internal, switching and leakage do not add up "
                             f"to the total of {row['instance']}")
        if row["kind"] == "register":
            row["clock_internal_w"] = number(path, line, row, "clock_internal_w")
            if row["clock_internal_w"] > row["internal_w"] * (1 + 1e-4) + 1e-15:
                raise InputError(f"{path}: line {line}: the clock pin of {row['instance']} takes "
                                 f"{row['clock_internal_w']:.4g} W, more than the flop's internal power")
        elif row["clock_internal_w"] != "-":
            raise InputError(f"cannot parse {path}: line {line}: a {row['kind']} cell has a clock pin part")
        if row["instance"] in rows:
            raise InputError(f"cannot parse {path}: line {line}: {row['instance']} comes twice")
        rows[row["instance"]] = row
    return rows


def read_signoff(folder):
    """Sign-off's own per-instance power and its record of the run."""
    path = Path(folder) / "power" / "instances.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != SIGNOFF_FIELDS:
        raise InputError(f"cannot parse {path}: the header is not {' '.join(SIGNOFF_FIELDS)}")
    instances = {}
    for line, text in enumerate(lines[1:], start=2):
        values = text.split("\t")
        if len(values) != len(SIGNOFF_FIELDS):
            raise InputError(f"cannot parse {path}: line {line} has {len(values)} fields, not {len(SIGNOFF_FIELDS)}")
        row = dict(zip(SIGNOFF_FIELDS, values))
        instances[row["instance"]] = (row["cell"], number(path, line, row, "total_w"))
    report = Path(folder) / "report.json"
    try:
        record = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {report}: {error}")
    figures = record.get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise InputError(f"{report} has no figure {name}: the run's power check did not pass")
    clocks = set()
    log = Path(folder) / "power" / "clocks.log"
    if log.is_file():
        clocks = set(re.findall(r"^GROUP clock (\S+)$", log.read_text(), re.M))
    return instances, record, clocks


def read_macro_mw(path):
    try:
        limits = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    stated = limits.get("power", {}).get("macro_mw", {})
    if not all(isinstance(value, (int, float)) and value > 0 for value in stated.values()):
        raise InputError(f"{path}: power.macro_mw must give each macro a power above zero")
    return stated


def close(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference)


def split(rows, signoff, record, stated, split_path, folder):
    """Per unit: flops, flops with an enable, the four kinds and the macros, in W."""
    mine, theirs = set(rows), set(signoff)
    if mine != theirs:
        some = sorted(theirs - mine)[:3] or sorted(mine - theirs)[:3]
        raise InputError(f"{split_path} and {folder}/power/instances.tsv name different instances "
                         f"({len(theirs - mine)} missing, {len(mine - theirs)} more), e.g. {', '.join(some)}")
    units = {}
    for row in rows.values():
        unit = units.setdefault(row["unit"], dict.fromkeys(["flops", "enables"] + PARTS + ["liberty", "stated"], 0))
        if row["kind"] == "clock":
            unit["clock_network"] += row["total_w"]
        elif row["kind"] == "register":
            unit["flops"] += 1
            unit["enables"] += bool(ENABLED.search(row["instance"]))
            unit["register_clock_pins"] += row["clock_internal_w"]
            unit["register_data"] += row["total_w"] - row["clock_internal_w"]
        elif row["kind"] in ("combinational", "physical"):
            unit["combinational"] += row["total_w"]
        else:
            unit["liberty"] += row["total_w"]
            if row["cell"] not in stated:
                raise InputError(f"the macro {row['instance']} is a {row['cell']}, which power.macro_mw does not name")
            unit["stated"] += stated[row["cell"]] / 1e3

    # Both evaluations against sign-off's own figures
    kinds = sum(unit[part] for unit in units.values() for part in PARTS)
    liberty = sum(unit["liberty"] for unit in units.values())
    table = sum(watts for _, watts in signoff.values())
    if not close(kinds + liberty, table):
        raise InputError(f"the split does not add up: {(kinds + liberty) * 1e3:.4f} mW (four kinds and the macros' "
                         f"Liberty power) against {table * 1e3:.4f} mW in {folder}/power/instances.tsv")
    macros = liberty + sum(unit["stated"] for unit in units.values())
    figures = record["figures"]
    if not close(macros * 1e3, figures["macro_power_mw"]):
        raise InputError(f"the macros come to {macros * 1e3:.4f} mW here and {figures['macro_power_mw']:.4f} mW in "
                         f"{folder}/report.json: power.macro_mw is not the one the run used")
    if not close((kinds + macros) * 1e3, figures["power_mw"]):
        raise InputError(f"the split does not add up: {(kinds + macros) * 1e3:.4f} mW against the sign-off total of "
                         f"{figures['power_mw']:.4f} mW in {folder}/report.json")
    worst = max(abs(row["total_w"] - signoff[name][1]) for name, row in rows.items())
    return units, {"kinds": kinds, "liberty": liberty, "macros": macros, "table": table,
                   "signoff": figures["power_mw"] / 1e3, "worst": worst}


def mw(watts):
    return f"{watts * 1e3:.2f}"


def table_rows(units):
    for name in sorted(units, key=unit_order):
        unit = units[name]
        kinds = sum(unit[part] for part in PARTS)
        macros = unit["liberty"] + unit["stated"]
        yield name, unit, kinds, macros


def write_csv(path, header, units, totals):
    with open(path, "w", newline="") as stream:
        stream.write(f"# {header}\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["unit", "flops", "flops_with_enable"] + [f"{part}_mw" for part in PARTS] +
                        ["outside_macros_mw", "macros_mw", "total_mw"])
        for name, unit, kinds, macros in table_rows(units):
            writer.writerow([unit_title(name), unit["flops"], unit["enables"]] + [mw(unit[part]) for part in PARTS] +
                            [mw(kinds), mw(macros) if macros else "", mw(kinds + macros)])
        writer.writerow(["total", sum(unit["flops"] for unit in units.values()),
                         sum(unit["enables"] for unit in units.values())] +
                        [mw(sum(unit[part] for unit in units.values())) for part in PARTS] +
                        [mw(totals["kinds"]), mw(totals["macros"]), mw(totals["kinds"] + totals["macros"])])


def document(args, header, units, totals, rows, stated, clocks):
    count = lambda kind: sum(row["kind"] == kind for row in rows.values())
    unnamed = sum(not row["instance"].startswith("u_") and row["kind"] not in ("macro", "physical")
                  for row in rows.values())
    shared = units.get("shared", dict.fromkeys(PARTS, 0))
    leaves = [row["total_w"] for row in rows.values()
              if row["unit"] == "shared" and row["kind"] == "clock" and row["instance"].startswith("clkbuf_leaf")]
    macro_counts = {}
    for row in rows.values():
        if row["kind"] == "macro":
            macro_counts[row["cell"]] = macro_counts.get(row["cell"], 0) + 1
    gates = sum(row["kind"] == "clock" and row["cell"].startswith("ICG") for row in rows.values())
    gates = "the clock gate" if gates == 1 else f"the {gates} clock gates"
    title = f"Power by unit of {args.build}, {args.run}"
    lines = [f".. {header}", "", "=" * len(title), title, "=" * len(title), ""]
    lines += wrap(
        f"Power at TT on the workload run, as the whole sign-off run of ``{args.build}`` ({args.run}) measures it, "
        "in mW. ``signoff/report/power_split.tcl`` sets the run's own power session up again (the kit's TT views, "
        "the macros' views, the final database, the TT parasitics, the ports' drivers and loads and the "
        f"simulated activity of every pin). The clock network is the {count('clock')} cells whose output drives "
        "a clock pin, directly or through other such cells: tree, window and SRAM clock buffers, the clock muxes "
        f"with their selects, and {gates}. A flop's register clock pins figure is its internal power in a "
        "second evaluation in which only its clock pin toggles (every other pin's activity set to zero, its duty "
        "kept); the rest of its internal power, its leakage and the switching of its output net are register "
        "data. Combinational is every other cell outside the macros. Each cell's leakage goes with its "
        "kind.") + [""]
    text = (
        "A cell belongs to the unit that its flat name starts with. The frame buffer is ``u_buffer`` in the "
        "netlist, each clock gate ``g_gate[i]`` is the interleaver's own, and the reset synchronizers and clock "
        f"muxes are the top's own cells. {unnamed} cells carry no unit name: the gates that synthesis numbered, "
        "and the repair, port and clock tree buffers. Each goes to the unit of the cells it drives, followed "
        "through other such cells, where that is one unit, and otherwise to top and shared; one that drives "
        "only ports goes to the unit that drives it.")
    if leaves:
        text += (f" Of the {mw(shared['clock_network'])} mW of clock network in top and shared, {mw(sum(leaves))} mW "
                 f"are {len(leaves)} leaf buffers of the trees whose flops lie in more than one unit.")
    text += (" A flop with an enable is one that synthesis mapped from an enable flop, as its name says "
             "(``$_DFFE_PP_`` and the like).")
    lines += wrap(text) + [""]
    header_row = ["unit", "flops", "enable"] + PART_TITLES + ["outside macros", "macros"]
    body = [[unit_title(name), unit["flops"], unit["enables"]] + [mw(unit[part]) for part in PARTS] +
            [mw(kinds), mw(macros) if macros else ""] for name, unit, kinds, macros in table_rows(units)]
    body.append(["total", sum(unit["flops"] for unit in units.values()),
                 sum(unit["enables"] for unit in units.values())] +
                [mw(sum(unit[part] for unit in units.values())) for part in PARTS] +
                [mw(totals["kinds"]), mw(totals["macros"])])
    lines += rst_table(header_row, body) + [""]
    masters = " and ".join(f"{stated[cell]:g} mW for each of the {number} {cell}"
                           for cell, number in sorted(macro_counts.items()))
    lines += wrap(
        f"Total {mw(totals['kinds'] + totals['macros'])} mW, the sign-off run's figure: {mw(totals['kinds'])} mW "
        f"in the four kinds outside the macros and {mw(totals['macros'])} mW in the SRAM macros. The macros' "
        f"power is what their views state: {mw(totals['liberty'])} mW from their Liberty, and the {masters} that "
        "``power.macro_mw`` in the build's limits adds, as sign-off adds it. The macro figures are therefore "
        f"estimates. The four kinds and the macros' Liberty power come to the {mw(totals['table'])} mW of "
        "sign-off's own instance table (``power/instances.tsv``), and the total and the macros match the run's "
        "record; the generator checks all three to 0.1%.") + [""]
    if clocks:
        mine = {name for name, row in rows.items() if row["kind"] == "clock"}
        more = sum(rows[name]["total_w"] for name in mine - clocks)
        text = (f"Sign-off's own clock group, the cells whose output carries a clock of the func mode, has "
                f"{len(clocks)} cells, {len(clocks & mine)} of them in the clock network here.")
        if mine - clocks:
            text += (f" The {len(mine - clocks)} more here ({more * 1e3:.3f} mW) carry the scan clock, which the "
                     "func mode does not define, to the clock muxes, or drive the muxes' selects.")
        lines += wrap(text) + [""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the build, fuling_frm or fuling_frm_400g")
    parser.add_argument("--run", required=True, help="which run, as the table names it: 'release 1.0, run 8'")
    parser.add_argument("--signoff", required=True, help="the whole sign-off run's folder")
    parser.add_argument("--split", required=True, help="OUT of signoff/report/power_split.tcl")
    parser.add_argument("--limits", required=True, help="the build's limits, with power.macro_mw")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()
    try:
        if not args.run.strip():
            raise InputError("no run named: give RUN, as 'release 1.0, run 8'")
        rows = read_split(args.split)
        signoff, record, clocks = read_signoff(args.signoff)
        # The metal revision's run carries the build's name with "-eco"
        if record.get("name") not in (args.build, f"{args.build}-eco"):
            raise InputError(f"{args.signoff}/report.json is a run of {record.get('name')}, not of {args.build}")
        stated = read_macro_mw(args.limits)
        units, totals = split(rows, signoff, record, stated, args.split, args.signoff)
    except InputError as error:
        print(f"power-split: {error}", file=sys.stderr)
        return 1

    layout = next((digest for name, digest in record.get("inputs", {}).items() if name.endswith("6_final.def")), "")
    verdict = f"SIGNOFF {record.get('verdict')}" + (" with the release bars" if record.get("release") else "")
    header = (f"Generated by signoff/report/power_split.py and power_split.tcl (make power-split) from the whole "
              f"sign-off run of {args.build}, {args.run} (layout DEF {layout[:12]}, {verdict}); do not edit.")
    Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
    write_csv(args.csv, header, units, totals)
    Path(args.rst).write_text(document(args, header, units, totals, rows, stated, clocks))

    cells = sorted(((unit[part], name, title) for name, unit in units.items()
                    for part, title in zip(PARTS, PART_TITLES)), reverse=True)
    print(f"power-split: wrote {args.csv} and {args.rst}")
    print(f"power-split: {' + '.join(f'{title} {mw(sum(u[part] for u in units.values()))}' for part, title in zip(PARTS, PART_TITLES))}"
          f" = {mw(totals['kinds'])} mW, macros {mw(totals['macros'])} mW, total {mw(totals['kinds'] + totals['macros'])} mW"
          f" (sign-off {mw(totals['signoff'])} mW; instance table {mw(totals['table'])} mW, worst instance off by "
          f"{totals['worst']:.3g} W)")
    print("power-split: largest cells: " + "; ".join(f"{unit_title(name)} {title} {mw(watts)} mW"
                                                    for watts, name, title in cells[:5]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
