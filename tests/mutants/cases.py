#!/usr/bin/env python3
# Bench cases for surviving mutants: each runs on a clean copy of the RTL and on a mutated copy
import argparse
import concurrent.futures
import filecmp
import json
import os
import pathlib
import shutil
import subprocess
import sys

# A case copies the RTL files it needs twice, into clean/ and mutant/, and edits the mutant
# copy so that it behaves as the sign-off's mutant does in its netlist (mutated.v of the
# sign-off's mutant folder): a register output stuck at a value is stuck for every reader,
# its own hold path included. Edits under "model" go into both copies. They model what the
# RTL leaves out, such as the delay of a crossing, and the clean copy must still pass.
#
# A "bench" case runs a self-checking bench on each copy: the clean run must end in BENCH
# PASS and the mutant run in BENCH FAIL. A "compare" case runs the same stimulus on both
# copies and compares the traces that the bench writes of every output port. The groups that
# follow the interface's rules must come out equal for the mutant to stay open (one that
# differs catches it), and a control group that breaks a rule must come out different, which
# shows that the traces would see the mutant.
#
# "builds" gives the mutant's number in each build's draw of release 2.2 (mutants.csv in the
# sign-off's mutants folder of fuling_frm and fuling_frm_400g). A case whose mutant the 2.2
# draws no longer hold names it by its 2.0 number and stays as a regression run.

ROOT = pathlib.Path(__file__).resolve().parents[2]

BUILD_DEFINES = {
    "fuling_frm": [],
    "fuling_frm_400g": json.loads((ROOT / "design_400g.json").read_text())["defines"],
}

TOP_RTL = (ROOT / "rtl/sim_models.f").read_text().split() + (ROOT / "rtl/files.f").read_text().split()

CELL_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/verilog/stdcell"
KIT_CELLS = [arg for cell in ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
                              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
             for arg in ("-v", str(CELL_DIR / cell))]
UNIT_CELLS = ["-y", str(ROOT / "tests/unit/cells"), "+libext+.sv"]

# The top-level benches are built as tests/bench.mk builds the released one
TOP_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
             "-Wno-MODDUP", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
UNIT_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal"]
# The front-end unit bench, built without the RTL's assertions as the sign-off's netlist is,
# so a failure rests on the bench's own checks
FRONTEND_FLAGS = ["--binary", "--timing", "--no-assert", "-Wno-fatal", "--timescale", "1ps/1ps"]

# Delay of the Gray pointer buses into their synchronizers, in ns; the constraints allow 0.6
# (constraints/fuling_frm_common.sdc) and the release 1.1 layouts measure up to 0.166.
# --gray-delay sets another.
GRAY_DELAY = "0.1"


# Power-up states of the gate case: the nine fields that decide when the gates open, every
# combination, with the remaining bits of the state word varied alongside (see gate_powerup_tb)
def gate_states():
    states = []
    for index in range(512):
        field = [(index >> k) & 1 for k in range(9)]
        state = (field[0] | field[1] << 1 | field[2] << 2 | (field[3] * 3) << 3 | field[4] << 5 | field[5] << 6
                 | field[6] << 7 | field[7] << 8 | (field[6] ^ field[7]) << 9 | field[8] << 10
                 | (field[8] ^ field[0]) << 11)
        states.append((index, state))
    return states


# The worst power-up states: the synchronizer shows no reset yet, no restart, the gate of
# instance 3 closed, the rest in every combination
def worst_gate_states():
    return [(index, state) for index, state in gate_states()
            if (state & 0b111) == 0b001 and (state & (1 << 10)) == 0]


def random_start(index):
    return ["+verilator+rand+reset+2", f"+verilator+seed+{index + 1}"]


CASES = [
    {
        "name": "pair-credit-bit2",
        "kind": "bench",
        "builds": {"fuling_frm": 5, "fuling_frm_400g": 6},
        "change": "bit 2 of instance 2's credit read as 1 in the credit check for the next read "
                  "(u_distributor.credit_base[12] stuck at 1 in the logic of u_distributor.fits_pair)",
        "caught_by": "frontend_tb pauses run with the design's 14-unit queues (queue 2 overflows)",
        "rtl": ["rtl/frm_deskew.sv", "rtl/frm_reorder.sv", "rtl/frm_slot_remover.sv", "rtl/frm_slot_walker.sv",
                "rtl/frm_distributor.sv", "rtl/frm_lane_buffer.sv", "rtl/frm_sync.sv", "rtl/frm_gray_sync.sv",
                "rtl/frm_event_sync.sv", "rtl/macros/fakeregfile_64x64.sv"],
        "bench": ["tests/unit/frontend_tb.sv"],
        "top": "frontend_tb",
        "flags": FRONTEND_FLAGS,
        "libs": [],
        "defines": {},
        "parameters": {"fuling_frm": ["INSTANCES=3", "QUEUE_UNITS=14"],
                       "fuling_frm_400g": ["INSTANCES=4", "QUEUE_UNITS=14"]},
        "plusargs": ["+test=pauses"],
        "model": [],
        # Only the pair check of instance 2 sees the bit, the check of the current read does not
        "edits": [
            ("rtl/frm_distributor.sv",
             "      fits_pair[i] = (CREDIT_BITS + 1)'(need_pair[i]) <= credit_base[i];\n",
             "      fits_pair[i] = (CREDIT_BITS + 1)'(need_pair[i])\n"
             "                     <= (credit_base[i] | ((i == 2) ? (CREDIT_BITS + 1)'(4) : '0));\n"),
        ],
    },
    {
        "name": "loss-counter-bit15",
        "kind": "bench",
        "builds": {"fuling_frm": 15, "fuling_frm_400g": 15},
        "change": "bit 15 of lane 1's loss counter held at 0 "
                  "(u_config.g_lane_counters[1].u_loss_counter.count[15] stuck at 0)",
        "caught_by": "config_counters_tb (every event counter of frm_config driven past 32,768 and to saturation)",
        "rtl": ["rtl/frm_config_counter.sv", "rtl/frm_config.sv"],
        "bench": ["tests/mutants/config_counters_tb.sv"],
        "top": "config_counters_tb",
        "flags": UNIT_FLAGS,
        "libs": [],
        "defines": {"fuling_frm": ["CONFIG_COUNTERS_INSTANCES=3"],
                    "fuling_frm_400g": ["CONFIG_COUNTERS_INSTANCES=4"]},
        "plusargs": [],
        "model": [],
        # Q of bit 15 reads 0 for the saturation test, the increment, the read mux and the hold
        "edits": [
            ("rtl/frm_config_counter.sv",
             "module frm_config_counter (\n",
             "module frm_config_counter #(\n  parameter bit COUNT15_STUCK_AT_0 = 1'b0\n) (\n"),
            ("rtl/frm_config_counter.sv",
             "  logic saturated;\n",
             "  logic saturated;\n  logic [15:0] count_q;\n\n"
             "  assign count = COUNT15_STUCK_AT_0 ? {1'b0, count_q[14:0]} : count_q;\n"),
            ("rtl/frm_config_counter.sv",
             "      count <= '0;\n",
             "      count_q <= '0;\n"),
            ("rtl/frm_config_counter.sv",
             "      count <= {15'd0, increment};\n",
             "      count_q <= {15'd0, increment};\n"),
            ("rtl/frm_config_counter.sv",
             "      count <= count + 16'd1;\n    end\n",
             "      count_q <= count + 16'd1;\n    end else begin\n      count_q <= count;\n    end\n"),
            ("rtl/frm_config.sv",
             "    frm_config_counter u_loss_counter (\n",
             "    frm_config_counter #(.COUNT15_STUCK_AT_0(lane == 1)) u_loss_counter (\n"),
        ],
    },
    {
        "name": "late-gray-clear",
        "kind": "bench",
        "builds": {"fuling_frm": "9 of the 2.0 draw", "fuling_frm_400g": "9 of the 2.0 draw"},
        "change": "lane 1's Gray write pointer cleared one lane cycle after its binary pointer when a buffer "
                  "handshake starts (u_lane_buffer1.wr_hold stuck at 0 as the condition of wr_gray)",
        "caught_by": "pointer_tb (two core resets one edge apart, lane 1's marker written between its two "
                     "buffer handshakes, Gray buses delayed by {gray_delay} ns)",
        "rtl": TOP_RTL,
        "bench": ["model/frm_model.sv", "tb/frm_lane_source.sv", "tb/frm_cfg_master.sv", "tb/frm_fec_checker.sv",
                  "tests/mutants/pointer_tb.sv"],
        "top": "pointer_tb",
        "flags": TOP_FLAGS,
        "libs": KIT_CELLS,
        "defines": {"all": ["GRAY_DELAY_NS={gray_delay}"]},
        "plusargs": [],
        # The Gray bus reaches each synchronizer GRAY_DELAY after its register, the handshake
        # levels at once, as the crossings' bound of 600 ps allows
        "model": [
            ("rtl/frm_gray_sync.sv",
             "  always_ff @(posedge clk) begin\n    gray_sync_meta <= gray_in;\n",
             "  logic [6:0] gray_arrived;\n\n  assign #(`GRAY_DELAY_NS) gray_arrived = gray_in;\n\n"
             "  always_ff @(posedge clk) begin\n    gray_sync_meta <= gray_arrived;\n"),
        ],
        # wr_gray takes to_gray(wr_ptr) at the first edge of a hold too, in lane 1's buffer alone
        "edits": [
            ("rtl/frm_lane_buffer.sv",
             "module frm_lane_buffer (\n",
             "module frm_lane_buffer #(\n  parameter bit LATE_GRAY_CLEAR = 1'b0\n) (\n"),
            ("rtl/frm_lane_buffer.sv",
             "      wr_ptr <= 7'd0;\n      wr_gray <= 7'd0;\n",
             "      wr_ptr <= 7'd0;\n      wr_gray <= LATE_GRAY_CLEAR ? to_gray(wr_ptr) : 7'd0;\n"),
            ("rtl/fuling_frm.sv",
             "  frm_lane_buffer u_lane_buffer1 (\n",
             "  frm_lane_buffer #(.LATE_GRAY_CLEAR(1'b1)) u_lane_buffer1 (\n"),
        ],
    },
    {
        "name": "gate-without-reset",
        "kind": "compare",
        "builds": {"fuling_frm_400g": 109},
        "change": "instance 3's clock gate enable without its reset term "
                  "(rst stuck at 0 in 'rst || four_active', in the logic of u_interleaver.g_gate[3].u_gate.enable)",
        "rtl": TOP_RTL,
        "bench": ["model/frm_model.sv", "tb/frm_lane_source.sv", "tests/mutants/gate_powerup_tb.sv"],
        "top": "gate_powerup_tb",
        "flags": TOP_FLAGS,
        "libs": UNIT_CELLS,
        "defines": {},
        "model": [],
        "edits": [
            ("rtl/frm_interleaver.sv",
             "    assign enable = rst || four_active || (i == 2 && three_active);\n",
             "    assign enable = (rst && i != 3) || four_active || (i == 2 && three_active);\n"),
        ],
        "groups": [
            {"label": "power-up states, first core reset of 3 edges, idle lanes",
             "expect": "equal",
             "runs": [(f"s{index}", [f"+state={state:x}", "+reset_edges=3", "+cycles=1500", *random_start(index)])
                      for index, state in gate_states()]},
            {"label": "worst power-up states, first core reset of 3 edges, payload on every instance",
             "expect": "equal",
             "runs": [(f"l{index}", [f"+state={state:x}", "+reset_edges=3", "+lanes=1", "+cycles=12000",
                                     *random_start(index)])
                      for index, state in worst_gate_states()]},
            {"label": "worst power-up states, first core reset of 3 edges, then 300G, core resets and 400G",
             "expect": "equal",
             "runs": [(f"c{index}", [f"+state={state:x}", "+reset_edges=3", "+changes=1", "+cycles=1500",
                                     *random_start(index)])
                      for index, state in worst_gate_states()]},
            {"label": "control: power-up states, first core reset of 2 edges (the notes ask for 3)",
             "expect": "differs",
             "runs": [(f"k{index}", [f"+state={state:x}", "+reset_edges=2", "+cycles=1500", *random_start(index)])
                      for index, state in gate_states()]},
        ],
        # Four states: every register unknown at power-up
        "four_state": [
            {"label": "four states, unknown power-up, first core reset of 3, 2 and 1 edges",
             "expect": "equal",
             "runs": [(f"x{edges}{'c' if changes else ''}",
                       [f"+reset_edges={edges}", f"+changes={changes}", "+cycles=1500"])
                      for edges in (3, 2, 1) for changes in (0, 1)]},
        ],
    },
]


def edit(path, old, new, case):
    text = path.read_text()
    if text.count(old) != 1:
        raise SystemExit(f"{case}: the text to replace occurs {text.count(old)} times in {path}")
    path.write_text(text.replace(old, new))


def prepare(case, work):
    if work.exists():
        shutil.rmtree(work)
    for side in ("clean", "mutant"):
        for path in case["rtl"]:
            target = work / side / path
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / path, target)
        for path, old, new in case["model"]:
            edit(work / side / path, old, new, case["name"])
    for path, old, new in case["edits"]:
        edit(work / "mutant" / path, old, new, case["name"])


def case_defines(case, build_name, settings):
    return BUILD_DEFINES[build_name] + [d.format(**settings) for d in
                                        case["defines"].get("all", []) + case["defines"].get(build_name, [])]


def build(case, build_name, work, side, jobs, cpus, settings):
    if case["libs"] is KIT_CELLS and not CELL_DIR.is_dir():
        raise SystemExit(f"{case['name']}: kit cell models not found in {CELL_DIR} (is FLOW_HOME set?)")
    obj = work / f"obj-{build_name}-{side}"
    command = ["taskset", "-c", cpus, "verilator", *case["flags"], "-j", str(jobs),
               *[f"+define+{d}" for d in case_defines(case, build_name, settings)],
               *[f"-G{p}" for p in case.get("parameters", {}).get(build_name, [])],
               "--top-module", case["top"], "--Mdir", str(obj), "-o", "V" + case["top"], *case["libs"]]
    command += [str(work / side / path) for path in case["rtl"]]
    command += [str(ROOT / path) for path in case["bench"]]
    log = work / f"build-{build_name}-{side}.log"
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return None, log
    return obj / ("V" + case["top"]), log


# A run that a failed assertion stops fails as a BENCH FAIL does
def verdict_of(log, returncode):
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if verdicts:
        return verdicts[-1]
    assertions = [line for line in lines if "Assertion failed" in line]
    if assertions:
        return "BENCH FAIL: " + assertions[0].strip()
    return f"no verdict, exit {returncode}"


def run(command, log, cpu):
    with open(log, "w") as out:
        result = subprocess.run(["taskset", "-c", str(cpu), *command], cwd=ROOT, stdout=out,
                                stderr=subprocess.STDOUT)
    return verdict_of(log, result.returncode)


def cpu_list(text):
    cpus = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        cpus += list(range(int(first), int(last or first) + 1))
    return cpus


def bench_case(case, build_name, number, work, args, settings):
    verdicts = {}
    for side in ("clean", "mutant"):
        binary, log = build(case, build_name, work, side, args.jobs, args.cpus, settings)
        if binary is None:
            verdicts[side] = f"no build (see {log.relative_to(ROOT)})"
            continue
        verdicts[side] = run([str(binary), *case["plusargs"]], work / f"run-{build_name}-{side}.log",
                             cpu_list(args.cpus)[0])
    clean_ok = verdicts["clean"] == "BENCH PASS"
    caught = verdicts["mutant"].startswith("BENCH FAIL")
    if not clean_ok:
        status = f"clean run fails ({verdicts['clean']})"
    elif caught:
        status = "caught by " + case["caught_by"].format(**settings)
    else:
        status = f"NOT caught ({verdicts['mutant']})"
    print(f"mutant {number} ({build_name}): {status}; {case['change']}" + ("" if clean_ok and caught else " FAIL"),
          flush=True)
    return clean_ok and caught


def four_state_command(case, build_name, work, side, settings, runner):
    files = work / f"four-state-{side}.f"
    files.write_text("\n".join([str(work / side / path) for path in case["rtl"]]
                               + [str(path) for path in sorted((ROOT / "tests/unit/cells").glob("*.sv"))]
                               + [str(ROOT / path) for path in case["bench"]]) + "\n")
    return [str(ROOT / runner), str(files), case["top"], *case_defines(case, build_name, settings)]


def compare_case(case, build_name, number, work, args, settings):
    commands = {}
    for side in ("clean", "mutant"):
        binary, log = build(case, build_name, work, side, args.jobs, args.cpus, settings)
        if binary is None:
            print(f"mutant {number} ({build_name}): no {side} build (see {log.relative_to(ROOT)}) FAIL")
            return False
        commands[("verilator", side)] = [str(binary)]
        if case.get("four_state"):
            if not args.four_state_run:
                raise SystemExit(f"{case['name']}: four-state runs need --four-state-run")
            commands[("four_state", side)] = four_state_command(case, build_name, work, side, settings,
                                                                args.four_state_run)
    runs_dir = work / f"runs-{build_name}"
    runs_dir.mkdir(exist_ok=True)
    jobs = []
    for simulator, groups in (("verilator", case["groups"]), ("four_state", case.get("four_state", []))):
        for group in groups:
            for label, plusargs in group["runs"]:
                for side in ("clean", "mutant"):
                    trace = runs_dir / f"{label}-{side}.trace"
                    command = list(commands[(simulator, side)])
                    if simulator == "four_state":
                        command[3:3] = [str(runs_dir / f"{label}-{side}.cache")]
                        command.append("--")
                    jobs.append((group["label"], label, side, trace,
                                 command + plusargs + [f"+trace={trace}"],
                                 runs_dir / f"{label}-{side}.log"))
    cpus = cpu_list(args.cpus)
    verdicts = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(cpus)) as pool:
        futures = {pool.submit(run, command, log, cpus[n % len(cpus)]): (label, side)
                   for n, (_, label, side, _, command, log) in enumerate(jobs)}
        for future in concurrent.futures.as_completed(futures):
            verdicts[futures[future]] = future.result()

    good = True
    caught_in = []
    control_seen = 0
    lines = []
    for group in case["groups"] + case.get("four_state", []):
        differ = []
        broken = []
        for label, _ in group["runs"]:
            traces = [runs_dir / f"{label}-{side}.trace" for side in ("clean", "mutant")]
            if verdicts[(label, "clean")] != "BENCH PASS" or not traces[0].exists():
                broken.append(label)
            elif not traces[1].exists() or not filecmp.cmp(*traces, shallow=False):
                differ.append(label)
            else:
                # Equal traces are not kept, they take about 1 GB in all
                for trace in traces:
                    trace.unlink()
        runs = len(group["runs"])
        if broken:
            good = False
            lines.append(f"  {group['label']}: clean run fails in {len(broken)} of {runs} ({', '.join(broken[:5])}) FAIL")
        elif group["expect"] == "equal":
            if differ:
                caught_in.append(f"{group['label']} ({', '.join(differ[:5])})")
            lines.append(f"  {group['label']}: {runs - len(differ)} of {runs} runs equal at every port")
        else:
            control_seen += len(differ)
            lines.append(f"  {group['label']}: {len(differ)} of {runs} runs differ")
            if not differ:
                good = False
                lines[-1] += " FAIL (the traces do not see the mutant)"
    if not good:
        status = "harness fails"
    elif caught_in:
        status = "caught by gate_powerup_tb, " + "; ".join(caught_in)
    else:
        status = "not caught (open): equal at every port after every first reset within the rules"
    print(f"mutant {number} ({build_name}): {status}; {case['change']}" + ("" if good else " FAIL"), flush=True)
    for line in lines:
        print(line, flush=True)
    return good


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/mutant-cases")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--cpus", default="0-3")
    parser.add_argument("--build", action="append", choices=sorted(BUILD_DEFINES))
    parser.add_argument("--gray-delay", default=GRAY_DELAY)
    parser.add_argument("--four-state-run", help="script that runs a case bench in four states")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    settings = {"gray_delay": args.gray_delay}
    failed = 0
    for case in CASES:
        if args.cases and case["name"] not in args.cases:
            continue
        work = ROOT / args.out / case["name"]
        prepare(case, work)
        for build_name, number in case["builds"].items():
            if args.build and build_name not in args.build:
                continue
            handler = bench_case if case["kind"] == "bench" else compare_case
            failed += not handler(case, build_name, number, work, args, settings)
    print(f"mutant cases: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
