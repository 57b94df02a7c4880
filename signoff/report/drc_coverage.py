#!/usr/bin/env python3
"""Die windows that the sign-off command's DRC draws have covered, as an RST fragment."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

from signoff_run import InputError, rst_table, wrap

WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
CLIP_NAME = re.compile(r"window(\d+)\.gds$")


class Draw:
    def __init__(self, build, seed, folder):
        self.build, self.seed, self.folder = build, seed, Path(folder)
        self.windows = {}


class BuildDraws(argparse.Action):
    """--build NAME starts a build, and each --draw SEED=FOLDER after it belongs to it."""

    def __call__(self, parser, namespace, value, option):
        builds = getattr(namespace, "builds", None) or []
        if option == "--build":
            builds.append((value, []))
        elif not builds:
            parser.error("--draw comes after the --build it belongs to")
        else:
            seed, _, folder = value.partition("=")
            if not seed.isdigit() or not folder:
                parser.error(f"--draw {value}: give SEED=FOLDER")
            builds[-1][1].append((int(seed), folder))
        namespace.builds = builds


def read_record(draw):
    report = draw.folder / "report.json"
    if not draw.folder.is_dir():
        raise InputError(f"cannot read draw folder {draw.folder}: no such folder")
    try:
        run = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {report}: {error}")

    check = run.get("checks", {}).get("drc")
    if not check:
        raise InputError(f"{report} holds no drc check")
    draw.status = check.get("status")
    if not isinstance(draw.status, str) or not draw.status:
        raise InputError(f"{report}: the drc check has no status")
    try:
        draw.judged = int(check["figures"]["drc_violations"]["value"])
        draw.stock = int(check["figures"]["drc_stock_markers"]["value"])
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{report}: the drc check gives no drc_violations or drc_stock_markers figure")
    notes = [WINDOW_NOTE.search(note) for note in check.get("notes", [])]
    notes = [note for note in notes if note]
    if len(notes) != 1:
        raise InputError(f"{report}: no note says how many of the die's windows the deck ran on")
    draw.ran, draw.die_windows = int(notes[0].group(1)), int(notes[0].group(2))

    folder = draw.folder / "drc"
    draw.clips = {}
    for path in folder.glob("window*.gds") if folder.is_dir() else []:
        match = CLIP_NAME.search(path.name)
        if match:
            draw.clips[int(match.group(1))] = path
    if set(draw.clips) != set(range(draw.ran)):
        raise InputError(f"{folder}: {len(draw.clips)} window clips, but the note says the deck ran on {draw.ran}")

    # A metal revision's run also names its base's DEF, for the frozen check, so
    # the layout is the DEF beside the GDS
    inputs = run.get("inputs", {})
    drawn = [name for name in inputs if name.endswith(".gds")]
    layouts = [name for name in inputs if name.endswith(".def")
               and len(drawn) == 1 and Path(name).parent == Path(drawn[0]).parent]
    if len(drawn) != 1 or len(layouts) != 1:
        raise InputError(f"{report} does not name exactly one GDS and one DEF beside it among its inputs")
    draw.def_digest, draw.gds_digest = inputs[layouts[0]], inputs[drawn[0]]


def die_outline(draw):
    definition = draw.folder / "layout" / "final.def"
    units = None
    try:
        with open(definition) as stream:
            for line in stream:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"] and units:
                    corners = [float(word) / units for word in words[2:9] if word not in "()"]
                    return corners[2] - corners[0], corners[3] - corners[1]
                elif words[:1] == ["COMPONENTS"]:
                    break
    except (OSError, IndexError, ValueError) as error:
        raise InputError(f"cannot read the die area from {definition}: {error}")
    raise InputError(f"cannot read the die area from {definition}: no UNITS and DIEAREA lines")


def window_grid(width, height, count):
    """Columns and rows of a die cut into count windows that are as near square as can be."""
    pairs = [(columns, count // columns) for columns in range(1, count + 1) if count % columns == 0]
    return min(pairs, key=lambda pair: abs(math.log((width / pair[0]) / (height / pair[1]))))


def place_clips(draw, grid, pitch, layers):
    """Each clip's window on the die grid, by the extent of its via shapes.

    A clip holds every shape that touches its window and a halo of about half a micron,
    so long rails and cells that stick out make the whole clip larger than the window.
    Vias are short, so their extent is the window and its halo, and its centre is the
    window's centre.
    """
    for index, path in sorted(draw.clips.items()):
        layout = db.Layout()
        try:
            layout.read(str(path))
        except RuntimeError as error:
            raise InputError(f"cannot read {path}: {error}")
        if len(layout.top_cells()) != 1:
            raise InputError(f"{path} has {len(layout.top_cells())} top cells, not one")
        top = layout.top_cell()
        extent = db.DBox()
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            if (info.layer, info.datatype) in layers:
                extent += top.dbbox_per_layer(layer)
        if extent.empty():
            raise InputError(f"{path} has no via shapes to place it by")

        # The centre must lie well inside one window, and the extent must be the window
        # and its halo, or the grid is not the one the deck ran on.
        column = extent.center().x / pitch[0]
        row = extent.center().y / pitch[1]
        inside = abs(column % 1 - 0.5) <= 0.25 and abs(row % 1 - 0.5) <= 0.25
        if not inside or extent.width() > 1.25 * pitch[0] or extent.height() > 1.25 * pitch[1]:
            raise InputError(f"cannot place {path} on the {grid[0]} x {grid[1]} window grid: "
                             f"its vias span {extent}")
        window = (int(column), int(row))
        if window in draw.windows:
            raise InputError(f"{path} and window{draw.windows[window][0]}.gds lie in the same window {window}")
        draw.windows[window] = (index, path)


def same_content(first, second):
    layouts = []
    for path in (first, second):
        layout = db.Layout()
        layout.read(str(path))
        layouts.append(layout)
    return db.LayoutDiff().compare(layouts[0], layouts[1], db.LayoutDiff.Silent)


def read_build(build, draws, layers):
    if not draws:
        raise InputError(f"{build}: no draws given")
    for draw in draws:
        read_record(draw)

    first = draws[0]
    for draw in draws[1:]:
        if draw.die_windows != first.die_windows:
            raise InputError(f"{draw.folder} cuts the die into {draw.die_windows} windows, "
                             f"{first.folder} into {first.die_windows}")
        if draw.def_digest != first.def_digest:
            raise InputError(f"{draw.folder} and {first.folder} ran on different layouts (DEF digests differ)")
    outline = die_outline(first)
    for draw in draws[1:]:
        if die_outline(draw) != outline:
            raise InputError(f"{draw.folder} and {first.folder} have different die areas")

    grid = window_grid(*outline, first.die_windows)
    pitch = (outline[0] / grid[0], outline[1] / grid[1])
    for draw in draws:
        place_clips(draw, grid, pitch, layers)

    # GDS files that differ only in their date records give the same clips. Where a window
    # was drawn on two GDS digests, its clips are compared, and any difference stops us.
    compared = 0
    by_window = {}
    for draw in draws:
        for window, (_, path) in draw.windows.items():
            by_window.setdefault(window, {}).setdefault(draw.gds_digest, path)
    for window, paths in sorted(by_window.items()):
        reference, *others = paths.values()
        for other in others:
            if not same_content(reference, other):
                raise InputError(f"window {window}: {reference} and {other} differ, so the draws "
                                 f"did not run on the same layout")
            compared += 1

    return {"build": build, "draws": draws, "grid": grid, "pitch": pitch, "outline": outline,
            "covered": by_window, "compared": compared,
            "gds": sorted({draw.gds_digest for draw in draws})}


def coverage_map(result):
    columns, rows = result["grid"]
    counts = {}
    for draw in result["draws"]:
        for window in draw.windows:
            counts[window] = counts.get(window, 0) + 1
    lines = []
    for row in reversed(range(rows)):
        cells = [counts.get((column, row), 0) for column in range(columns)]
        lines.append("".join("." if count == 0 else str(min(count, 9)) for count in cells))
    return lines


def render(results, command, further):
    lines = [f".. Generated by signoff/report/drc_coverage.py ({command}) from the DRC draw folders named "
             f"below; edit those, not this file.", "",
             "===================", "DRC window coverage", "===================", ""]
    text = ("The sign-off command's DRC check cuts the die into square windows and runs the kit's deck "
            "on a share of them that its seed draws. A window is known here by its box on the die, "
            "which is found from the via shapes of its clip in the draw's drc folder, so a window "
            "counts once however many draws ran on it. A judged marker is one that the check counts "
            "in drc_violations. Markers in the rules that stock blocks break too are not judged.")
    lines += wrap(text) + [""]

    header = ["build", "seeds drawn", "windows in the die", "windows covered", "judged markers"]
    rows = []
    for result in results:
        draws = result["draws"]
        seeds = ", ".join(str(draw.seed) for draw in draws)
        covered = len(result["covered"])
        total = draws[0].die_windows
        judged = [f"{draw.judged} (seed {draw.seed})" for draw in draws if draw.judged]
        rows.append([result["build"], seeds, f"{total} ({result['grid'][0]} x {result['grid'][1]})",
                     f"{covered} ({100 * covered / total:.1f}%)", ", ".join(judged) or "0 in every draw"])
    lines += rst_table(header, rows) + [""]

    for result in results:
        build, draws = result["build"], result["draws"]
        width, height = result["outline"]
        title = f"Draws of {build}"
        lines += [title, "=" * len(title), ""]
        text = (f"The die is {width:.2f} x {height:.2f} um, so a window is {result['pitch'][0]:.3f} x "
                f"{result['pitch'][1]:.3f} um. Every draw ran on the layout whose DEF has the digest "
                f"{draws[0].def_digest[:12]}.")
        if len(result["gds"]) > 1:
            text += (f" The draws read {len(result['gds'])} GDS files with different digests, and "
                     f"{result['compared']} windows drawn on more than one of them gave identical clips.")
        lines += wrap(text) + [""]

        left = draws[0].die_windows - len(result["covered"])
        text = (f"{left} windows have not been drawn yet. A further draw is run as "
                f"``{further.replace('BUILD', build)}``.")
        lines += wrap(text) + [""]

        header = ["seed", "folder", "check", "windows run", "new windows", "covered so far", "judged markers",
                  "stock markers", "GDS digest"]
        rows, seen = [], set()
        for draw in draws:
            new = set(draw.windows) - seen
            seen |= new
            rows.append([str(draw.seed), f"``{draw.folder}``", draw.status, str(len(draw.windows)), str(len(new)),
                         str(len(seen)), str(draw.judged), str(draw.stock), draw.gds_digest[:12]])
        lines += rst_table(header, rows) + [""]

        text = ("The map shows the die as seen from above, one character a window: the number of "
                "draws that ran on it, or a dot for none.")
        lines += wrap(text) + ["", "::", ""]
        lines += [f"   {line}" for line in coverage_map(result)] + [""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", action=BuildDraws, required=True, help="build name; the draws of it follow")
    parser.add_argument("--draw", action=BuildDraws, metavar="SEED=FOLDER", help="one draw's sign-off folder")
    parser.add_argument("--layers", required=True, help="via layers that place a clip, as LAYER/DATATYPE with spaces")
    parser.add_argument("--command", default="make drc-coverage", help="the command that renews the output")
    parser.add_argument("--further", default="signoff run signoff/BUILD.toml --only drc --seed SEED -j 3 "
                        "--out build/drc/BUILD-seedSEED", help="the command of a further draw, BUILD for the build")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        layers = set()
        for word in args.layers.split():
            layer, _, datatype = word.partition("/")
            if not (layer.isdigit() and datatype.isdigit()):
                raise InputError(f"--layers: {word} is not LAYER/DATATYPE")
            layers.add((int(layer), int(datatype)))
        results = [read_build(build, [Draw(build, seed, folder) for seed, folder in draws], layers)
                   for build, draws in args.builds]
    except InputError as error:
        print(f"drc coverage: {error}", file=sys.stderr)
        return 1

    Path(args.out).write_text(render(results, args.command, args.further))
    for result in results:
        draws = result["draws"]
        judged = [f"seed {draw.seed}: {draw.judged}" for draw in draws if draw.judged]
        print(f"{result['build']}: {len(result['covered'])} of {draws[0].die_windows} windows covered by "
              f"{len(draws)} draws; judged markers: {', '.join(judged) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
