#!/usr/bin/env python3
# Equivalence proofs of surviving mutants against the RTL, at the ports of a harness
import argparse
import pathlib
import shutil
import subprocess
import sys

# A case copies the RTL twice, applies its edits to the second copy and proves the two
# harnesses equal at their ports. Besides the ports, every flip-flop of the first design is
# compared with the one of the same name in the second, which makes the property inductive.
# The flip-flops that the mutation changes are left out, and the harness gives a probe for
# what they must still agree on. The modules' own interface assertions become assumptions.
# A control case applies a mutant that the bench catches and must come out different.
CASES = [
    {
        "name": "inverted-trailer",
        "mutant": "fuling_frm_400g draw, mutant 101: u_interleaver.g_instance[3].u_assembler.trailer inverted",
        "expect": "equivalent",
        "top": "assembler_harness",
        "rtl": ["rtl/frm_payload_queue.sv", "rtl/frm_assembler.sv", "rtl/frm_frame_buffer.sv"],
        "extra": ["tests/mutants/macro_pins.sv", "tests/mutants/assembler_harness.sv"],
        "defines": ["INVERTED_TRAILER"],
        "unmatched": ["*trailer*", "*ram_write_data*"],
        # Every reader of the register sees its complement, its own hold path included
        "edits": [
            ("rtl/frm_assembler.sv",
             "  logic              trailer;\n",
             "  logic              trailer;\n  logic              trailer_q;\n\n"
             "  assign trailer = trailer_q ^ (INDEX == 3);\n"),
            ("rtl/frm_assembler.sv",
             "      trailer <= 1'b0;\n",
             "      trailer_q <= 1'b0;\n"),
            ("rtl/frm_assembler.sv",
             "        trailer <= position == LAST_DATA_POSITION;\n      end\n",
             "        trailer_q <= position == LAST_DATA_POSITION;\n      end else begin\n"
             "        trailer_q <= trailer;\n      end\n"),
        ],
    },
    {
        "name": "position-enable",
        "mutant": "control, fuling_frm draw, mutant 11 (caught): word_accept inverted as the condition of position",
        "expect": "different",
        "top": "assembler_harness",
        "rtl": ["rtl/frm_payload_queue.sv", "rtl/frm_assembler.sv", "rtl/frm_frame_buffer.sv"],
        "extra": ["tests/mutants/macro_pins.sv", "tests/mutants/assembler_harness.sv"],
        "defines": [],
        "unmatched": ["*ram_write_data*"],
        "edits": [
            ("rtl/frm_assembler.sv",
             "        position <= trailer ? 7'd0 : position + 7'd1;\n",
             ""),
            ("rtl/frm_assembler.sv",
             "      credit_return <= pop_count;\n",
             "      credit_return <= pop_count;\n"
             "      if (!word_accept) begin\n"
             "        position <= trailer ? 7'd0 : position + 7'd1;\n"
             "      end\n"),
        ],
    },
]

MITER = """\
{read_gold}
proc; flatten; memory; chformal -assert -assert2assume; setundef -zero; opt_clean
expose w:*pins_seen
expose -input w:*u_buffer.ram_read_data
expose t:$dff %x:+[Q] t:$dff %d {unmatched}
rename {top} gold
design -stash gold
{read_gate}
proc; flatten; memory; chformal -assert -assert2assume; setundef -zero; opt_clean
expose w:*pins_seen
expose -input w:*u_buffer.ram_read_data
expose t:$dff %x:+[Q] t:$dff %d {unmatched}
rename {top} gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
setundef -undriven -anyseq
setundef -zero -init
opt -fast
write_rtlil miter.il
"""

# k-induction over four steps
JOB = """\
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_rtlil miter.il
prep -top miter

[files]
miter.il
"""


def read_command(top, files, defines):
    flags = " ".join(f"-D {define}" for define in defines)
    return f"read_slang {flags} --top {top} " + " ".join(files)


def prepare(case, root, work):
    if work.exists():
        shutil.rmtree(work)
    for side in ("gold", "gate"):
        (work / side).mkdir(parents=True)
        for path in case["rtl"]:
            shutil.copy(root / path, work / side / pathlib.Path(path).name)
    for path, old, new in case["edits"]:
        target = work / "gate" / pathlib.Path(path).name
        text = target.read_text()
        if text.count(old) != 1:
            raise SystemExit(f"{case['name']}: the text to replace occurs {text.count(old)} times in {path}")
        target.write_text(text.replace(old, new))
    extra = [str(root / path) for path in case["extra"]]
    unmatched = " ".join(f"w:{pattern} %d" for pattern in case["unmatched"])
    sides = {side: [str(work / side / pathlib.Path(path).name) for path in case["rtl"]] + extra
             for side in ("gold", "gate")}
    (work / "miter.ys").write_text(MITER.format(
        read_gold=read_command(case["top"], sides["gold"], []),
        read_gate=read_command(case["top"], sides["gate"], case["defines"]),
        top=case["top"], unmatched=unmatched))
    (work / "proof.sby").write_text(JOB)


def verdict(work, timeout):
    miter = subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=work,
                           stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if miter.returncode != 0 or not (work / "miter.il").exists():
        return "no miter (see miter.log)"
    try:
        subprocess.run(["sby", "-f", "proof.sby"], cwd=work, timeout=timeout,
                       stdout=open(work / "proof.log", "w"), stderr=subprocess.STDOUT)
    except subprocess.TimeoutExpired:
        return f"undecided after {timeout} s"
    summary = (work / "proof" / "status").read_text().split() if (work / "proof" / "status").exists() else []
    if summary[:1] == ["PASS"]:
        return "equivalent"
    if summary[:1] == ["FAIL"]:
        return "different"
    return "undecided (" + " ".join(summary or ["no status"]) + ")"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/mutant-proofs")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    root = pathlib.Path.cwd()
    failed = 0
    for case in CASES:
        if args.cases and case["name"] not in args.cases:
            continue
        work = root / args.out / case["name"]
        prepare(case, root, work)
        result = verdict(work, args.timeout)
        good = result == case["expect"]
        failed += not good
        print(f"{case['name']}: {result}, expected {case['expect']} ({case['mutant']})"
              + ("" if good else " FAIL"), flush=True)
    print(f"mutant proofs: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
