import bisect
import os
import re
import sys

netlist_path, corner, model_path, sensor_path, record_path = sys.argv[1:6]

# PORT BUDGETS
# External delays as a share of the interface clock's period, from the
# mean clock arrival at the port registers (interface document, Ports).
# The first matching prefix applies. HANDOFF_PERIOD_PS gives the clk period of
# another speed grade; axi_clk is twice it.
CLK_PERIOD = float(os.environ.get('HANDOFF_PERIOD_PS', '1176'))
PERIOD = {'clk': CLK_PERIOD, 'axi_clk': 2 * CLK_PERIOD}
BUDGETS = [
    ('fetch in', ('fetch_valid', 'fetch_addr', 'fetch_redirect'), 'clk', 0.40),
    ('fetch_ready and pred', ('fetch_ready', 'pred_'), 'clk', 0.45),
    ('execute', ('exe_',), 'clk', 0.50),
    ('commit and flush', ('commit_', 'flush_'), 'clk', 0.55),
    ('s_axi_phase', ('s_axi_phase',), 'clk', 0.40),
    ('AXI4-Lite', ('s_axi_',), 'axi_clk', 0.40),
    ('scan_out', ('scan_out',), 'clk', 0.40),
]
SETUP_UNCERTAINTY = 35.0
HOLD_UNCERTAINTY = 10.0
ALERT_LIMIT = 120.0
RESETS = ('rst_n', 'axi_rst_n')
HELD_IN_FUNCTION = ('scan_en', 'scan_mode', 'scan_in')

# Tables are read at 20 ps of clock and data slew and the SDC's 4 fF of load.
AT = {'related_pin_transition': 20.0, 'constrained_pin_transition': 20.0,
      'input_net_transition': 20.0, 'total_output_net_capacitance': 4.0}

misses = []


# LIBERTY READER
def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {'kind': kind, 'args': arguments, 'attrs': {}, 'groups': []}
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name == '}':
                return node
            if tokens[position] == ':':
                node['attrs'][name] = tokens[position + 1].strip('"')
                position += 2
            elif tokens[position] == '(':
                position += 1
                values = []
                while tokens[position] != ')':
                    if tokens[position] != ',':
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == '{':
                    position += 1
                    node['groups'].append(group(name, values))
                    continue
                node['attrs'].setdefault(name, values)
            else:
                raise SyntaxError(f'{path}: {tokens[position]!r} after {name!r}')
            if position < len(tokens) and tokens[position] == ';':
                position += 1
        return node

    return group('file', [])['groups'][0]


def children(node, kind):
    return [child for child in node['groups'] if child['kind'] == kind]


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    index = max(1, min(len(points) - 1, bisect.bisect_left(points, x)))
    x0, x1 = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (x - x0) / (x1 - x0)


def table_value(library, timing, kind, at=AT):
    tables = children(timing, kind)
    if not tables:
        return None
    table = tables[0]
    rows = [[float(value) for value in row.split(',')] for row in table['attrs']['values']]
    if table['args'][0] == 'scalar':
        return rows[0][0]
    template = [child for child in children(library, 'lu_table_template') if child['args'][0] == table['args'][0]][0]
    variables = [template['attrs'].get(f'variable_{n}') for n in (1, 2)]
    indices = [[float(value) for value in template['attrs'][f'index_{n}'][0].split(',')]
               for n in (1, 2) if f'index_{n}' in template['attrs']]
    if len(indices) == 1:
        return interpolate(indices[0], rows[0], at[variables[0]])
    column = [interpolate(indices[1], row, at[variables[1]]) for row in rows]
    return interpolate(indices[0], column, at[variables[0]])


def worst(library, timing, kinds):
    values = [table_value(library, timing, kind) for kind in kinds]
    values = [value for value in values if value is not None]
    return max(values) if values else None


def pins_of(node):
    found = []
    for child in node['groups']:
        if child['kind'] == 'pin':
            found.append(child)
        elif child['kind'] == 'bus':
            found.extend(pins_of(child))
    return found


# NETLIST PORTS
netlist = open(netlist_path).read()
header = re.search(r'\bmodule\s+bpu\b(.*?)\bendmodule\b', netlist, re.S).group(1)
ports = {}
for direction, width, names in re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', header, re.M):
    for name in (name.strip() for name in names.split(',')):
        if width:
            high, low = map(int, width[1:-1].split(':'))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f'{name}[{bit}]'] = direction
        else:
            ports[name] = direction
# the first parentheses hold the module's own port list
connected = set()
for body in re.findall(r'\(([^()]*)\)', header)[1:] + re.findall(r'\bassign\s+([^;]+);', header):
    connected.update(re.findall(r'[A-Za-z_][\w$]*(?:\[\d+\])?', body))
print(f'netlist: {sum(d == "input" for d in ports.values())} inputs, {sum(d == "output" for d in ports.values())} outputs')

# TIMING RECORD
mean_arrival = {}
sram_paths = set()
period_sram = None
for line in open(record_path):
    words = line.split()
    if words[:1] == ['mean_arrival']:
        mean_arrival[words[1]] = float(words[2])
    elif words[:1] == ['sram_path']:
        sram_paths.add(words[1])
    elif words[:1] == ['period_sram']:
        period_sram = words[1] == '1'
if set(mean_arrival) != set(PERIOD) or period_sram is None:
    sys.exit(f'{record_path}: no mean arrival of {sorted(PERIOD)} or no period line')

# MODEL
library = parse_liberty(model_path)
if library['attrs'].get('time_unit') != '1ps' or library['attrs'].get('capacitive_load_unit') != ['1', 'fF']:
    sys.exit(f'{model_path}: units are not ps and fF')
cells = children(library, 'cell')
if [cell['args'][0] for cell in cells] != ['bpu']:
    sys.exit(f'{model_path}: cells {[cell["args"][0] for cell in cells]}, not bpu alone')
pins = {pin['args'][0]: pin for pin in pins_of(cells[0])}
print(f'model {library["args"][0]}: cell bpu, {len(pins)} pins, area {cells[0]["attrs"].get("area")} um2')
for name in sorted(set(ports) - set(pins)):
    misses.append(f'port {name} has no pin in the model')
for name in sorted(set(pins) - set(ports)):
    misses.append(f'model pin {name} is no port of the netlist')


def arcs(pin):
    found = {}
    for timing in children(pin, 'timing'):
        kind = timing['attrs'].get('timing_type', 'combinational')
        if timing['attrs'].get('related_pin') not in (None, 'clk'):
            kind += ' from ' + timing['attrs']['related_pin']
        if 'sdf_cond' in timing['attrs']:
            kind += ' early'
        found.setdefault(kind, timing)
    return found


# CLOCK
clock_arcs = arcs(pins['clk'])
insertion = {}
for kind in ('min_clock_tree_path', 'max_clock_tree_path'):
    if kind not in clock_arcs:
        misses.append(f'clk has no {kind}')
    else:
        insertion[kind] = worst(library, clock_arcs[kind], ('cell_rise', 'cell_fall'))
minimum_period = worst(library, clock_arcs['minimum_period'], ('rise_constraint',)) \
    if 'minimum_period' in clock_arcs else None
if minimum_period is None:
    misses.append('clk has no minimum_period')
if len(insertion) == 2:
    print(f'clock insertion at 20 ps of slew: {insertion["min_clock_tree_path"]:.1f} to '
          f'{insertion["max_clock_tree_path"]:.1f} ps; mean at the registers {mean_arrival["clk"]:.1f} ps (clk), '
          f'{mean_arrival["axi_clk"]:.1f} ps (axi_clk)')
if minimum_period is not None:
    print(f'minimum period {minimum_period:.1f} ps' + (' (estimate: its worst path meets an SRAM)' if period_sram else ''))

# PORT ARCS AND BUDGETS
summary = {}
for name, direction in sorted(ports.items()):
    if name == 'clk' or name not in pins:
        continue
    found = arcs(pins[name])
    base = name.split('[')[0]
    budget = next((entry for entry in BUDGETS if base.startswith(entry[1])), None)
    label = budget[0] if budget else base
    row = summary.setdefault((label, direction), {'ports': 0, 'unused': 0, 'held': 0, 'estimate': 0,
                                                   'setup': None, 'hold': None, 'output': None,
                                                   'margin': None, 'hold margin': None})
    row['ports'] += 1
    row['estimate'] += name in sram_paths
    if not found:
        if direction == 'input' and name not in connected:
            row['unused'] += 1
        elif direction == 'input' and base in HELD_IN_FUNCTION:
            row['held'] += 1
        else:
            misses.append(f'{direction} {name} has no timing arc')
        continue
    if direction == 'input':
        needed = ('setup_rising',) if base in RESETS else ('setup_rising', 'hold_rising')
        for kind in needed:
            if kind not in found:
                misses.append(f'input {name} has no {kind} arc')
        setup = worst(library, found['setup_rising'], ('rise_constraint', 'fall_constraint')) \
            if 'setup_rising' in found else None
        hold = worst(library, found['hold_rising'], ('rise_constraint', 'fall_constraint')) \
            if 'hold_rising' in found else None
        for key, value in (('setup', setup), ('hold', hold)):
            if value is not None:
                row[key] = value if row[key] is None else max(row[key], value)
        if budget and setup is not None:
            _, _, clock, share = budget
            margin = PERIOD[clock] * (1 - share) - mean_arrival[clock] - SETUP_UNCERTAINTY - setup
            row['margin'] = margin if row['margin'] is None else min(row['margin'], margin)
        if budget and hold is not None:
            margin = mean_arrival[budget[2]] - HOLD_UNCERTAINTY - hold
            row['hold margin'] = margin if row['hold margin'] is None else min(row['hold margin'], margin)
    else:
        if 'rising_edge' not in found:
            misses.append(f'output {name} has no clock-to-output arc')
            continue
        delay = worst(library, found['rising_edge'], ('cell_rise', 'cell_fall'))
        row['output'] = delay if row['output'] is None else max(row['output'], delay)
        if budget:
            _, _, clock, share = budget
            margin = PERIOD[clock] * (1 - share) + mean_arrival[clock] - SETUP_UNCERTAINTY - delay
            row['margin'] = margin if row['margin'] is None else min(row['margin'], margin)

print('interface            dir     ports  no arc   setup    hold  to out  margin  hold margin  (ps)')
for (label, direction), row in sorted(summary.items(), key=lambda item: (item[0][1], item[0][0])):
    cells_text = [f'{row[key]:7.1f}' if row[key] is not None else '      -' for key in ('setup', 'hold', 'output')]
    margin = f'{row["margin"]:7.1f}' if row['margin'] is not None else '      -'
    hold_margin = f'{row["hold margin"]:7.1f}' if row['hold margin'] is not None else '      -'
    no_arc = []
    if row['unused']:
        no_arc.append(f'{row["unused"]} unused')
    if row['held']:
        no_arc.append(f'{row["held"]} held')
    note = f'  {row["estimate"]} estimates' if row['estimate'] else ''
    print(f'{label:20s} {direction:6s} {row["ports"]:6d}  {", ".join(no_arc) or "-":>9s} {" ".join(cells_text)} '
          f'{margin}      {hold_margin}{note}')
    if row['margin'] is not None and row['margin'] < 0:
        misses.append(f'{label} {direction}s need {-row["margin"]:.1f} ps more than the budget leaves')
    if row['hold margin'] is not None and row['hold margin'] < 0:
        misses.append(f'{label} inputs need {-row["hold margin"]:.1f} ps more hold than the budget leaves')
print(f'port arcs that rest on the SRAM view (estimates): {len(sram_paths)}'
      + (f' ({", ".join(sorted(sram_paths))})' if sram_paths else ''))

# SENSOR ALERT
# The model times the alert from clk, through the sensor. Taking the earliest
# clock arrival in the block and the sensor view's shortest clock-to-alert
# delay bounds the part from the sensor pin to the port from above.
sensor = parse_liberty(sensor_path)
scale = {'1ns': 1000.0, '1ps': 1.0}[sensor['attrs']['time_unit']]
sensor_pins = {pin['args'][0]: pin for pin in pins_of(children(sensor, 'cell')[0])}
sensor_arc = arcs(sensor_pins['alert']).get('rising_edge') if 'alert' in sensor_pins else None
alert_arc = arcs(pins['droop_alert']).get('rising_edge') if 'droop_alert' in pins else None
if sensor_arc is None or alert_arc is None:
    misses.append('no clock-to-alert arc in the sensor view or no arc at droop_alert')
else:
    fastest = min(min(float(value) for row in table['attrs']['values'] for value in row.split(','))
                  for table in children(sensor_arc, 'cell_rise') + children(sensor_arc, 'cell_fall')) * scale
    alert = worst(library, alert_arc, ('cell_rise', 'cell_fall'))
    bound = alert - insertion['min_clock_tree_path'] - fastest
    print(f'droop_alert: {alert:.1f} ps from clk; less {insertion["min_clock_tree_path"]:.1f} ps of earliest insertion '
          f'and {fastest:.1f} ps of sensor clock to alert leaves at most {bound:.1f} ps from the sensor pin')
    if bound > ALERT_LIMIT:
        misses.append(f'the alert may take {bound:.1f} ps from the sensor pin, over {ALERT_LIMIT:.0f} ps')

# VERDICT
for miss in misses:
    print(f'miss: {miss}')
print('PASS' if not misses else 'FAIL')
sys.exit(1 if misses else 0)
