#!/usr/bin/env python3
"""Power by group and cells by class from sign-off power reports.

Each argument is LABEL=FOLDER or LABEL=FOLDER,ALLOWANCE_MW, with a sign-off
folder that holds report.json, power/instances.tsv, power/macro*.lib and
activity/activity.tcl. The allowance is what sign-off adds for the SRAMs and
the sensor beyond their Liberty power; where it is given, the report's
power_mw less every instance's power must equal it. The cell classes must add
up to the report's placed_cells and cell_area_um2. A miss, a missing file or
figure, or an unparsed line prints FAIL and exits 1.
"""
import glob
import gzip
import json
import os
import re
import sys

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEFS = [os.path.join(LEF_DIR, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
# the SRAM macros of the released designs and of the 64-word derivative
SRAMS = ("fakeregfile_128x64", "fakeregfile_64x64")
SRAM_CLOCK_PINS = ("rclk", "wclk")

POWER_GROUPS = [
    ("sram_clock_pins", "SRAM clock pins"),
    ("sram_other", "other SRAM pins and SRAM leakage"),
    ("allowance", "SRAM and sensor allowance"),
    ("tree", "clock tree"),
    ("registers", "registers and clock gates"),
    ("logic", "other logic"),
    ("leakage", "leakage of the standard cells"),
]
CELL_CLASSES = [
    ("buffers", "buffers and inverters"),
    ("registers", "registers and latches"),
    ("sram_gates", "SRAM clock gates"),
    ("gates", "other clock gates"),
    ("tree", "tree buffers"),
    ("logic", "logic"),
    ("spares", "spares"),
]


class CheckError(Exception):
    pass


def cell_areas():
    areas = {}
    for path in LEFS:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
    if not areas:
        raise CheckError("no cell sizes in the LEFs")
    return areas


def clock_pin_energy(folder):
    # mean of the rise and fall energies (pJ) of the SRAM's clock pins
    for path in sorted(glob.glob(os.path.join(folder, "power", "macro*.lib"))):
        text = open(path).read()
        if not any(re.search(r'cell\s*\(\s*"?%s"?\s*\)' % sram, text) for sram in SRAMS):
            continue
        energies = {}
        for pin in SRAM_CLOCK_PINS:
            match = re.search(r"pin\s*\(\s*\"?%s\"?\s*\)\s*\{(.*?)\n\s{4}\}" % pin, text, re.S)
            if not match:
                raise CheckError(f"no pin {pin} in {path}")
            values = [float(v) for block in re.findall(r"(?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*values\s*\(([^)]*)\)",
                                                          match.group(1))
                      for v in block.replace('"', "").replace("\\", "").split(",") if v.strip()]
            if not values:
                raise CheckError(f"no internal power on {pin} in {path}")
            energies[pin] = sum(values) / len(values)
        return energies
    raise CheckError(f"no Liberty view of an SRAM in {folder}/power")


def pin_activity(folder):
    # transitions per second of the SRAM clock pins, from the annotation
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.+)\.(rclk|wclk)\)" \{(\S+) (\S+)\}')
    with open(os.path.join(folder, "activity", "activity.tcl")) as annotation:
        for line in annotation:
            match = pattern.match(line)
            if match:
                rates[(match.group(1), match.group(2))] = float(match.group(3))
    return rates


def classify_cell(name, cell):
    if re.match(r"(FILLER|DECAP|TAPCELL)", cell) or cell in SRAMS or cell == "droop_sensor":
        return None
    if name.startswith("spare_"):
        return "spares"
    if cell.startswith("ICG"):
        return "sram_gates" if re.match(r"u_sram_\w+\.u_(read|write)_gate", name) else "gates"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "registers"
    if re.match(r"(clkbuf|clkload|clknet|clkinv)", name):
        return "tree"
    if re.match(r"(BUF|INV|HB)", cell):
        return "buffers"
    return "logic"


def analyse(folder):
    report = json.load(open(os.path.join(folder, "report.json")))
    figures = report.get("figures", {})
    for key in ("power_mw", "cell_area_um2", "placed_cells"):
        if key not in figures:
            raise CheckError(f"{folder}/report.json has no {key}")
    energies = clock_pin_energy(folder)
    rates = pin_activity(folder)
    areas = cell_areas()

    power = {key: 0.0 for key, _ in POWER_GROUPS}
    cells = {key: [0, 0.0] for key, _ in CELL_CLASSES}
    instance_total = 0.0
    slvt = 0
    counted = 0
    srams = 0
    sram_gates = 0.0
    with open(os.path.join(folder, "power", "instances.tsv")) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CheckError(f"unexpected header in instances.tsv: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CheckError(f"unparsed line in instances.tsv: {line.strip()}")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(v) * 1e3 for v in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-6:
                raise CheckError(f"{name}: parts do not add up to its total")
            instance_total += total
            dynamic = internal + switching
            if cell in SRAMS:
                srams += 1
                pins = 0.0
                for pin in SRAM_CLOCK_PINS:
                    if (name, pin) not in rates:
                        raise CheckError(f"no activity on {name}/{pin}")
                    pins += rates[(name, pin)] * energies[pin] * 1e-12 * 1e3
                power["sram_clock_pins"] += pins
                power["sram_other"] += dynamic + leakage - pins
                continue
            power["leakage"] += leakage
            kind = classify_cell(name, cell)
            if kind is None:
                power["logic"] += dynamic
                continue
            if cell not in areas:
                raise CheckError(f"no size for {cell}")
            cells[kind][0] += 1
            cells[kind][1] += areas[cell]
            counted += 1
            if cell.endswith("_SL"):
                slvt += 1
            if kind == "sram_gates":
                sram_gates += dynamic + leakage
            group = {"tree": "tree", "sram_gates": "registers", "registers": "registers", "gates": "registers"}
            power[group.get(kind, "logic")] += dynamic
    if srams != 17:
        raise CheckError(f"{srams} SRAMs in instances.tsv, 17 expected")
    power["allowance"] = figures["power_mw"] - instance_total
    return figures, power, cells, counted, slvt, sram_gates


def main(arguments):
    if not arguments or any("=" not in a for a in arguments):
        print("usage: power_groups.py LABEL=SIGNOFF_FOLDER ...")
        print("FAIL")
        return 1
    results = []
    status = 0
    for argument in arguments:
        label, folder = argument.split("=", 1)
        allowance = None
        if "," in folder:
            folder, allowance = folder.rsplit(",", 1)
            allowance = float(allowance)
        try:
            figures, power, cells, counted, slvt, sram_gates = analyse(folder)
        except (CheckError, OSError, ValueError, json.JSONDecodeError) as error:
            print(f"miss: {label}: {error}")
            status = 1
            continue
        if allowance is not None and abs(power["allowance"] - allowance) > 0.01:
            print(f"miss: {label}: power_mw less the instances is {power['allowance']:.3f} mW, "
                  f"the allowance is {allowance:.3f}")
            status = 1
        total = sum(power.values())
        if abs(total - figures["power_mw"]) > 0.01:
            print(f"miss: {label}: groups add up to {total:.3f} mW, power_mw is {figures['power_mw']:.3f}")
            status = 1
        area = sum(value[1] for value in cells.values())
        if abs(area - figures["cell_area_um2"]) > 0.5:
            print(f"miss: {label}: classes add up to {area:.1f} um2, cell_area_um2 is {figures['cell_area_um2']:.1f}")
            status = 1
        if counted != figures["placed_cells"]:
            print(f"miss: {label}: {counted} cells in classes, placed_cells is {figures['placed_cells']}")
            status = 1
        results.append((label, figures, power, cells, counted, slvt, sram_gates))

    if results:
        width = 34
        print("power at the typical corner (mW)".ljust(width) + "".join(r[0].rjust(14) for r in results))
        for key, title in POWER_GROUPS:
            print(title.ljust(width) + "".join(f"{r[2][key]:14.3f}" for r in results))
        print("total".ljust(width) + "".join(f"{sum(r[2].values()):14.3f}" for r in results))
        print("of which SRAM clock gates".ljust(width) + "".join(f"{r[6]:14.3f}" for r in results))
        print()
        print("cells and area (um2)".ljust(width) + "".join(r[0].rjust(22) for r in results))
        for key, title in CELL_CLASSES:
            print(title.ljust(width) + "".join(f"{r[3][key][0]:>10,d} {r[3][key][1]:>10.1f}" for r in results))
        print("placed cells".ljust(width) + "".join(f"{r[4]:>10,d} {sum(v[1] for v in r[3].values()):>10.1f}"
                                                    for r in results))
        print("SLVT share".ljust(width) + "".join(f"{100.0 * r[5] / r[4]:>21.2f}%" for r in results))
        for label, figures, power, _, _, _, _ in results:
            print(f"FIGURE {label}_power_mw {figures['power_mw']:.3f}")
            print(f"FIGURE {label}_sram_clock_pins_mw {power['sram_clock_pins']:.3f}")
            print(f"FIGURE {label}_leakage_mw {figures.get('leakage_power_mw', float('nan')):.3f}")
    print("PASS" if status == 0 and len(results) == len(arguments) else "FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
