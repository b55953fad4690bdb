import argparse
import gzip
import re
import sys

SCAN_NEXT_STATE = "(!D * !SE) + (!D * !SI) + (SE * !SI)"
WORD_OUTPUTS = {"Y", "Q", "X", "CO"}


# LIBRARIES
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*(\w+)", body):
                if pin.group(2) in ("input", "output", "inout"):
                    pins.setdefault(pin.group(1), pin.group(2))
            next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", body)
            cells.setdefault(match.group(1), {
                "pins": pins,
                "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
                or "clock_gating_integrated_cell" in body,
                "next_state": next_state.group(1) if next_state else None,
                "functions": dict(re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]*)\"",
                                             body)),
            })
    return cells


# FLAT VERILOG
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_?]+|\d+|[{}\[\]:,])")


def constant_bits(token):
    size, rest = token.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    if base == "d":
        value = bin(int(digits))[2:]
    else:
        per = {"b": 1, "o": 3, "h": 4}[base]
        value = "".join("x" * per if digit.lower() in "xz?" else bin(int(digit, 2 ** per))[2:].zfill(per)
                        for digit in digits)
    value = value.rjust(int(size), "0")[-int(size):]
    return [("const", digit if digit in "01" else "x") for digit in reversed(value)]


class Design:
    def __init__(self, path, module):
        text = open(path).read()
        match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
        if not match:
            sys.exit(f"{path}: no module {module}")
        self.path = path
        self.ranges = {}
        self.spans = {}
        self.directions = {}
        self.cells = []
        self.assigns = []
        for statement in self.statements(text[match.end():text.index("endmodule", match.end())]):
            self.read(statement)

    @staticmethod
    def statements(body):
        current = []
        position = 0
        while position < len(body):
            char = body[position]
            if char == "\\":
                end = position
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[position:end])
                position = end
                continue
            if body.startswith("/*", position):
                position = body.index("*/", position) + 2
                continue
            if body.startswith("//", position):
                position = body.index("\n", position)
                continue
            if char == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(char)
            position += 1

    def read(self, statement):
        if not statement:
            return
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire", "reg"):
            match = re.match(r"\w+\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            for name in match.group(4).split(","):
                name = name.strip().lstrip("\\")
                if not name:
                    continue
                if match.group(1):
                    self.ranges[name] = (int(match.group(2)), int(match.group(3)))
                    self.spans[name] = match.group(1)
                else:
                    self.ranges.setdefault(name, None)
                    self.spans.setdefault(name, "")
                if keyword in ("input", "output", "inout"):
                    self.directions[name] = keyword
            return
        if keyword == "assign":
            match = re.match(r"assign\s+(.*?)\s=\s(.*)$", statement, re.S)
            self.assigns.append({"left": match.group(1), "right": match.group(2), "text": statement})
            return
        match = re.match(r"(\\\S+|[\w$]+)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\\\S+|\w+)\s*\((.*)\)$",
                         statement, re.S)
        if not match:
            sys.exit(f"{self.path}: cannot read {statement[:100]!r}")
        pins = {pin.group(1): pin.group(2).strip()
                for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(4))}
        self.cells.append({"cell": match.group(1).lstrip("\\"), "name": match.group(3).lstrip("\\"),
                           "pins": pins, "text": statement})

    # Bits of an expression, least significant first, each as (net, index) or ("const", value).
    def bits(self, text):
        stream = [match.group(1) for match in TOKEN.finditer(text)]
        if "".join(stream) != re.sub(r"\s", "", text):
            sys.exit(f"{self.path}: cannot read expression {text[:100]!r}")
        bits, position = self.parse(stream, 0)
        if position != len(stream):
            sys.exit(f"{self.path}: cannot read expression {text[:100]!r}")
        return bits

    def parse(self, stream, position):
        token = stream[position]
        if token == "{":
            if re.fullmatch(r"\d+", stream[position + 1]) and stream[position + 2] == "{":
                count = int(stream[position + 1])
                inner, position = self.parse(stream, position + 2)
                if stream[position] != "}":
                    sys.exit(f"{self.path}: cannot read a replication")
                return inner * count, position + 1
            parts = []
            position += 1
            while True:
                part, position = self.parse(stream, position)
                parts.append(part)
                if stream[position] == "}":
                    break
                if stream[position] != ",":
                    sys.exit(f"{self.path}: cannot read a concatenation")
                position += 1
            return [bit for part in reversed(parts) for bit in part], position + 1
        if "'" in token:
            return constant_bits(token), position + 1
        name = token.lstrip("\\")
        position += 1
        if position < len(stream) and stream[position] == "[":
            high = int(stream[position + 1])
            low = high
            if stream[position + 2] == ":":
                low = int(stream[position + 3])
                position += 2
            position += 3
            step = 1 if high >= low else -1
            return [(name, index) for index in range(low, high + step, step)], position
        span = self.ranges.get(name)
        if span is None:
            return [(name, None)], position
        step = 1 if span[0] >= span[1] else -1
        return [(name, index) for index in range(span[1], span[0] + step, step)], position


def bit_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def bit_text(bit):
    if bit[0] == "const":
        return {"0": "1'b0", "1": "1'b1"}.get(bit[1], "1'bx")
    name = bit[0] if re.fullmatch(r"[A-Za-z_]\w*", bit[0]) else "\\" + bit[0] + " "
    return name if bit[1] is None else f"{name}[{bit[1]}]"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_name(prefix, register):
    return prefix + re.sub(r"[^A-Za-z0-9]", "_", register)


def drivers_of(design, is_output):
    drivers = {}
    for number, cell in enumerate(design.cells):
        for pin, expression in cell["pins"].items():
            if is_output(cell, pin):
                for bit in design.bits(expression):
                    if bit in drivers:
                        sys.exit(f"{design.path}: {bit_name(bit)} has several drivers")
                    drivers[bit] = ("cell", number, pin)
    for number, assign in enumerate(design.assigns):
        for bit, source in zip(design.bits(assign["left"]), design.bits(assign["right"])):
            if bit in drivers:
                sys.exit(f"{design.path}: {bit_name(bit)} has several drivers")
            drivers[bit] = ("assign", number, source)
    return drivers


# REFERENCE CUT
# The reference holds word-level cells, so a cell that is reached is kept whole and all its inputs are followed.
def cut_reference(design, liberty, pattern):
    def is_output(cell, pin):
        if cell["cell"].startswith("$"):
            return pin in WORD_OUTPUTS
        return liberty.get(cell["cell"], {}).get("pins", {}).get(pin) == "output"

    drivers = drivers_of(design, is_output)
    registers = {}
    points = {}
    for cell in design.cells:
        if cell["cell"] == "$dff":
            for bit, data in zip(design.bits(cell["pins"]["Q"]), design.bits(cell["pins"]["D"])):
                registers[bit] = data
                if re.fullmatch(pattern, bit_name(bit)):
                    points[bit_name(bit)] = data
        elif re.match(r"\$(.*dff|.*latch|sr$|ff$)", cell["cell"]):
            for bit in design.bits(cell["pins"].get("Q", "1'b0")):
                if re.fullmatch(pattern, bit_name(bit)):
                    sys.exit(f"reference: {bit_name(bit)} is a {cell['cell']}, which the cut does not read")

    kept_cells, kept_assigns, cuts, inputs, seen = set(), set(), {}, set(), set()
    stack = list(points.values())
    while stack:
        bit = stack.pop()
        if bit in seen or bit[0] == "const":
            continue
        seen.add(bit)
        if bit in registers:
            cuts[bit_name(bit)] = bit
            continue
        driver = drivers.get(bit)
        if driver is None:
            if design.directions.get(bit[0]) != "input":
                sys.exit(f"reference: {bit_name(bit)} has no driver")
            inputs.add(bit[0])
        elif driver[0] == "assign":
            kept_assigns.add(driver[1])
            stack.append(driver[2])
        else:
            cell = design.cells[driver[1]]
            if not cell["cell"].startswith("$") or re.match(r"\$(.*dff|.*latch|sr$|ff$|mem)", cell["cell"]):
                sys.exit(f"reference: {bit_name(bit)} comes from {cell['cell']} {cell['name']}, "
                         "which the cut does not read")
            kept_cells.add(driver[1])
            for pin, expression in cell["pins"].items():
                if pin not in WORD_OUTPUTS:
                    stack.extend(design.bits(expression))
    return points, cuts, inputs, kept_cells, kept_assigns


# NETLIST CUT
# A flop of the netlist holds its register's value and shows its complement on QN. A scan flop takes SI when
# SE is high, so its next state keeps the select, and the check holds scan_en at 0.
def cut_netlist(design, liberty, pattern, renames):
    def is_output(cell, pin):
        return liberty.get(cell["cell"], {}).get("pins", {}).get(pin) == "output"

    def register(cell):
        name = cell["name"].split("$", 1)[0]
        return renames.get(name, name)

    def flop_kind(cell):
        entry = liberty[cell["cell"]]
        if entry["functions"].get("QN") != "IQN":
            return None
        if set(entry["pins"]) == {"CLK", "D", "QN"} and entry["next_state"] == "!D":
            return "flop"
        if set(entry["pins"]) == {"CLK", "D", "SE", "SI", "QN"} and entry["next_state"] == SCAN_NEXT_STATE:
            return "scan_flop"
        return None

    for cell in design.cells:
        if cell["cell"] not in liberty and cell["pins"]:
            sys.exit(f"netlist: {cell['name']} is a {cell['cell']}, which no library holds")
    drivers = drivers_of(design, is_output)
    points = {}
    for number, cell in enumerate(design.cells):
        if cell["pins"] and liberty[cell["cell"]]["sequential"] and re.fullmatch(pattern, register(cell)):
            if flop_kind(cell) is None:
                sys.exit(f"netlist: {cell['name']} is a {cell['cell']}, which the cut does not read")
            if register(cell) in points:
                sys.exit(f"netlist: two flops hold {register(cell)}")
            points[register(cell)] = number

    kept_cells, kept_assigns, cuts, inputs, seen = set(), set(), {}, set(), set()
    stack = [bit for number in points.values() for pin, expression in design.cells[number]["pins"].items()
             if pin in ("D", "SE", "SI") for bit in design.bits(expression)]
    while stack:
        bit = stack.pop()
        if bit in seen or bit[0] == "const":
            continue
        seen.add(bit)
        driver = drivers.get(bit)
        if driver is None:
            if design.directions.get(bit[0]) != "input":
                sys.exit(f"netlist: {bit_name(bit)} has no driver")
            inputs.add(bit[0])
        elif driver[0] == "assign":
            kept_assigns.add(driver[1])
            stack.append(driver[2])
        else:
            cell = design.cells[driver[1]]
            entry = liberty[cell["cell"]]
            if entry["sequential"]:
                if flop_kind(cell) is None or driver[2] != "QN":
                    sys.exit(f"netlist: {bit_name(bit)} comes from {cell['cell']} {cell['name']}, "
                             "which the cut does not read")
                if register(cell) in cuts and cuts[register(cell)] != bit:
                    sys.exit(f"netlist: two flops hold {register(cell)}")
                cuts[register(cell)] = bit
                continue
            if any(pin not in entry["pins"] for pin in cell["pins"]):
                sys.exit(f"netlist: {cell['name']} has a pin that {cell['cell']} lacks")
            kept_cells.add(driver[1])
            for pin, expression in cell["pins"].items():
                if entry["pins"][pin] != "output":
                    stack.extend(design.bits(expression))
    return points, cuts, inputs, kept_cells, kept_assigns


# OUTPUT
def nets_of(design, texts):
    return {bit[0] for text in texts for bit in design.bits(text) if bit[0] != "const"}


def declaration(kind, span, name):
    return "  " + " ".join(part for part in (kind, span, name) if part) + ";"


def write_module(path, module, design, top_inputs, cut_names, point_names, nets, body):
    ports = sorted(top_inputs) + [port_name("cut_", name) for name in sorted(cut_names)] \
        + [port_name("next_", name) for name in sorted(point_names)]
    lines = [f"module {module} ({', '.join(ports)});"]
    lines += [declaration("input", design.spans[name], name) for name in sorted(top_inputs)]
    lines += [declaration("input", "", port_name("cut_", name)) for name in sorted(cut_names)]
    lines += [declaration("output", "", port_name("next_", name)) for name in sorted(point_names)]
    lines += [declaration("wire", design.spans.get(name, ""), bit_text((name, None)))
              for name in sorted(nets - set(top_inputs))]
    lines += body
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="bpu")
    parser.add_argument("--registers", required=True, help="pattern of the register bits whose next states count")
    parser.add_argument("--map", action="append", default=[], help="NETLIST_FLOP=RTL_REGISTER")
    parser.add_argument("--keep-input", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--and-or", default="AO22x1_ASAP7_75t_R")
    parser.add_argument("--reference-out", required=True)
    parser.add_argument("--netlist-out", required=True)
    args = parser.parse_args()

    # A renamed flop's own next state is compared too, so that a wrong pairing fails.
    renames = dict(pair.split("=", 1) for pair in args.map)
    pattern = "|".join([f"(?:{args.registers})"] + [re.escape(name) for name in renames.values()])

    liberty = read_liberty(args.lib)
    reference = Design(args.reference, args.top)
    netlist = Design(args.netlist, args.top)
    ref_points, ref_cuts, ref_inputs, ref_cells, ref_assigns = cut_reference(reference, liberty, pattern)
    net_points, net_cuts, net_inputs, net_cells, net_assigns = cut_netlist(netlist, liberty, pattern, renames)

    flops = {cell["name"].split("$", 1)[0] for cell in netlist.cells}
    for name in renames:
        if name not in flops:
            sys.exit(f"netlist: no flop {name} to pair with {renames[name]}")
    if not ref_points:
        sys.exit(f"reference: no register bit matches {args.registers}")
    if set(ref_points) != set(net_points):
        sys.exit("register bits in one design only: " + ", ".join(sorted(set(ref_points) ^ set(net_points))[:8]))
    cut_names = set(ref_cuts) | set(net_cuts)
    top_inputs = ref_inputs | net_inputs | set(args.keep_input)
    for name in top_inputs:
        if reference.directions.get(name) != "input" or netlist.directions.get(name) != "input":
            sys.exit(f"{name} is not an input of both designs")
        if reference.spans[name].replace(" ", "") != netlist.spans[name].replace(" ", ""):
            sys.exit(f"{name} has another width in each design")
    ports = [port_name("cut_", name) for name in cut_names] + [port_name("next_", name) for name in ref_points]
    if len(set(ports)) != len(ports) or set(ports) & top_inputs:
        sys.exit("two register bits take one port name")

    # reference
    body = ["  " + reference.cells[number]["text"] + ";" for number in sorted(ref_cells)]
    body += ["  " + reference.assigns[number]["text"] + ";" for number in sorted(ref_assigns)]
    texts = [expression for number in ref_cells for expression in reference.cells[number]["pins"].values()]
    texts += [reference.assigns[number][side] for number in ref_assigns for side in ("left", "right")]
    nets = nets_of(reference, texts) | {bit[0] for bit in list(ref_cuts.values()) + list(ref_points.values())
                                        if bit[0] != "const"}
    body += [f"  assign {bit_text(bit)} = {port_name('cut_', name)};" for name, bit in sorted(ref_cuts.items())]
    body += [f"  assign {port_name('next_', name)} = {bit_text(bit)};" for name, bit in sorted(ref_points.items())]
    write_module(args.reference_out, args.top, reference, top_inputs, cut_names, ref_points, nets, body)

    # netlist
    body = ["  " + netlist.cells[number]["text"] + ";" for number in sorted(net_cells)]
    body += ["  " + netlist.assigns[number]["text"] + ";" for number in sorted(net_assigns)]
    texts = [expression for number in net_cells for expression in netlist.cells[number]["pins"].values()]
    texts += [netlist.assigns[number][side] for number in net_assigns for side in ("left", "right")]
    texts += [expression for number in net_points.values()
              for pin, expression in netlist.cells[number]["pins"].items() if pin in ("D", "SE", "SI")]
    nets = nets_of(netlist, texts) | {bit[0] for bit in net_cuts.values()}
    for number, (name, bit) in enumerate(sorted(net_cuts.items())):
        body.append(f"  {args.inverter} cut_inverter_{number} (.A({port_name('cut_', name)}), .Y({bit_text(bit)}));")
    for number, (name, cell) in enumerate(sorted(net_points.items())):
        pins = netlist.cells[cell]["pins"]
        output = port_name("next_", name)
        if "SE" in pins:
            nets.add(f"scan_off_{number}")
            body.append(f"  {args.inverter} scan_inverter_{number} (.A({pins['SE']}), .Y(scan_off_{number}));")
            body.append(f"  {args.and_or} scan_select_{number} (.A1({pins['SE']}), .A2({pins['SI']}), "
                        f".B1(scan_off_{number}), .B2({pins['D']}), .Y({output}));")
        else:
            body.append(f"  assign {output} = {pins['D']};")
    write_module(args.netlist_out, args.top, netlist, top_inputs, cut_names, net_points, nets, body)

    print(f"next states compared: {len(ref_points)} ({', '.join(sorted(ref_points, key=natural))})")
    print(f"registers read: {len(cut_names)} ({len(ref_cuts)} by the reference, {len(net_cuts)} by the netlist)")
    print(f"ports read: {', '.join(sorted(top_inputs))}")
    print(f"cells kept: {len(ref_cells)} of the reference, {len(net_cells)} of the netlist")


main()
