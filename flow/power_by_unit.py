"""Sign-off power of the signed database by unit and class, and clock-gating coverage by unit."""
import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict, namedtuple

from layout_pictures import UNITS, assign_units, read_dump

# Sign-off's figures must be met to this, in mW
TOLERANCE_MW = 0.01

CLASSES = ("clock", "sequential", "combinational")
TREE_ROLES = ("buffer", "inverter", "load", "gate", "other")
PHYSICAL_MASTERS = r"^(FILLER|DECAP|TAPCELL)"
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# Units beside the layout's own
MACROS = "macros"
PHYSICAL = "physical"

Instance = namedtuple("Instance", "name master unit lane power_class power")


def fail(message):
    sys.exit(f"power_by_unit: {message}")


def plain(name):
    """Instance name as the power report writes it, without escapes."""
    return name.replace("\\", "")


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != INSTANCE_HEADER:
        fail(f"{path}: the first line is not the header {' '.join(INSTANCE_HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(value) for value in fields[2:]]
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise ValueError
        except ValueError:
            fail(f"{path} line {number}: cannot parse {line!r}")
        if fields[0] in rows:
            fail(f"{path} line {number}: {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], values[3] * 1e3)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    """Toggle rate and duty by pin or port. The loop that applies them ends the file."""
    activity = {}
    lines = read_text(path).splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach {objects setter}"):
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path} line {number}: cannot parse {line!r}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path} line {number}: cannot parse {line!r}")
    else:
        fail(f"{path}: the loop that applies the activity is missing, so the file may be cut short")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {})
    needed = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    missing = [key for key in needed if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")

    # The workload, mode and corner stand in the power check's total
    runs = [item["text"] for check in report.get("checks", {}).values() if "power_mw" in check.get("figures", {})
            for item in check.get("items", []) if item.get("name") == "total"]
    if len(runs) != 1:
        fail(f"{path}: the power check's total is missing")
    return figures, runs[0]


def read_stated_macro_power(path):
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    stated = limits.get("power", {}).get("macro_mw")
    if not stated:
        fail(f"{path}: no power.macro_mw")
    return stated


def power_class_of(role):
    if role == "register":
        return "sequential"
    if role in TREE_ROLES:
        return "clock"
    return "combinational"


def lane_of(label):
    return "lane " + label.split(":")[1] if label.startswith("lanes:") else None


def split_power(rows, design, stated):
    """Unit and class of every instance, checked against the layout dump both ways."""
    cells = {plain(cell["name"]): cell for cell in design["cells"]}
    macros = {plain(name): master for name, master, _ in design["macros"]}
    if len(cells) != len(design["cells"]):
        fail("two cells of layout.txt have the same name without escapes")

    instances = []
    for name, (master, power) in rows.items():
        if name in cells:
            cell = cells[name]
            if master != cell["master"]:
                fail(f"{name} is {master} in instances.tsv and {cell['master']} in layout.txt, "
                     "so the two come from different databases")
            instances.append(Instance(name, master, cell["unit"], lane_of(cell["label"]), power_class_of(cell["role"]),
                                      power))
        elif name in macros:
            if master != macros[name]:
                fail(f"{name} is {master} in instances.tsv and {macros[name]} in layout.txt, "
                     "so the two come from different databases")
            if master not in stated:
                fail(f"macro {master} has no stated power in the limits")
            instances.append(Instance(name, master, MACROS, None, "macro", power))
        elif re.match(PHYSICAL_MASTERS, master):
            instances.append(Instance(name, master, PHYSICAL, None, "combinational", power))
        else:
            fail(f"instance {name} ({master}) has no unit: layout.txt holds no cell or macro of that name")

    missing = sorted((set(cells) | set(macros)) - set(rows))
    if missing:
        fail(f"{len(missing)} cells and macros of layout.txt are missing from instances.tsv, "
             f"first {', '.join(missing[:3])}")
    return instances


def check_classes(instances, figures, stated):
    totals = Counter()
    for instance in instances:
        totals[instance.power_class] += instance.power
    stated_total = sum(stated[instance.master] for instance in instances if instance.power_class == "macro")

    comparisons = [(power_class, totals[power_class], figures[f"{power_class}_power_mw"]) for power_class in CLASSES]
    comparisons.append(("macro from Liberty", totals["macro"], figures["macro_power_mw"] - stated_total))
    comparisons.append(("block with stated macro power", sum(totals.values()) + stated_total, figures["power_mw"]))
    failed = False
    for name, summed, reported in comparisons:
        good = abs(summed - reported) <= TOLERANCE_MW
        failed = failed or not good
        print(f"{'ok' if good else 'FAIL'} {name}: {summed:.4f} mW summed, {reported:.4f} mW in report.json")
    if failed:
        fail(f"the split by class differs from report.json by more than {TOLERANCE_MW} mW")
    return comparisons, stated_total


def trace_clock_gates(design):
    """Nearest clock gate above every register and macro clock pin, or None."""
    cells = design["cells"]
    loads_of = defaultdict(list)
    roots = defaultdict(list)
    for driver, loads in design["nets"]:
        if isinstance(driver, int):
            loads_of[driver].extend(loads)
        elif driver and driver.startswith("port:"):
            roots[driver[5:]].extend(loads)

    clocks = sorted({cell["clock"] for cell in cells} - {"none"})
    if not clocks:
        fail("layout.txt has no clock tree")
    gate_of = {}
    macro_pins = {}
    seen = set()
    for clock in clocks:
        if clock not in roots:
            fail(f"layout.txt has no net driven by the clock port {clock}")
        stack = [(item, None) for item in roots[clock]]
        while stack:
            item, gate = stack.pop()
            if isinstance(item, str):
                if item.startswith("macro:"):
                    macro_pins[item[6:]] = gate
                continue
            if item in seen:
                continue
            seen.add(item)
            role = cells[item]["role"]
            if role == "register":
                gate_of[item] = gate
                continue
            if role not in TREE_ROLES:
                fail(f"the {clock} tree reaches {cells[item]['name']}, which layout.txt gives no tree role")
            if role == "gate":
                gate = item
            stack.extend((load, gate) for load in loads_of[item])

    # Every register that the dump puts on a tree must be reached
    lost = [cell["name"] for index, cell in enumerate(cells)
            if cell["role"] == "register" and cell["clock"] != "none" and index not in gate_of]
    if lost:
        fail(f"{len(lost)} registers on a clock tree were not reached from their clock port, first {lost[0]}")
    for index, cell in enumerate(cells):
        if cell["role"] == "register" and index not in gate_of:
            gate_of[index] = None
    return gate_of, macro_pins


def enable_duty(cells, gates, activity):
    duty = {}
    for gate in gates:
        pin = plain(cells[gate]["name"]) + ".ENA"
        if pin not in activity:
            fail(f"no activity for {pin}")
        duty[gate] = activity[pin][1]
    return duty


def unit_order(totals):
    """Units by standard-cell power, each lane after the lanes."""
    units = sorted((unit for unit in totals if not unit.startswith("lane ")),
                   key=lambda unit: -sum(totals[unit][power_class] for power_class in CLASSES))
    order = []
    for unit in units:
        order.append(unit)
        if unit == "lanes":
            order.extend(sorted(unit for unit in totals if unit.startswith("lane ")))
    return order


def table(header, rows):
    """reStructuredText simple table, columns of figures set to the right."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    figures = [all(re.match(r"^[-\d.,%]+$", str(row[column])) for row in rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).rjust(width) if right else str(value).ljust(width)
                         for value, width, right in zip(row, widths, figures)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def gating_by_unit(cells, gate_of, macro_pins, activity):
    """Flops, gated flops, gates and the enable duty summed over gated flops, by unit and lane."""
    gates = sorted({gate for gate in gate_of.values() if gate is not None}
                   | {gate for gate in macro_pins.values() if gate is not None}
                   | {index for index, cell in enumerate(cells) if cell["role"] == "gate"})
    duty = enable_duty(cells, gates, activity)

    def keys(index):
        return filter(None, (cells[index]["unit"], lane_of(cells[index]["label"]), "total"))

    coverage = defaultdict(Counter)
    gate_flops = Counter()
    for register, gate in gate_of.items():
        for key in keys(register):
            coverage[key]["flops"] += 1
            if gate is not None:
                coverage[key]["gated"] += 1
                coverage[key]["duty"] += duty[gate]
        if gate is not None:
            gate_flops[gate] += 1
    for gate in gates:
        for key in keys(gate):
            coverage[key]["gates"] += 1
    return coverage, gates, gate_flops, duty


def power_tables(instances, comparisons, stated_total):
    totals = defaultdict(Counter)
    counts = Counter()
    for instance in instances:
        for key in (instance.unit, instance.lane):
            if key:
                totals[key][instance.power_class] += instance.power
                counts[key] += 1
    order = unit_order(totals)

    out = table(["Class", "Summed (mW)", "report.json (mW)"],
                [(name, f"{summed:.4f}", f"{reported:.4f}") for name, summed, reported in comparisons])
    out += ["", f"Stated macro power from the limits, not in instances.tsv: {stated_total:.2f} mW.", ""]

    # By unit
    block = Counter()
    for unit in order:
        if not unit.startswith("lane "):
            block.update(totals[unit])
    block_standard = sum(block[power_class] for power_class in CLASSES)
    rows = [(unit, totals[unit], counts[unit]) for unit in order] + [("total", block, len(instances))]
    body = []
    for unit, entry, count in rows:
        standard = sum(entry[power_class] for power_class in CLASSES)
        body.append((unit, f"{count:,}", *(f"{entry[power_class]:.3f}" for power_class in CLASSES),
                     f"{standard:.3f}", percent(standard, block_standard), f"{entry['macro']:.3f}",
                     f"{standard + entry['macro']:.3f}"))
    header = ["Unit", "Cells", "Clock", "Sequential", "Combinational", "Standard cells", "Share", "Macro Liberty",
              "Total"]
    out += ["Power in mW by unit, units in order of standard-cell power.", ""] + table(header, body)
    names = "; ".join(f"{key} is {', '.join(instances_of) or 'the rest'}" for key, _, instances_of, _ in UNITS)
    out += ["", f"Units: {names}; {MACROS} are the SRAM macros; {PHYSICAL} are fill, decap and tap cells. "
            "A lane row holds the cells whose fan-out stays in that lane, so the lane rows add up to a "
            "little less than the lanes.", ""]

    # Largest standard cells
    standard_cells = sorted((instance for instance in instances if instance.power_class != "macro"),
                            key=lambda instance: -instance.power)
    body = [(instance.name, instance.master, instance.lane or instance.unit, instance.power_class,
             f"{instance.power * 1e3:.1f}") for instance in standard_cells[:10]]
    out += ["Largest standard cells", "----------------------", ""]
    out += table(["Instance", "Cell", "Unit", "Class", "Power (uW)"], body) + [""]
    return out, order


def gating_tables(cells, order, coverage, gates, gate_flops, duty, macro_pins):
    body = []
    for key in [unit for unit in order if unit in coverage] + ["total"]:
        entry = coverage[key]
        mean = f"{entry['duty'] / entry['gated']:.3f}" if entry["gated"] else "-"
        body.append((key, f"{entry['flops']:,}", f"{entry['gated']:,}", percent(entry["gated"], entry["flops"]),
                     f"{entry['gates']}", mean))
    out = ["Clock gating", "------------", ""]
    out += ["A flop counts as gated when a clock gate (ICG) stands between it and its clock port. The mean "
            "enable duty is the share of time that the enable (ENA) of the flop's nearest gate is high, "
            "averaged over the gated flops.", ""]
    out += table(["Unit", "Flops", "Behind a gate", "Share", "Gates", "Mean enable duty"], body)

    pin_gates = [gate for gate in macro_pins.values() if gate is not None]
    mean = f" (mean enable duty {sum(duty[gate] for gate in pin_gates) / len(pin_gates):.3f})" if pin_gates else ""
    out += ["", f"Macro clock pins on a clock tree: {len(macro_pins)}, behind a gate: {len(pin_gates)}{mean}.", ""]

    # Each gate
    gate_pins = Counter(pin_gates)
    body = []
    for gate in sorted(gates, key=lambda gate: (cells[gate]["unit"], cells[gate]["name"])):
        body.append((plain(cells[gate]["name"]), lane_of(cells[gate]["label"]) or cells[gate]["unit"],
                     f"{gate_flops[gate]}", f"{gate_pins[gate]}", f"{duty[gate]:.3f}"))
    out += ["Clock gates", "-----------", ""]
    out += table(["Gate", "Unit", "Flops", "Macro pins", "Enable duty"], body) + [""]
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="signoff/full/power/instances.tsv")
    parser.add_argument("--report", required=True, help="signoff/full/report.json")
    parser.add_argument("--layout", required=True, help="flow/pictures/layout.txt")
    parser.add_argument("--activity", required=True, help="signoff/full/activity/activity.tcl")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = read_instances(arguments.instances)
    figures, power_run = read_report(arguments.report)
    stated = read_stated_macro_power(arguments.limits)
    activity = read_activity(arguments.activity)
    design = read_dump(arguments.layout)
    assign_units(design["cells"], design["nets"], design["macros"])

    instances = split_power(rows, design, stated)
    comparisons, stated_total = check_classes(instances, figures, stated)

    gate_of, macro_pins = trace_clock_gates(design)
    coverage, gates, gate_flops, duty = gating_by_unit(design["cells"], gate_of, macro_pins, activity)

    out = ["Power by unit and class", "=======================", ""]
    out += [f"Sign-off power: {power_run}.",
            f"Read: {arguments.instances} ({len(rows):,} instances), {arguments.report}, {arguments.layout}, "
            f"{arguments.activity}, {arguments.limits}.", ""]
    power, order = power_tables(instances, comparisons, stated_total)
    out += power
    out += gating_tables(design["cells"], order, coverage, gates, gate_flops, duty, macro_pins)
    with open(arguments.out, "w") as report:
        report.write("\n".join(out))
    print(f"{arguments.out}: {len(order)} units, {len(gates)} clock gates, "
          f"{coverage['total']['gated']:,} of {coverage['total']['flops']:,} flops behind a gate")


if __name__ == "__main__":
    main()
