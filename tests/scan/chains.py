import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(S?DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DLL|DHL)x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
CLOCK_GATE = re.compile(r"^ICG")


# CELL OUTPUTS

def read_outputs(paths):
    """Output pins of every module in the model files, from ANSI or plain port declarations."""
    outputs = {}
    for path in paths:
        text = COMMENT.sub(" ", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            direction = None
            for token in re.findall(r"\[[^\]]*\]|[\w$]+|[;,()]", match.group(2)):
                if token in ("input", "output", "inout"):
                    direction = token
                elif token in (";", ")"):
                    direction = None
                elif direction == "output" and token not in ("wire", "reg", "logic", "signed", ",", "(") \
                        and not token.startswith("["):
                    names.add(token)
            outputs[match.group(1)] = names
    return outputs


# NETLIST

class Netlist:
    def __init__(self, path, top):
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}
        tokens = TOKEN.findall(COMMENT.sub(" ", open(path).read()))
        self.parse(tokens, top)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = 1 if msb >= lsb else -1
        return [f"{name}[{index}]" for index in range(msb, lsb - step, -step)]

    def expression(self, tokens):
        """Bit nets of a connection, most significant first."""
        result = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in "{},":
                position += 1
                continue
            if "'" in token:
                width = int(token.split("'")[0])
                result.extend([f"const:{token}"] * width)
                position += 1
                continue
            name = self.name(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                close = tokens.index("]", position)
                select = tokens[position + 2:close]
                if ":" in select:
                    msb, lsb = int(select[0]), int(select[2])
                    step = 1 if msb >= lsb else -1
                    result.extend(f"{name}[{index}]" for index in range(msb, lsb - step, -step))
                else:
                    result.append(f"{name}[{select[0]}]")
                position = close + 1
            else:
                result.extend(self.bits(name))
                position += 1
        return result

    def parse(self, tokens, top):
        statement = []
        inside = False
        for token in tokens:
            if token == "endmodule":
                if inside:
                    break
                statement = []
            elif token != ";":
                statement.append(token)
            else:
                if inside:
                    self.statement(statement)
                elif statement[:2] == ["module", top]:
                    inside = True
                statement = []
        if not self.instances:
            sys.exit(f"CHAINS ERROR no module {top} with instances in the netlist")

    def statement(self, statement):
        keyword = statement[0]
        if keyword in ("input", "output", "wire", "inout"):
            rest = statement[1:]
            msb = lsb = None
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = self.name(token)
                if msb is not None:
                    self.widths[name] = (msb, lsb)
                if keyword == "input":
                    self.inputs.update(self.bits(name))
                elif keyword == "output":
                    self.outputs.update(self.bits(name))
        elif keyword == "assign":
            equals = statement.index("=")
            left = self.expression(statement[1:equals])
            right = self.expression(statement[equals + 1:])
            for target, source in zip(left, right):
                self.aliases[target] = source
        else:
            cell, name = statement[0], self.name(statement[1])
            pins = {}
            position = 3
            while position < len(statement):
                if statement[position] == ".":
                    pin = statement[position + 1]
                    start = position + 3
                    end = start
                    depth = 1
                    while depth:
                        if statement[end] == "(":
                            depth += 1
                        elif statement[end] == ")":
                            depth -= 1
                        end += 1
                    pins[pin] = self.expression(statement[start:end - 1])
                    position = end
                else:
                    position += 1
            self.instances[name] = (cell, pins)


class Design:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.drivers = {}
        for name, (cell, pins) in netlist.instances.items():
            cell_outputs = outputs.get(cell)
            if cell_outputs is None:
                sys.exit(f"CHAINS ERROR no model of cell {cell} ({name})")
            for pin, nets in pins.items():
                if pin in cell_outputs:
                    for net in nets:
                        self.drivers[net] = (name, pin)

    def cell(self, name):
        return self.netlist.instances[name][0]

    def pin(self, name, pin):
        nets = self.netlist.instances[name][1].get(pin)
        return nets[0] if nets else None

    def source(self, net):
        """Driver of a net across assign aliases: (kind, instance or port, pin)."""
        seen = set()
        while net in self.netlist.aliases and net not in self.drivers:
            if net in seen:
                return ("loop", net, None)
            seen.add(net)
            net = self.netlist.aliases[net]
        if net.startswith("const:"):
            return ("constant", net, None)
        if net in self.drivers:
            name, pin = self.drivers[net]
            return ("cell", name, pin)
        if net in self.netlist.inputs:
            return ("port", net, None)
        return ("undriven", net, None)

    def through_buffers(self, net, gates=False):
        """Follow buffers and inverters (and clock gates) back from a net.

        Returns the first other source, the parity and the clock gates passed."""
        parity = 0
        passed = []
        for _ in range(10000):
            kind, name, pin = self.source(net)
            if kind != "cell":
                return (kind, name, pin), parity, passed
            cell = self.cell(name)
            if BUFFER.match(cell):
                net = self.pin(name, "A")
            elif INVERTER.match(cell):
                parity ^= 1
                net = self.pin(name, "A")
            elif gates and CLOCK_GATE.match(cell):
                passed.append(name)
                net = self.pin(name, "CLK")
            else:
                return (kind, name, pin), parity, passed
        return ("loop", net, None), parity, passed


def tied_clock(design, name):
    """A spare flop has its clock pin on a tie cell and belongs to no chain."""
    (kind, root, _), _, _ = design.through_buffers(design.pin(name, "CLK"))
    return kind == "cell" and design.cell(root).startswith("TIE")


# CHAINS

def trace_chain(design, index, errors):
    """Elements of chain index from scan_in to scan_out, its parity and buffer count.

    A chain that breaks off still returns the elements that were reached, so
    that its flops are not also reported as on no chain."""
    net = f"scan_out[{index}]"
    elements = []
    parity = 0
    buffers = 0
    visited = set()
    while True:
        if net in visited:
            errors.append(f"chain {index}: loops back at net {net}")
            return None, elements
        visited.add(net)
        kind, name, pin = design.source(net)
        if kind == "port":
            elements.reverse()
            if name != f"scan_in[{index}]":
                errors.append(f"chain {index}: scan_out[{index}] traces back to port {name}")
                return None, elements
            return (elements, parity, buffers), elements
        if kind != "cell":
            errors.append(f"chain {index}: net {net} is {kind} ({name})")
            return None, elements
        cell = design.cell(name)
        if SCAN_FLOP.match(cell) and pin == "QN":
            elements.append(("flop", name))
            parity ^= 1
            net = design.pin(name, "SI")
        elif LATCH.match(cell) and pin == "Q":
            elements.append(("latch", name))
            net = design.pin(name, "D")
        elif BUFFER.match(cell):
            buffers += 1
            net = design.pin(name, "A")
        elif INVERTER.match(cell):
            buffers += 1
            parity ^= 1
            net = design.pin(name, "A")
        else:
            errors.append(f"chain {index}: passes through {cell} {name} pin {pin}")
            return None, elements
        if net is None:
            errors.append(f"chain {index}: {name} has an open input on the chain")
            return None, elements


def clock_domain(design, name, divider):
    (kind, root, _), parity, gates = design.through_buffers(design.pin(name, "CLK"), gates=True)
    domain = root if kind == "port" else f"{kind}:{root}"
    if any(divider in gate for gate in gates):
        domain = "axi_clk"
    return domain + ("~" if parity else "")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="bpu")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro model files")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--divider", default="u_clk_div.", help="instance name part of the AXI clock gate")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.top)
    design = Design(netlist, read_outputs(arguments.models))
    errors = []
    warnings = []

    chains = []
    reached = []
    for index in range(arguments.chains):
        if f"scan_out[{index}]" not in netlist.outputs or f"scan_in[{index}]" not in netlist.inputs:
            errors.append(f"chain {index}: no scan_in[{index}] or scan_out[{index}] port")
            chains.append(None)
            reached.append([])
            continue
        chain, elements = trace_chain(design, index, errors)
        chains.append(chain)
        reached.append(elements)

    # every flop on exactly one chain
    flops = {name for name, (cell, _) in netlist.instances.items() if FLOP.match(cell) and not tied_clock(design, name)}
    latches = {name for name, (cell, _) in netlist.instances.items() if LATCH.match(cell)}
    on_chain = defaultdict(list)
    for index, elements in enumerate(reached):
        for kind, name in elements:
            on_chain[name].append(index)
    chained_flops = {name for name in on_chain if name in flops}
    for name, indices in on_chain.items():
        if len(indices) > 1:
            errors.append(f"{name} is on chains {indices}")
    missing = sorted(flops - chained_flops)
    for name in missing[:20]:
        errors.append(f"flop {name} ({netlist.instances[name][0]}) is on no chain")
    if len(missing) > 20:
        errors.append(f"... and {len(missing) - 20} more flops on no chain")
    for name in sorted(latches - set(on_chain)):
        warnings.append(f"latch {name} is on no chain")

    # scan enable of every scan flop
    for name in sorted(flops):
        if not SCAN_FLOP.match(netlist.instances[name][0]):
            errors.append(f"flop {name} ({netlist.instances[name][0]}) is no scan flop")
            continue
        (kind, root, _), parity, _ = design.through_buffers(design.pin(name, "SE"))
        if kind != "port" or root != "scan_en" or parity:
            errors.append(f"{name}: SE comes from {kind} {root}{' inverted' if parity else ''}, not scan_en")

    # clock domains, lockup latches and chain ends
    lines = []
    lengths = []
    for index, chain in enumerate(chains):
        if not chain:
            lengths.append(None)
            continue
        elements, parity, buffers = chain
        length = sum(1 for kind, _ in elements if kind == "flop")
        lengths.append((length, parity))
        domains = []
        last_domain = None
        pending_latch = None
        for kind, name in elements:
            domain = clock_domain(design, name, arguments.divider)
            if kind == "latch":
                pending_latch = (name, domain)
                continue
            if last_domain is not None and domain != last_domain:
                if pending_latch is None:
                    errors.append(f"chain {index}: {last_domain} to {domain} at {name} without a lockup latch")
                elif pending_latch[1] != last_domain:
                    errors.append(f"chain {index}: lockup {pending_latch[0]} is clocked by {pending_latch[1]},"
                                  f" not by the launching {last_domain}")
            if not domains or domains[-1][0] != domain:
                domains.append([domain, 0])
            domains[-1][1] += 1
            last_domain = domain
            pending_latch = None
        if pending_latch is not None:
            warnings.append(f"chain {index}: lockup {pending_latch[0]} ends the chain")

        flop_names = [name for kind, name in elements if kind == "flop"]
        if not flop_names:
            errors.append(f"chain {index}: holds no flop")
            continue
        last = flop_names[-1]
        (kind, root, _), _, _ = design.through_buffers(design.pin(last, "D"))
        if kind == "port":
            errors.append(f"chain {index}: ends on {last}, whose D comes from port {root}"
                          " (a synchroniser's first stage)")
        lockups = [f"{name} after flop {sum(1 for k, _ in elements[:p] if k == 'flop')}"
                   for p, (kind, name) in enumerate(elements) if kind == "latch"]
        lines.append(f"chain {index:2d}  length {length}  inverts {parity}  buffers {buffers}"
                     f"  domains {' '.join(f'{d}:{n}' for d, n in domains)}"
                     f"  lockups {', '.join(lockups) if lockups else 'none'}")
        lines.append(f"          first {flop_names[0]}")
        lines.append(f"          last  {last}")

    known = [length for length, _ in (entry for entry in lengths if entry)]
    if known and max(known) - min(known) > 1:
        warnings.append(f"chains are unbalanced: {min(known)} to {max(known)} flops")

    summary = (f"flops {len(flops)}  on chains {len(chained_flops)}  chains {arguments.chains}"
               f"  lengths {min(known) if known else 0} to {max(known) if known else 0}"
               f"  lockup latches {sum(1 for n in on_chain if n in latches)}")
    with open(arguments.report, "w") as report:
        report.write(f"netlist {arguments.netlist}\n{summary}\n")
        report.write("\n".join(lines) + "\n")
        for message in warnings:
            report.write(f"warning: {message}\n")
        for message in errors:
            report.write(f"error: {message}\n")

    print(f"CHAINS {summary}")
    for message in warnings:
        print(f"CHAINS WARNING {message}")
    for message in errors:
        print(f"CHAINS ERROR {message}")
    if errors or len(flops) != len(chained_flops):
        print(f"CHAINS FAIL {len(errors)} errors, {len(flops) - len(chained_flops)} flops on no chain")
        return 1

    with open(arguments.include, "w") as include:
        include.write(f"// Chains of {arguments.netlist}, written by the chain tracer.\n")
        include.write(f"localparam int CHAIN_COUNT = {arguments.chains};\n")
        include.write(f"localparam int CHAIN_MAX_LENGTH = {max(known)};\n")
        include.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{"
                      + ", ".join(str(length) for length, _ in lengths) + "};\n")
        include.write("localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{"
                      + ", ".join(f"1'b{parity}" for _, parity in lengths) + "};\n")
    print("CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
