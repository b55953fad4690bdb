import collections
import re
import sys

import klayout.db as db

gds_path, def_path, layer_table, empty_pattern = sys.argv[1:5]
misses = []

# LAYER MAP
# The platform's KLayout technology maps LEF layers to GDS numbers.
mapping = re.search(r"<layer-map>layer_map\(('.*?')\)</layer-map>", open(layer_table).read())
if not mapping:
    sys.exit(f'{layer_table}: no layer map')
gds_layer = {}
for name, number, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", mapping.group(1)):
    gds_layer[name] = (int(number), int(datatype))

# ROUTED DEF
masters = collections.Counter()
def_layers = set()
section = None
with open(def_path) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS', 'VIAS') and len(words) > 1:
            section = words[0]
            continue
        if words[0] == 'END':
            section = None
            continue
        if words[0] == 'UNITS':
            units = int(words[3])
        elif words[0] == 'DIEAREA':
            die = [int(value) for value in re.findall(r'-?\d+', line)]
        elif section == 'COMPONENTS' and words[0] == '-':
            masters[words[2]] += 1
        elif section in ('NETS', 'SPECIALNETS', 'PINS', 'VIAS'):
            def_layers.update(re.findall(r'\b(?:ROUTED|NEW|FIXED|COVER|SHIELD|LAYER|RECT|POLYGON)\s+(M\d|V\d)\b', line))
            if section == 'VIAS' and 'LAYERS' in words:
                def_layers.update(word for word in words[words.index('LAYERS') + 1:] if re.fullmatch(r'[MV]\d', word))
print(f'DEF: {sum(masters.values())} components of {len(masters)} masters, '
      f'die {die[2] / units:.3f} x {die[3] / units:.3f} um, wiring on {len(def_layers)} layers '
      f'({" ".join(sorted(def_layers))})')

# GDS
layout = db.Layout()
layout.read(gds_path)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f'{gds_path}: {len(tops)} top cells')
top = tops[0]
placed = collections.Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.cell_inst.size()
box = top.dbbox()
print(f'GDS: top cell {top.name}, {sum(placed.values())} instances of {len(placed)} cells, '
      f'{box.width():.3f} x {box.height():.3f} um, database unit {layout.dbu} um')
if top.name != 'bpu':
    misses.append(f'the top cell is {top.name}, not bpu')

# CELLS
# Every component of the DEF is placed once in the GDS, and only the SRAM and
# sensor outlines may be empty.
cells = collections.Counter({name: count for name, count in placed.items() if name in masters})
print(f'cells: {sum(cells.values())} placed of {sum(masters.values())} in the DEF, '
      f'{len(placed) - len(cells)} other cells (vias) in the top')
for master in sorted(set(masters) | set(cells)):
    if cells[master] != masters[master]:
        misses.append(f'{master}: {cells[master]} in the GDS, {masters[master]} in the DEF')
empty = sorted(name for name in cells if layout.cell(name).is_empty() or layout.cell(name).bbox().empty())
print(f'empty cells (outlines to be merged): {" ".join(empty) or "none"}')
for name in empty:
    if not re.fullmatch(empty_pattern, name):
        misses.append(f'cell {name} is empty in the GDS')

# LAYERS
# The DEF's wires are shapes of the top cell itself, its cuts lie in the via
# cells below it.
present = set()
wired = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not top.bbox(index).empty():
        present.add((info.layer, info.datatype))
    if not top.shapes(index).is_empty():
        wired.add((info.layer, info.datatype))
print(f'layers: {len(present)} GDS layers hold shapes under the top cell, {len(wired)} in the top cell itself')
for name in sorted(def_layers):
    needed = wired if name.startswith('M') else present
    if name not in gds_layer:
        misses.append(f'DEF layer {name} has no GDS number in {layer_table}')
    elif gds_layer[name] not in needed:
        misses.append(f'DEF layer {name} ({gds_layer[name][0]}/{gds_layer[name][1]}) has no shapes in the GDS')
print('DEF layers in the GDS: ' + ' '.join(f'{name}={gds_layer[name][0]}/{gds_layer[name][1]}'
                                          for name in sorted(def_layers) if gds_layer.get(name) in present))
if abs(box.width() - (die[2] - die[0]) / units) > 0.001 or abs(box.height() - (die[3] - die[1]) / units) > 0.001:
    print(f'note: the GDS extent differs from the die by {box.width() - (die[2] - die[0]) / units:.3f} x '
          f'{box.height() - (die[3] - die[1]) / units:.3f} um')

# VERDICT
for miss in misses:
    print(f'miss: {miss}')
print('PASS' if not misses else 'FAIL')
sys.exit(1 if misses else 0)
