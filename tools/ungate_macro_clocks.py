import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^  (\\\S+|[\w$]+)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+|\w+)\s*\((.*?)\);\n",
                      re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--pins", default="rclk,wclk")
    parser.add_argument("--gate", default="ICGx1_ASAP7_75t_R")
    parser.add_argument("--gate-clock", default="CLK")
    parser.add_argument("--gate-output", default="GCLK")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = [(match, match.group(1).lstrip("\\"), match.group(2).lstrip("\\"), dict(PIN.findall(match.group(3))))
             for match in INSTANCE.finditer(text)]
    gates = {}
    for match, cell, name, pins in cells:
        if cell == args.gate:
            output = pins.get(args.gate_output, "")
            if output in gates:
                sys.exit(f"{args.netlist}: {output} has two gate drivers")
            gates[output] = (match, name, pins)

    # Each macro clock pin must hang alone on the output of one gate, which is replaced by a wire from its clock.
    body = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", text, flags=re.M)
    uses = Counter(IDENTIFIER.findall(body))
    edits = []
    macros = 0
    for match, cell, name, pins in cells:
        if cell != args.macro:
            continue
        macros += 1
        for pin in args.pins.split(","):
            net = pins.get(pin)
            if net is None or not IDENTIFIER.fullmatch(net):
                sys.exit(f"{name}: pin {pin} is not on a single net ({net})")
            if net not in gates:
                sys.exit(f"{name}: pin {pin} is not driven by a {args.gate}")
            gate_match, gate_name, gate_pins = gates[net]
            if uses[net] != 2:
                sys.exit(f"{name}: the net {net} of pin {pin} has other readers")
            clock = gate_pins.get(args.gate_clock)
            if clock != args.clock:
                sys.exit(f"{gate_name}: pin {args.gate_clock} is on {clock}, not on {args.clock}")
            edits.append((gate_match.start(), gate_match.end(), f"  assign {net} = {clock};\n"))
            print(f"{name} {pin}: {gate_name} taken out, pin on {clock}")
    if not macros:
        sys.exit(f"{args.netlist}: no instance of {args.macro}")

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"macros: {macros}, clock pins put on {args.clock}: {len(edits)}")


main()
