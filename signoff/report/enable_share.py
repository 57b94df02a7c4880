#!/usr/bin/env python3
"""Enable share of every clock gate of a synthesized netlist on bench runs."""

import argparse
import csv
import hashlib
import re
import sys
from collections import OrderedDict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_run import InputError, file_digest, rst_table, wrap  # noqa: E402

GENERATOR = "signoff/report/enable_share.py"
MONITOR_MODULE = "enable_share_monitor"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam"}
MAP_FIELDS = ["gate", "cell", "unit", "bits", "first_flop", "parent", "root", "clk", "gclk", "ena", "se",
              "gates_behind", "macros", "latches", "flops"]
COUNT_FIELDS = ["gate", "clk_rises", "gclk_rises", "ena_high", "ena_unknown"]


# Netlist

class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell, self.name, self.pins = cell, name, pins


def plain_name(name):
    """An instance or net name without the escape of a Verilog escaped identifier."""
    return name[1:] if name.startswith("\\") else name


def read_identifier(text, at):
    """An identifier (simple or escaped) at text[at], and the position after it."""
    if text[at] == "\\":
        end = at
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[at:end], end
    match = re.compile(r"[A-Za-z_][\w$]*").match(text, at)
    if not match:
        return None, at
    return match.group(0), match.end()


def skip_space(text, at):
    while at < len(text):
        if text[at].isspace():
            at += 1
        elif text.startswith("//", at):
            at = text.find("\n", at)
            at = len(text) if at < 0 else at
        elif text.startswith("/*", at):
            end = text.find("*/", at + 2)
            if end < 0:
                raise InputError("unclosed comment")
            at = end + 2
        else:
            break
    return at


def read_expression(text, at):
    """A port connection's expression up to its closing parenthesis; escaped names may hold any character."""
    start, depth = at, 0
    while at < len(text):
        char = text[at]
        if char == "\\":
            while at < len(text) and not text[at].isspace():
                at += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            if depth == 0 and char == ")":
                return " ".join(text[start:at].split()), at
            depth -= 1
        at += 1
    raise InputError("a port connection does not close")


def net_key(expression):
    """The net of a one-bit connection, as a name without escapes; None for constants and concatenations."""
    expression = expression.strip()
    if not expression or expression[0] in "{'" or expression[0].isdigit():
        return None
    if expression.startswith("\\"):
        name, rest = expression.split(" ", 1) if " " in expression else (expression, "")
        return plain_name(name) + rest.replace(" ", "")
    return expression.replace(" ", "")


def read_netlist(path, top):
    """The instances of module top in a flat netlist, with their named port connections."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    header = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not header:
        raise InputError(f"{path}: no module {top}")
    body_start = text.find(";", header.end()) + 1
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        raise InputError(f"{path}: module {top} does not end")
    body = text[body_start:body_end]
    instances, at = [], 0
    while True:
        at = skip_space(body, at)
        if at >= len(body):
            break
        word, after = read_identifier(body, at)
        if word is None:
            raise InputError(f"{path}: cannot parse module {top} near {body[at:at + 60]!r}")
        if word in KEYWORDS:
            end = body.find(";", after)
            if end < 0:
                raise InputError(f"{path}: a {word} statement does not end")
            at = end + 1
            continue
        at = skip_space(body, after)
        if body.startswith("#", at):
            raise InputError(f"{path}: instance parameters are not read (cell {word})")
        name, at = read_identifier(body, at)
        if name is None:
            raise InputError(f"{path}: cannot parse an instance of {word} near {body[at:at + 60]!r}")
        at = skip_space(body, at)
        if not body.startswith("(", at):
            raise InputError(f"{path}: instance {plain_name(name)} has no port list")
        at += 1
        pins = {}
        while True:
            at = skip_space(body, at)
            if body.startswith(")", at):
                at += 1
                break
            if body.startswith(",", at):
                at += 1
                continue
            if not body.startswith(".", at):
                raise InputError(f"{path}: instance {plain_name(name)} connects a port by order")
            pin, at = read_identifier(body, skip_space(body, at + 1))
            at = skip_space(body, at)
            if pin is None or not body.startswith("(", at):
                raise InputError(f"{path}: cannot parse a port of instance {plain_name(name)}")
            pins[pin], at = read_expression(body, at + 1)
            at += 1
        at = skip_space(body, at)
        if not body.startswith(";", at):
            raise InputError(f"{path}: instance {plain_name(name)} does not end with ';'")
        at += 1
        instances.append(Instance(word, name, pins))
    return instances


# Clock gates and their banks

def is_gate(cell):
    return cell.startswith("ICG")


def is_flop(cell):
    return cell.startswith(("DFF", "SDF"))


def is_latch(cell):
    return cell.startswith(("DHL", "DLL"))


def is_buffer(cell):
    return re.match(r"(BUF|HB)\w*_ASAP7", cell) is not None


def is_inverter(cell):
    return re.match(r"INV\w*_ASAP7", cell) is not None


CLOCK_PINS = {"CLK", "clk"}


def unit_of(name):
    """The top-level unit of a flat instance name; the interleaver's instance datapaths stand apart."""
    name = plain_name(name)
    match = re.match(r"(u_interleaver\.g_instance\[\d+\]\.u_(assembler|buffer|gearbox))\.", name)
    if match:
        return match.group(1)
    head = re.match(r"[^.\[]+", name)
    return head.group(0) if head and "." in name else "(top)"


def gate_map(instances):
    """Each gate's bank: what its GCLK net reaches through buffers, with the gate above it, if any."""
    loads = {}
    for inst in instances:
        for pin, expression in inst.pins.items():
            net = net_key(expression)
            if net is not None:
                loads.setdefault(net, []).append((inst, pin))
    gates = [inst for inst in instances if is_gate(inst.cell)]
    if not gates:
        raise InputError("no clock gate (ICG*) in the netlist")
    for gate in gates:
        for pin in ("CLK", "GCLK", "ENA"):
            if pin not in gate.pins or net_key(gate.pins[pin]) is None:
                raise InputError(f"gate {plain_name(gate.name)}: {pin} is not on one net "
                                 f"({gate.pins.get(pin, 'unconnected')})")

    def reach(net, seen):
        """Clock pins on a net and behind the buffers that it drives."""
        sinks, problems = [], []
        for inst, pin in loads.get(net, []):
            if is_buffer(inst.cell) and pin == "A":
                out = net_key(inst.pins.get("Y", ""))
                if out and out not in seen:
                    seen.add(out)
                    more, trouble = reach(out, seen)
                    sinks += more
                    problems += trouble
            elif is_inverter(inst.cell) and pin == "A":
                problems.append(f"inverter {plain_name(inst.name)} on the gated clock")
            elif pin in CLOCK_PINS:
                sinks.append(inst)
        return sinks, problems

    by_gclk, rows = {}, OrderedDict()
    for gate in gates:
        gclk = net_key(gate.pins["GCLK"])
        sinks, problems = reach(gclk, {gclk})
        flops = sorted(plain_name(s.name) for s in sinks if is_flop(s.cell))
        latches = sorted(plain_name(s.name) for s in sinks if is_latch(s.cell))
        behind = sorted(plain_name(s.name) for s in sinks if is_gate(s.cell))
        macros = sorted(plain_name(s.name) for s in sinks
                        if not (is_flop(s.cell) or is_latch(s.cell) or is_gate(s.cell)))
        units = sorted({unit_of(name) for name in flops + latches + macros})
        name = plain_name(gate.name)
        rows[name] = {
            "gate": name, "cell": gate.cell, "unit": "+".join(units) if units else "-", "bits": len(flops),
            "first_flop": flops[0] if flops else "-", "parent": "-", "root": name,
            "clk": gate.pins["CLK"], "gclk": gate.pins["GCLK"], "ena": gate.pins["ENA"],
            "se": gate.pins.get("SE", "-"), "gates_behind": " ".join(behind) or "-",
            "macros": " ".join(macros) or "-", "latches": " ".join(latches) or "-", "flops": " ".join(flops) or "-",
            "problems": problems}
        by_gclk[gclk] = name
    for name, row in rows.items():
        for child in row["gates_behind"].split():
            if child in rows:
                rows[child]["parent"] = name
    for name, row in rows.items():
        root, hops = name, 0
        while rows[root]["parent"] != "-":
            root = rows[root]["parent"]
            hops += 1
            if hops > len(rows):
                raise InputError(f"gate {name}: the gates above it form a loop")
        row["root"] = root
    return rows


def all_flops(instances):
    return [(plain_name(inst.name), inst) for inst in instances if is_flop(inst.cell)]


# Monitor

def hierarchical(scope, expression):
    """A hierarchical reference to a net of the netlist's top."""
    expression = expression.strip()
    if expression.startswith("\\"):
        name, _, rest = expression.partition(" ")
        return f"{scope}.{name} {rest.strip()}".rstrip() if rest.strip() else f"{scope}.{name} "
    return f"{scope}.{expression}"


def write_monitor(rows, out, netlist, digest, scope, reset, clock):
    names = list(rows)
    count = len(names)
    lines = [f"// Generated by {GENERATOR} monitor from {netlist} (sha256 {digest[:16]}); do not edit.",
             "// Counts, for each clock gate, the rising edges of CLK and of GCLK, and ENA at each CLK rise,",
             f"// while {scope}.{reset} is 1, and writes them at the run's end to +enable_share_counts=FILE.",
             f"module {MONITOR_MODULE};",
             f"  localparam int GATES = {count};",
             "  wire [GATES-1:0] gate_clk;",
             "  wire [GATES-1:0] gate_gclk;",
             "  wire [GATES-1:0] gate_ena;",
             f"  wire counting = {scope}.{reset};",
             f"  wire root_clock = {scope}.{clock};",
             "  longint unsigned clk_rises [GATES];",
             "  longint unsigned gclk_rises [GATES];",
             "  longint unsigned ena_high [GATES];",
             "  longint unsigned ena_unknown [GATES];",
             "  longint unsigned root_rises = 0;",
             "  string gate_name [GATES];",
             ""]
    for index, name in enumerate(names):
        row = rows[name]
        lines.append(f"  assign gate_clk[{index}] = {hierarchical(scope, row['clk'])};")
        lines.append(f"  assign gate_gclk[{index}] = {hierarchical(scope, row['gclk'])};")
        lines.append(f"  assign gate_ena[{index}] = {hierarchical(scope, row['ena'])};")
    lines.append("")
    lines.append("  initial begin")
    for index, name in enumerate(names):
        lines.append(f'    gate_name[{index}] = "{name}";')
    lines += ["    for (int g = 0; g < GATES; g++) begin",
              "      clk_rises[g] = 0;",
              "      gclk_rises[g] = 0;",
              "      ena_high[g] = 0;",
              "      ena_unknown[g] = 0;",
              "    end",
              "  end",
              "",
              "  always @(posedge root_clock)",
              "    if (counting === 1'b1 && root_clock === 1'b1)",
              "      root_rises++;",
              "",
              "  for (genvar g = 0; g < GATES; g++) begin : g_gate",
              "    always @(posedge gate_clk[g])",
              "      if (counting === 1'b1 && gate_clk[g] === 1'b1) begin",
              "        clk_rises[g]++;",
              "        if (gate_ena[g] === 1'b1)",
              "          ena_high[g]++;",
              "        else if (gate_ena[g] !== 1'b0)",
              "          ena_unknown[g]++;",
              "      end",
              "    always @(posedge gate_gclk[g])",
              "      if (counting === 1'b1 && gate_gclk[g] === 1'b1)",
              "        gclk_rises[g]++;",
              "  end",
              "",
              "  final begin",
              "    string path;",
              "    string test;",
              "    int fd;",
              '    if (!$value$plusargs("enable_share_counts=%s", path))',
              '      path = "enable_share_counts.tsv";',
              '    if (!$value$plusargs("test=%s", test))',
              '      test = "workload";',
              '    fd = $fopen(path, "w");',
              "    if (fd == 0) begin",
              '      $display("ERROR: enable share: cannot write %s", path);',
              "    end else begin",
              f'      $fdisplay(fd, "# {MONITOR_MODULE} {digest[:16]} test=%s root_rises=%0d", test, root_rises);',
              '      $fdisplay(fd, "' + "\\t".join(COUNT_FIELDS) + '");',
              "      for (int g = 0; g < GATES; g++)",
              '        $fdisplay(fd, "%s\\t%0d\\t%0d\\t%0d\\t%0d", gate_name[g], clk_rises[g], gclk_rises[g], '
              "ena_high[g], ena_unknown[g]);",
              "      $fclose(fd);",
              '      $display("NOTE: enable share counts of %0d gates written to %s", GATES, path);',
              "    end",
              "  end",
              "endmodule",
              "",
              f"bind {scope.split('.')[0]} {MONITOR_MODULE} u_enable_share_monitor ();",
              ""]
    Path(out).write_text("\n".join(lines))


def write_map(rows, out, netlist, digest):
    with open(out, "w", newline="") as stream:
        stream.write(f"# Generated by {GENERATOR} monitor from {netlist} (sha256 {digest[:16]}); do not edit.\n")
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(MAP_FIELDS)
        for row in rows.values():
            writer.writerow([row[field] for field in MAP_FIELDS])


def write_flop_units(instances, rows, out, netlist, digest):
    """Flops per unit, gated (behind any gate) or not, for the report."""
    gated = {}
    for name, row in rows.items():
        for flop in row["flops"].split():
            if flop != "-":
                gated[flop] = name
    units = OrderedDict()
    for flop, _ in all_flops(instances):
        entry = units.setdefault(unit_of(flop), [0, 0])
        entry[0] += 1
        if flop in gated:
            entry[1] += 1
    with open(out, "w", newline="") as stream:
        stream.write(f"# Generated by {GENERATOR} monitor from {netlist} (sha256 {digest[:16]}); do not edit.\n")
        stream.write("unit\tflops\tgated\n")
        for unit in sorted(units):
            stream.write(f"{unit}\t{units[unit][0]}\t{units[unit][1]}\n")


def monitor(args):
    digest = file_digest(args.netlist)
    instances = read_netlist(args.netlist, args.top)
    rows = gate_map(instances)
    problems = [f"{name}: {problem}" for name, row in rows.items() for problem in row["problems"]]
    if problems:
        raise InputError("; ".join(problems))
    for name, row in rows.items():
        if row["bits"] == 0 and row["gates_behind"] == "-" and row["macros"] == "-":
            raise InputError(f"gate {name} drives no clock pin")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    write_monitor(rows, args.out, args.netlist, digest, args.scope, args.reset, args.clock)
    write_map(rows, args.map, args.netlist, digest)
    write_flop_units(instances, rows, args.units, args.netlist, digest)
    flops = len(all_flops(instances))
    gated = sum(row["bits"] for row in rows.values())
    inferred = sum(1 for name in rows if "." not in name)
    shared = [name for name, row in rows.items() if "+" in row["unit"]]
    print(f"enable-share: {len(rows)} clock gates ({inferred} inferred, {len(rows) - inferred} in the RTL), "
          f"{gated} of {flops} flops behind them, {len(shared)} gates with flops of two or more units; "
          f"wrote {args.out}, {args.map} and {args.units}")
    return 0


# Report

def read_tsv(path, fields, what):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    comments = [line for line in lines if line.startswith("#")]
    lines = [line for line in lines if line and not line.startswith("#")]
    if not lines or lines[0].split("\t") != fields:
        raise InputError(f"cannot parse {path}: the header is not that of a {what}")
    rows = OrderedDict()
    for number, line in enumerate(lines[1:], start=2):
        values = line.split("\t")
        if len(values) != len(fields):
            raise InputError(f"cannot parse {path}: row {number} has {len(values)} fields, not {len(fields)}")
        row = dict(zip(fields, values))
        if row[fields[0]] in rows:
            raise InputError(f"cannot parse {path}: {row[fields[0]]} twice")
        rows[row[fields[0]]] = row
    return rows, comments


def read_counts(path, gates, digest):
    rows, comments = read_tsv(path, COUNT_FIELDS, "count file")
    header = next((line for line in comments if line.startswith(f"# {MONITOR_MODULE} ")), None)
    if header is None:
        raise InputError(f"cannot parse {path}: no '# {MONITOR_MODULE}' line")
    words = dict(word.split("=", 1) for word in header.split()[3:] if "=" in word)
    if header.split()[2] != digest:
        raise InputError(f"{path} was counted by a monitor of another netlist ({header.split()[2]}, not {digest})")
    missing = [gate for gate in gates if gate not in rows]
    if missing:
        raise InputError(f"{path} has no counts for {len(missing)} gates: {', '.join(missing[:5])}")
    extra = [gate for gate in rows if gate not in gates]
    if extra:
        raise InputError(f"{path} counts gates that the map lacks: {', '.join(extra[:5])}")
    counts = {}
    for gate, row in rows.items():
        try:
            counts[gate] = {field: int(row[field]) for field in COUNT_FIELDS[1:]}
        except ValueError:
            raise InputError(f"cannot parse {path}: gate {gate} has a count that is no number")
    try:
        root_rises = int(words.get("root_rises", ""))
    except ValueError:
        raise InputError(f"cannot parse {path}: no root_rises")
    if root_rises == 0:
        raise InputError(f"{path}: no clock rise was counted (the core reset port never released, or the "
                         "monitor watched no clock)")
    return counts, root_rises, words.get("test", "?")


def read_verdict(path):
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    verdicts = [line for line in lines if re.match(r"^BENCH (PASS|FAIL)", line)]
    errors = [line for line in lines if line.startswith("ERROR")]
    built = [re.match(r"^NOTE: (\d+) instances built", line) for line in lines]
    built = [match.group(1) for match in built if match]
    return (verdicts[-1] if verdicts else "no verdict"), errors, (built[-1] if built else "?")


def share(numerator, denominator):
    return numerator / denominator if denominator else None


def figure(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


UNIT_ORDER = ["u_receiver", "u_lane_buffer", "u_deskew", "u_reorder", "u_slot_remover", "u_distributor",
              "u_interleaver.g_instance", "u_interleaver", "u_config"]


def unit_order(unit):
    """Units in the order of the datapath, then the rest by name."""
    for rank, prefix in enumerate(UNIT_ORDER):
        if unit == prefix or unit.startswith(prefix) and unit[len(prefix)] in "0123456789[":
            match = re.match(r"u_interleaver\.g_instance\[(\d+)\]\.u_(assembler|buffer|gearbox)", unit)
            if match:
                return (rank, int(match.group(1)), ["assembler", "buffer", "gearbox"].index(match.group(2)), unit)
            return (rank, 0, 0, unit)
    return (len(UNIT_ORDER), 0, 0, unit)


def modulation(run):
    """The workload run takes the build's largest modulation, 100G an instance."""
    if run["test"] == "workload" and run["built"].isdigit():
        return f" at {100 * int(run['built'])}G"
    return ""


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def unit_row(unit, entry, gates):
    """A row of the unit table: counts, then the gated mean and the mean over all flops of each run."""
    means = [share(weight, bits) for weight, bits in entry["weights"]]
    alls = [None if entry["flops"] == 0 else (weight + entry["flops"] - bits) / entry["flops"]
            for weight, bits in entry["weights"]]
    return [unit, entry["flops"], entry["gated"], entry["flops"] - entry["gated"], gates] \
        + [figure(value) for value in means] + [figure(value) for value in alls]


def report(args):
    gates, comments = read_tsv(args.map, MAP_FIELDS, "gate map")
    header = next((line for line in comments if "sha256" in line), "")
    match = re.search(r"from (\S+) \(sha256 ([0-9a-f]+)\)", header)
    if not match:
        raise InputError(f"cannot parse {args.map}: no netlist and digest in its first line")
    netlist, digest = match.group(1), match.group(2)
    units_rows, _ = read_tsv(args.units, ["unit", "flops", "gated"], "unit table")
    runs = []
    for spec in args.run:
        try:
            name, counts_path, log_path = spec.split("=", 1)[0], *spec.split("=", 1)[1].split(",")
        except ValueError:
            raise InputError(f"--run {spec}: not NAME=COUNTS,LOG")
        counts, root_rises, test = read_counts(counts_path, gates, digest)
        verdict, errors, built = read_verdict(log_path)
        # A root gate sits on a clock that runs through the whole window: it must have seen edges
        for gate, row in gates.items():
            if row["parent"] == "-" and counts[gate]["clk_rises"] == 0:
                raise InputError(f"{counts_path}: gate {gate} saw no CLK rise in the counting window, "
                                 "though no gate stands above it")
            if counts[gate]["gclk_rises"] > counts[gate]["clk_rises"]:
                raise InputError(f"{counts_path}: gate {gate} passed {counts[gate]['gclk_rises']} edges of "
                                 f"{counts[gate]['clk_rises']}")
        runs.append({"name": name, "counts": counts, "root_rises": root_rises, "test": test, "log": log_path,
                     "built": built,
                     "verdict": verdict, "errors": errors, "counts_path": counts_path})
    if not runs:
        raise InputError("no run given")

    def own_share(run, gate):
        count = run["counts"][gate]
        return share(count["gclk_rises"], count["clk_rises"])

    def root_share(run, gate):
        """Passed edges over the edges of the clock above the topmost gate."""
        count = run["counts"][gate]
        root = run["counts"][gates[gate]["root"]]
        return share(count["gclk_rises"], root["clk_rises"])

    notes = []
    for run in runs:
        mismatched = [gate for gate in gates if run["counts"][gate]["gclk_rises"] != run["counts"][gate]["ena_high"]]
        unknown = [gate for gate in gates if run["counts"][gate]["ena_unknown"]]
        if mismatched:
            notes.append(f"{run['name']}: GCLK rises differ from ENA-high samples on {len(mismatched)} gates "
                         f"(first {mismatched[0]})")
        if unknown:
            notes.append(f"{run['name']}: ENA unknown at CLK rises on {len(unknown)} gates (first {unknown[0]})")
        if run["verdict"] != "BENCH PASS":
            notes.append(f"{run['name']}: the bench run on the netlist ended '{run['verdict']}' "
                         f"({len(run['errors'])} ERROR lines)")

    # Per gate
    Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
    with open(args.csv, "w", newline="") as stream:
        stream.write(f"# Generated by {GENERATOR} report from {args.map} and the runs "
                     f"{', '.join(run['name'] for run in runs)} of {netlist}; do not edit.\n")
        stream.write("# share_RUN: GCLK rises over CLK rises of the gate, after core reset release "
                     "('-' where its CLK never rose); clock_share_RUN: GCLK rises over the rises of the "
                     "clock above the topmost gate.\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["gate", "unit", "bits", "first_flop", "parent"]
                        + [f"share_{run['name']}" for run in runs]
                        + [f"clock_share_{run['name']}" for run in runs])
        for gate, row in gates.items():
            writer.writerow([gate, row["unit"], row["bits"], row["first_flop"], row["parent"]]
                            + [figure(own_share(run, gate), 4) for run in runs]
                            + [figure(root_share(run, gate), 4) for run in runs])

    # Per unit: bit-weighted over the flops behind gates, each flop at the share of its nearest gate,
    # and each flop in its own unit (a gate may serve flops of two units)
    def blank():
        return {"flops": 0, "gated": 0, "gates": set(), "weights": [[0.0, 0] for _ in runs]}

    units = OrderedDict()
    for unit, row in units_rows.items():
        units[unit] = blank()
        units[unit]["flops"], units[unit]["gated"] = int(row["flops"]), int(row["gated"])
    for gate, row in gates.items():
        flops = [] if row["flops"] == "-" else row["flops"].split()
        if len(flops) != int(row["bits"]):
            raise InputError(f"cannot parse {args.map}: gate {gate} lists {len(flops)} flops, not {row['bits']}")
        values = [root_share(run, gate) for run in runs]
        for flop in flops:
            entry = units.setdefault(unit_of(flop), blank())
            entry["gates"].add(gate)
            for index, value in enumerate(values):
                entry["weights"][index][0] += value
                entry["weights"][index][1] += 1
    mapped = sum(int(row["bits"]) for row in gates.values())
    listed = sum(entry["gated"] for entry in units.values())
    if mapped != listed:
        raise InputError(f"{args.units} counts {listed} gated flops, the gate map {mapped}")

    header = ["unit", "flops", "gated", "ungated", "gates"] + [f"gated {run['name']}" for run in runs] \
        + [f"all {run['name']}" for run in runs]
    table = []
    total = blank()
    for unit in sorted(units, key=unit_order):
        entry = units[unit]
        table.append(unit_row(unit, entry, len(entry["gates"])))
        total["flops"] += entry["flops"]
        total["gated"] += entry["gated"]
        total["gates"] |= entry["gates"]
        for index, (weight, bits) in enumerate(entry["weights"]):
            total["weights"][index][0] += weight
            total["weights"][index][1] += bits
    table.append(unit_row("all units", total, len(total["gates"])))
    shared = sorted((gate for gate, row in gates.items() if "+" in row["unit"]), key=natural)
    macros = [(gate, row["macros"]) for gate, row in gates.items() if row["macros"] != "-"]

    title = f"Clock gate enable share of {args.build}"
    run_names = ", ".join(run["name"] for run in runs)
    lines = [f".. Generated by {GENERATOR} report (make enable-share BUILD={args.build}) from {args.map} and the "
             f"counts of the runs {run_names}; edit those, not this file.", "",
             "=" * len(title), title, "=" * len(title), ""]
    lines += wrap(
        f"Every clock gate (ICG) of the synthesized netlist ``{netlist}`` (sha256 {digest}...) was watched in a "
        f"gate-level simulation of the top-level testbench (``{args.bench}``) with the kit's cell models "
        "and the macros' models. A monitor that the generator writes from the netlist is bound into the bench "
        "and counts, from the release of the core reset port on, every rising edge of each gate's CLK and "
        "GCLK pins and the value of ENA at each CLK rise. A gate's enable share is its GCLK rises over its CLK "
        "rises (per gate in the CSV beside this file). Its bank is the flops whose clock pin is on its GCLK "
        "net.") + [""]
    lines += wrap(
        "In the table each flop behind a gate weighs with the passed edges of its nearest gate over the "
        "edges of the clock above the topmost gate, so that a flop behind an inferred gate behind the "
        "interleaver's instance gate counts 0 while its instance is switched off. 'gated RUN' is the "
        "bit-weighted mean over the unit's gated flops; 'all RUN' takes every flop of the unit, the ungated "
        "ones (kept hold mux or no enable) as clocked on every edge. 'gates' counts the gates with a flop in "
        "the unit; a gate that serves two units counts in both.") + [""]
    lines += wrap(f"The netlist ran in {args.simulator}. Runs, each with ``+period_ns={args.period}``: " + "; ".join(
        f"``+test={run['test']}``{modulation(run)}, {run['built']} instances built, "
        f"{run['root_rises']} core_clk rises counted, {run['verdict']}" for run in runs) + ".") + [""]
    lines += rst_table(header, table)
    lines += [""]
    if shared:
        lines += wrap(f"{len(shared)} gates serve flops of two units (the CSV names both): "
                      f"{', '.join(shared)}.") + [""]
    if macros:
        lines += wrap("Macros behind gates: " + "; ".join(f"{', '.join(m.split())} behind {gate}"
                                                          for gate, m in macros) + ".") + [""]
    if notes:
        lines += ["Findings of the runs:", ""]
        for note in notes:
            lines += wrap(f"- {note}")
        lines += [""]
    Path(args.rst).write_text("\n".join(lines))
    for note in notes:
        print(f"enable-share: {note}")
    print(f"enable-share: wrote {args.csv} and {args.rst} ({len(gates)} gates, {len(runs)} runs)")
    failed = [run["name"] for run in runs if run["verdict"] != "BENCH PASS"]
    if failed:
        print(f"enable-share: the bench failed on the netlist in {', '.join(failed)}", file=sys.stderr)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    make_monitor = commands.add_parser("monitor", help="the monitor and gate map of a netlist")
    make_monitor.add_argument("--netlist", required=True)
    make_monitor.add_argument("--top", default="fuling_frm")
    make_monitor.add_argument("--scope", default="fuling_frm_tb.dut", help="the netlist's instance in the bench")
    make_monitor.add_argument("--reset", default="core_rst_n", help="port that must be 1 for edges to count")
    make_monitor.add_argument("--clock", default="core_clk", help="port whose rises give the run's length")
    make_monitor.add_argument("--out", required=True, help="monitor (SystemVerilog)")
    make_monitor.add_argument("--map", required=True, help="gate map (TSV)")
    make_monitor.add_argument("--units", required=True, help="flops per unit (TSV)")
    make_report = commands.add_parser("report", help="CSV per gate and RST per unit from the counts")
    make_report.add_argument("--build", required=True)
    make_report.add_argument("--map", required=True)
    make_report.add_argument("--units", required=True)
    make_report.add_argument("--bench", default="tb/fuling_frm_tb.sv")
    make_report.add_argument("--period", default="0.914", help="the runs' +period_ns")
    make_report.add_argument("--simulator", default="the netlist simulator",
                             help="how the runs were simulated, in words")
    make_report.add_argument("--run", action="append", default=[], help="NAME=COUNTS,LOG")
    make_report.add_argument("--csv", required=True)
    make_report.add_argument("--rst", required=True)
    args = parser.parse_args()
    try:
        return monitor(args) if args.command == "monitor" else report(args)
    except InputError as error:
        print(f"enable-share: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
