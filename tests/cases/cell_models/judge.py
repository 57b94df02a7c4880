"""Judge of the cell model case: reads the Verilator and netlist simulator logs of cell_case_tb, prints one
line for each simulator that says what it saw, and exits 1 unless Verilator shows the fault
(u_rst takes u_meta's new QN at the release edge) and the netlist simulator, the control, does not."""
import re
import sys

RELEASE_EDGE = re.compile(r"^CELL CASE edge (\d+) \(release edge 1\) t=([\d.]+): u_meta D=(\S) QN (\S)->(\S) \| "
                          r"u_rst D=(\S) QN (\S)->(\S) \(Liberty: (\S)\)")
RESULT = re.compile(r"^CELL CASE RESULT mismatches=(\d+) rst_qn_rise_release_edge=(\d+) rise_time_ns=([\d.]+)")


def read(path, name):
    try:
        text = open(path).read().splitlines()
    except OSError:
        print(f"{name}: cannot read its log {path}")
        sys.exit(1)
    release = next((RELEASE_EDGE.match(line) for line in text if RELEASE_EDGE.match(line)), None)
    result = next((RESULT.match(line) for line in text if RESULT.match(line)), None)
    if not release or not result:
        print(f"{name}: the case did not run to its end (no release edge or result line in {path})")
        sys.exit(1)
    return release, int(result.group(1)), int(result.group(2)), result.group(3)


def main():
    verilator_log, simulator_log = sys.argv[1:3]
    ok = True
    release, mismatches, rise_edge, rise_time = read(verilator_log, "Verilator")
    t, rst_d, rst_qn, liberty = release.group(2), release.group(6), release.group(8), release.group(9)
    if rise_edge == 1 and rst_qn != liberty:
        print(f"Verilator: DFFHQNx1_ASAP7_75t_R u_rst takes the QN that u_meta drives at the same rising edge: "
              f"at release edge 1 (t={t} ns) its QN is {rst_qn} where the Liberty function (next_state !D, "
              f"D={rst_d} before the edge) gives {liberty}, so rst_qn rises one edge early; "
              f"{mismatches} mismatches with the Liberty function")
    else:
        ok = False
        print(f"Verilator: u_rst.QN rises at release edge {rise_edge} (t={rise_time} ns) with {mismatches} "
              f"mismatches with the Liberty function: it matches the Liberty function, so the case does not "
              f"show the fault it claims")
    release, mismatches, rise_edge, rise_time = read(simulator_log, "netlist simulator")
    t, rst_qn, liberty = release.group(2), release.group(8), release.group(9)
    if rise_edge == 2 and mismatches == 0:
        print(f"netlist simulator: u_rst holds its QN at release edge 1 (t={t} ns, QN {rst_qn}) and rst_qn rises at release "
              f"edge 2 (t={rise_time} ns), as the Liberty function gives; 0 mismatches")
    else:
        ok = False
        print(f"netlist simulator: rst_qn rises at release edge {rise_edge} (t={rise_time} ns) with {mismatches} mismatches "
              f"with the Liberty function: the control does not behave as the Liberty function gives")
    if ok:
        print("cell-model-case: shown: with the same kit model and netlist, Verilator lets a DFFHQNx1 take the "
              "next state of the flop before it on the same clock edge, and the netlist simulator does not")
    else:
        print("cell-model-case: FAIL: the result does not show the fault")
    sys.exit(0 if ok else 1)


main()
