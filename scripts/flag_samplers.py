"""Registers that sample an asynchronously asserted flag, against the table of them.

Reads the elaborated, flattened RTL as Yosys JSON. A flag is the output of a register
whose asynchronous set, clear or load is a pin of the top (the stages of the reset and
ring-in-reset synchronizers). Its samplers are the registers, latches, clock gate enables
and macro pins that the flag reaches through logic alone, at any input but a clock or an
asynchronous control. A register that the same pin sets or clears asynchronously is not a
sampler, since the pin moves it anyway. Every pair of flag and sampler must stand in the
table, and every row of the table must be found.

Usage: flag_samplers.py NETLIST.json TABLE
"""
import collections
import json
import sys

REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe",
             "$sdffce", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr"}
ASYNC = {"ARST", "ALOAD", "AD", "SET", "CLR"}
CONTROLS = {"ARST", "ALOAD", "SET", "CLR"}


def fail(message):
    print(f"FAIL {message}")
    print("FLAG SAMPLERS FAIL")
    sys.exit(1)


def register_name(cell_name, cell, bit):
    name = cell_name.removeprefix("$driver$")
    return name if len(cell["connections"]["Q"]) == 1 else f"{name}[{bit}]"


def main():
    netlist, table_path = sys.argv[1], sys.argv[2]
    module = json.load(open(netlist))["modules"].get("evb_top")
    if module is None:
        fail(f"{netlist} holds no module evb_top")
    cells = module["cells"]
    pins = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            pins[bit] = name
    inputs = {bit: name for bit, name in pins.items() if module["ports"][name]["direction"] == "input"}

    readers = collections.defaultdict(list)
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            reads = directions.get(port) == "input" or (cell["type"] in REGISTERS and port != "Q")
            if reads:
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        readers[bit].append((cell_name, port, index))

    flags = {}
    for cell_name, cell in cells.items():
        if cell["type"] not in REGISTERS:
            continue
        for port in CONTROLS & set(cell["connections"]):
            sources = {inputs[bit] for bit in cell["connections"][port] if bit in inputs}
            if len(sources) > 1:
                fail(f"{cell_name}: {port} joins the pins {sorted(sources)}")
            for pin in sources:
                for index, bit in enumerate(cell["connections"]["Q"]):
                    flags[bit] = (register_name(cell_name, cell, index), pin)
    if not flags:
        fail("no register is set or cleared asynchronously by a pin, so no flag was found")

    found = set()
    for bit, (flag, pin) in sorted(flags.items(), key=lambda item: item[1][0]):
        seen = {bit}
        frontier = [bit]
        while frontier:
            current = frontier.pop()
            for cell_name, port, index in readers.get(current, []):
                cell = cells[cell_name]
                kind = cell["type"]
                if kind in REGISTERS:
                    if port == "CLK" or port in ASYNC:
                        continue
                    own = [b for p in CONTROLS & set(cell["connections"]) for b in cell["connections"][p]
                           if inputs.get(b) == pin]
                    if own:
                        continue
                    width = len(cell["connections"]["Q"])
                    targets = [index] if port == "D" else range(width)
                    for target in targets:
                        found.add((flag, register_name(cell_name, cell, target)))
                elif not kind.startswith("$") and not cell.get("port_directions"):
                    fail(f"{cell_name}: cell {kind} has no port directions, so the flag {flag} cannot be followed")
                elif "dlclkp" in kind:
                    if port != "CLK":
                        found.add((flag, f"{cell_name.removeprefix('$driver$')}/{port}"))
                elif kind.startswith("sky130_sram"):
                    found.add((flag, f"{cell_name}/{port}"))
                else:
                    for out_port, bits in cell["connections"].items():
                        if cell["port_directions"].get(out_port) == "output":
                            for out in bits:
                                if isinstance(out, int) and out not in seen:
                                    seen.add(out)
                                    frontier.append(out)
        outputs = sorted({pins[b] for b in seen if b in pins and module["ports"][pins[b]]["direction"] == "output"})
        if outputs:
            found.add((flag, "output " + ",".join(outputs)))

    listed = {}
    for number, line in enumerate(open(table_path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            fail(f"{table_path} line {number}: a row needs a flag, a sampler and its reason")
        listed[(fields[0], fields[1])] = fields[2]

    print(f"flags: {len(set(f for f, _ in flags.values()))} registers set or cleared asynchronously by a pin")
    failed = 0
    shown = 30
    for pair in sorted(found | set(listed)):
        if pair in found and pair in listed:
            print(f"PASS {pair[0]} -> {pair[1]}: {listed[pair]}")
            continue
        failed += 1
        if failed > shown:
            continue
        if pair in found:
            print(f"FAIL {pair[0]} -> {pair[1]}: samples the flag and is not in {table_path}")
        else:
            print(f"FAIL {pair[0]} -> {pair[1]}: listed in {table_path} and not found in the RTL")
    if failed > shown:
        print(f"FAIL and {failed - shown} more pairs that differ")
    print(f"FLAG SAMPLERS {'FAIL' if failed else 'PASS'}: {len(found)} samplers found, {len(listed)} listed, {failed} differ")
    sys.exit(1 if failed else 0)


main()
