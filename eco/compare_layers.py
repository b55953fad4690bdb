#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict

DEFAULT_FROZEN = "M5,M6,M7,M8,M9,V4,V5,V6,V7,V8"
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
LEF_VIA_NAME = re.compile(r"^VIA(\d)(\d)$", re.IGNORECASE)


# READING

def statements(lines):
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        yield tokens


def read_sections(path):
    wanted = {"VIAS", "COMPONENTS", "SPECIALNETS", "NETS"}
    sections = {name: [] for name in wanted}
    current = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in wanted and len(words) >= 2:
                    current = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == current:
                sections[current] = list(statements(body))
                current = None
                continue
            body.append(line)
    return sections


# VIA LAYERS

def lef_via_layers(paths):
    layers = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2:
                    name = words[1]
                    layers[name] = []
                elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                    name = None
                elif name is not None and words[0] == "LAYER" and len(words) >= 2:
                    layers[name].append(words[1])
    return layers


def def_via_layers(via_statements):
    layers = {}
    for tokens in via_statements:
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        found = []
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                found.extend(tokens[index + 1:index + 4])
            elif token in {"RECT", "POLYGON"} and tokens[index - 1] == "+":
                found.append(tokens[index + 1])
        layers[tokens[1]] = list(dict.fromkeys(found))
    return layers


class Vias:
    def __init__(self, known):
        self.known = known

    def layers(self, name):
        if name in self.known:
            return self.known[name]
        match = LEF_VIA_NAME.match(name)
        if match:
            low, high = match.groups()
            return ["M" + low, "V" + low, "M" + high]
        raise ValueError("the layers of via %s are unknown: give the technology LEF with --lef" % name)

    def other_metal(self, name, layer):
        for metal in self.layers(name):
            if metal.upper().startswith("M") and metal != layer:
                return metal
        return layer


# WIRING
# Each element is a tuple that holds its whole geometry: a wire between two
# points, a via at a point, or a patch as an absolute box. A via is counted on
# its cut layer and on both metal layers, since it draws on all three.

def read_point(tokens, index, previous):
    values = []
    index += 1
    while tokens[index] != ")":
        values.append(tokens[index])
        index += 1
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = values[2] if len(values) > 2 else None
    return (x, y), extension, index + 1


def split_paths(tokens, index):
    paths = [[]]
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in {"SHAPE", "MASK", "STYLE"}:
            break
        if token == "NEW":
            paths.append([])
        else:
            paths[-1].append(token)
        index += 1
    return [path for path in paths if path], index


def path_elements(path, status, rule, vias, special):
    elements = []
    layer = path[0]
    position = 1
    width = None
    if special and position < len(path) and path[position] not in {"(", "+"}:
        width = int(path[position])
        position += 1
    style = []
    while position < len(path) and path[position] in {"+", "TAPER", "TAPERRULE", "STYLE"}:
        token = path[position]
        if token == "+":
            style.extend(path[position + 1:position + 3])
            position += 3
        elif token == "TAPER":
            rule = "TAPER"
            position += 1
        elif token == "TAPERRULE":
            rule = path[position + 1]
            position += 2
        else:
            style.extend(path[position:position + 2])
            position += 2
    style = tuple(style)
    current = None
    current_extension = None
    mask = None
    while position < len(path):
        token = path[position]
        if token == "(":
            location, extension, position = read_point(path, position, current or (0, 0))
            if current is not None:
                ends = tuple(sorted([(current, current_extension), (location, extension)]))
                elements.append((layer, ("wire", status, layer, width, rule, style, mask, ends)))
            current = location
            current_extension = extension
            mask = None
        elif token == "MASK":
            mask = path[position + 1]
            position += 2
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in path[position + 2:position + 6])
            x, y = current
            box = (x + dx1, y + dy1, x + dx2, y + dy2)
            elements.append((layer, ("rect", status, layer, rule, mask, box)))
            position += 7
        elif token == "VIRTUAL":
            _, _, position = read_point(path, position + 1, current or (0, 0))
            current = None
        else:
            name = token
            position += 1
            orient = None
            if position < len(path) and path[position] in ORIENTATIONS:
                orient = path[position]
                position += 1
            repeat = None
            if position < len(path) and path[position] == "DO":
                repeat = tuple(path[position + 1:position + 7])
                position += 7
            element = ("via", status, name, orient, repeat, rule, mask, current)
            for via_layer in vias.layers(name):
                elements.append((via_layer, element))
            layer = vias.other_metal(name, layer)
            current_extension = None
            mask = None
    return elements


def parse_nets(net_statements, vias, special):
    nets = {}
    for tokens in net_statements:
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1]
        connections = set()
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            connections.add(tuple(tokens[index + 1:close]))
            index = close + 1
        routing = []
        attributes = []
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 == len(tokens):
                index += 1
                continue
            keyword = tokens[index + 1]
            if keyword in ROUTING_KEYWORDS:
                start = index + 2 + (1 if keyword == "SHIELD" else 0)
                paths, index = split_paths(tokens, start)
                routing.append((keyword, paths))
                continue
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            if keyword in {"RECT", "POLYGON"}:
                routing.append((keyword, [tokens[index + 2:end]]))
            elif keyword == "VIA":
                routing.append((keyword, [tokens[index + 2:end]]))
            else:
                attributes.append(tuple(tokens[index + 1:end]))
            index = end
        rule = None
        for attribute in attributes:
            if attribute[0] == "NONDEFAULTRULE":
                rule = attribute[1]
        layers = defaultdict(set)
        for keyword, paths in routing:
            if keyword in {"RECT", "POLYGON"}:
                layers[paths[0][0]].add(("shape", keyword) + tuple(paths[0]))
            elif keyword == "VIA":
                for via_layer in vias.layers(paths[0][0]):
                    layers[via_layer].add(("shape", keyword) + tuple(paths[0]))
            else:
                for path in paths:
                    for layer, element in path_elements(path, keyword, rule, vias, special):
                        layers[layer].add(element)
        nets[name] = (connections, layers, tuple(sorted(attributes)))
    return nets


def parse_components(component_statements):
    cells = {}
    for tokens in component_statements:
        if len(tokens) >= 3 and tokens[0] == "-":
            cells[tokens[1]] = tuple(tokens[2:])
    return cells


def load(path, lef_layers):
    sections = read_sections(path)
    known = dict(lef_layers)
    known.update(def_via_layers(sections["VIAS"]))
    vias = Vias(known)
    nets = parse_nets(sections["NETS"], vias, special=False)
    for name, net in parse_nets(sections["SPECIALNETS"], vias, special=True).items():
        nets["special " + name] = net
    return {"nets": nets, "cells": parse_components(sections["COMPONENTS"])}


# COMPARISON

def layer_order(layer):
    match = re.match(r"^([A-Za-z]+)(\d+)$", layer)
    if match:
        return (int(match.group(2)), 0 if match.group(1).upper().startswith("V") else 1, layer)
    return (99, 0, layer)


def compare(before, after, changed, frozen, limit):
    faults = []
    rows = defaultdict(lambda: [set(), 0, 0])
    masks = defaultdict(lambda: [Counter(), Counter()])
    empty = (set(), {}, ())

    for name in sorted(set(before["nets"]) | set(after["nets"])):
        old = before["nets"].get(name, empty)
        new = after["nets"].get(name, empty)
        listed = name in changed
        if not listed:
            if name not in before["nets"]:
                faults.append(("net", "%s is new but not listed as changed" % name))
            if name not in after["nets"]:
                faults.append(("net", "%s is gone but not listed as changed" % name))
            if old[0] != new[0]:
                faults.append(("connections", "%s differs but is not listed as changed" % name))
            if old[2] != new[2]:
                faults.append(("attributes", "%s: %s -> %s" % (name, old[2], new[2])))
        for layer in set(old[1]) | set(new[1]):
            old_shapes = old[1].get(layer, set())
            new_shapes = new[1].get(layer, set())
            if layer in frozen:
                masks[layer][0].update(old_shapes)
                masks[layer][1].update(new_shapes)
            removed = old_shapes - new_shapes
            added = new_shapes - old_shapes
            if not removed and not added:
                continue
            row = rows[layer]
            row[0].add(name)
            row[1] += len(added)
            row[2] += len(removed)
            if not listed:
                faults.append(("unchanged net", "%s on %s: %d shapes added, %d removed" % (
                    name, layer, len(added), len(removed))))

    # A frozen layer is judged as a mask: a shape that moves with its pins
    # from a changed net to another changed net is no change of the mask.
    mask_rows = []
    for layer in sorted(frozen, key=layer_order):
        old_mask, new_mask = masks.get(layer, (Counter(), Counter()))
        added = sum((new_mask - old_mask).values())
        removed = sum((old_mask - new_mask).values())
        mask_rows.append((layer, sum(old_mask.values()), sum(new_mask.values()), added, removed))
        if added or removed:
            faults.append(("frozen layer", "%s: %d shapes added, %d removed" % (layer, added, removed)))

    for name in sorted(set(before["cells"]) | set(after["cells"])):
        if before["cells"].get(name) != after["cells"].get(name):
            faults.append(("cell", "%s: %s -> %s" % (
                name, " ".join(before["cells"].get(name, ("none",))), " ".join(after["cells"].get(name, ("none",))))))

    for name in sorted(changed - set(before["nets"]) - set(after["nets"])):
        faults.append(("list", "%s is listed as changed but is in neither DEF" % name))

    print("Frozen layers, all nets together")
    print("%-6s %9s %9s %8s %8s" % ("layer", "before", "after", "added", "removed"))
    for row in mask_rows:
        print("%-6s %9d %9d %8d %8d" % row)
    print()
    print("Shapes that differ, net by net")
    print("%-6s %6s %6s %8s %8s" % ("layer", "frozen", "nets", "added", "removed"))
    for layer in sorted(rows, key=layer_order):
        nets, added, removed = rows[layer]
        print("%-6s %6s %6d %8d %8d" % (layer, "yes" if layer in frozen else "no", len(nets), added, removed))
    if not rows:
        print("no wiring differs")
    print()

    counts = Counter()
    for kind, text in faults:
        counts[kind] += 1
        if counts[kind] <= limit:
            print("FAULT %s: %s" % (kind, text))
    for kind, count in sorted(counts.items()):
        if count > limit:
            print("FAULT %s: %d more" % (kind, count - limit))
    return not faults


def main():
    parser = argparse.ArgumentParser(
        description="Compare the wiring of two DEF files of one block, net by net and layer by layer.")
    parser.add_argument("before", help="DEF before the change")
    parser.add_argument("after", help="DEF after the change")
    parser.add_argument("--changed", help="file of the changed nets, one name a line")
    parser.add_argument("--frozen", default=DEFAULT_FROZEN, help="frozen layers, parted by commas (%(default)s)")
    parser.add_argument("--lef", action="append", default=[], help="LEF that defines vias, once a file")
    parser.add_argument("--limit", type=int, default=20, help="faults printed of each kind")
    arguments = parser.parse_args()

    changed = set()
    if arguments.changed:
        with open(arguments.changed) as handle:
            changed = {line.split()[0] for line in handle if line.split() and not line.startswith("#")}
    frozen = {layer for layer in arguments.frozen.split(",") if layer}
    lef_layers = lef_via_layers(arguments.lef)

    before = load(arguments.before, lef_layers)
    after = load(arguments.after, lef_layers)
    print("nets: %d before, %d after, %d listed as changed; cells: %d before, %d after" % (
        len(before["nets"]), len(after["nets"]), len(changed), len(before["cells"]), len(after["cells"])))
    passed = compare(before, after, changed, frozen, arguments.limit)
    print("compare: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
