#!/usr/bin/env python3
"""Finds the base netlist's decode nets that the metal revision taps, by their function.

Usage: find_nets.py NETLIST LIBERTY... > nets.tcl

Each net in the configuration unit that depends only on the address and
opcode registers is simulated over all 4,096 values of address[11:2] and
opcode, and compared with the function the ECO needs. The names differ from
one synthesis to the next, so the ECO takes them from here.
"""
import gzip
import re
import sys

WORD_ADDRESS_BITS = 10
OPCODE_BITS = 2
VALUES = 1 << (WORD_ADDRESS_BITS + OPCODE_BITS)
ALL = (1 << VALUES) - 1

# Register map of the base: word addresses, and those that take a write
KNOWN = {0x000, 0x001, 0x004, 0x005, 0x008, 0x009, 0x00A, 0x00C, 0x010, 0x011} | set(range(0x014, 0x01E))
WRITABLE = {0x004, 0x005, 0x008, 0x009, 0x00A, 0x00C, 0x011, 0x01D}
STICKY = 0x011
ID = 0x000


def truth(predicate):
    table = 0
    for value in range(VALUES):
        word = value & ((1 << WORD_ADDRESS_BITS) - 1)
        opcode = value >> WORD_ADDRESS_BITS
        if predicate(word, opcode):
            table |= 1 << value
    return table


def status_error(word, opcode):
    return opcode >= 2 or word not in KNOWN or (opcode == 1 and word not in WRITABLE)


TARGETS = {
    "sticky_select_n": truth(lambda word, opcode: word != STICKY),
    "status_error": truth(status_error),
    "id_select_n": truth(lambda word, opcode: word != ID),
}

# Found where synthesis made it, else the ECO builds it from the two above
OPTIONAL = {
    "id_read_n": truth(lambda word, opcode: not (word == ID and not status_error(word, opcode))),
}


def fail(message):
    sys.stderr.write(f"find_nets: {message}\n")
    sys.exit(1)


# Cell functions from Liberty
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*"([^"]+)"', body):
                functions.setdefault(cell.group(1), {})[pin.group(1)] = pin.group(2)
    return functions


def evaluate(expression, inputs):
    python = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"inputs['{match.group(1)}']", python)
    return eval(python, {"inputs": inputs}) & ALL


# Netlist
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def main():
    if len(sys.argv) < 3:
        fail("usage: find_nets.py NETLIST LIBERTY...")
    cells = read_netlist(sys.argv[1])
    functions = read_functions(sys.argv[2:])

    # Variables: the QN of each address and opcode register
    known = {}
    for bit in range(WORD_ADDRESS_BITS):
        known_name = f"u_config.address[{bit + 2}]"
        known[known_name] = (bit, True)
    for bit in range(OPCODE_BITS):
        known[f"u_config.opcode[{bit}]"] = (WORD_ADDRESS_BITS + bit, True)
    values = {}
    for name, (master, pins) in cells.items():
        for prefix, (position, _) in known.items():
            if name.startswith(prefix + "$") and "QN" in pins:
                column = 0
                for value in range(VALUES):
                    if not (value >> position) & 1:
                        column |= 1 << value
                values[pins["QN"]] = column
    if len(values) != WORD_ADDRESS_BITS + OPCODE_BITS:
        fail(f"found {len(values)} of the {WORD_ADDRESS_BITS + OPCODE_BITS} address and opcode registers")

    # Drivers of the combinational nets
    driver = {}
    for name, (master, pins) in cells.items():
        outputs = functions.get(master, {})
        if re.match(r"(DFF|SDF|ICG|DHL|DLL)", master):
            continue
        for pin, net in pins.items():
            if pin in outputs:
                driver[net] = (name, master, pin)

    # Forward from the registers, through cells whose inputs are all known
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append(name)
    frontier = list(values)
    while frontier:
        net = frontier.pop()
        for name in loads.get(net, []):
            master, pins = cells[name]
            outputs = functions.get(master)
            if not outputs or re.match(r"(DFF|SDF|ICG)", master):
                continue
            inputs = {pin: pins[pin] for pin in pins if pin not in outputs and pin not in ("VDD", "VSS")}
            if not all(input_net in values for input_net in inputs.values()):
                continue
            for pin, expression in outputs.items():
                output = pins.get(pin)
                if output and output not in values:
                    values[output] = evaluate(expression, {key: values[net] for key, net in inputs.items()})
                    frontier.append(output)

    found = {}
    for target, table in TARGETS.items():
        matches = sorted(net for net, column in values.items() if column == table)
        if not matches:
            fail(f"no net computes {target}")
        found[target] = matches[0]
    for target, table in OPTIONAL.items():
        matches = sorted(net for net, column in values.items() if column == table)
        found[target] = matches[0] if matches else ""
    print("# Decode nets of the base netlist, written by eco/find_nets.py")
    for target, net in found.items():
        print(f"set eco_net({target}) {{{net}}}")


main()
