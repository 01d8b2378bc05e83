"""Cells and area of each unit of wrp, as an RST table, from a hierarchical Yosys stat report."""
import json
import re
import sys
from collections import defaultdict

HEADER = re.compile(r"^=== (.+) ===$")
COUNT = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+(?: \S+)*)$")
CHIP_AREA = re.compile(r"^\s+Chip area for (?:top )?module '\\?(.+)': ([0-9.]+)$")
UNKNOWN_AREA = re.compile(r"^\s+Area for cell type \\?(\S+) is unknown!$")
IGNORED = re.compile(r"^\s+(\|.*|\+-+.*|of which used for sequential elements: .*)$")
WIRE_COUNTS = ("wires", "wire bits", "public wires", "public wire bits", "ports", "port bits",
               "memories", "memory bits", "processes")


def fail(message):
    sys.exit(f"unit_size: {message}")


def parse_stat(path, macros):
    """Local cells by type, submodules and standard-cell area of every module, and the design's total count."""
    modules = {}
    module = None
    design_cells = None
    in_submodules = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        header = HEADER.match(line)
        if header:
            module = header.group(1).lstrip("\\")
            in_submodules = False
            if module != "design hierarchy":
                modules[module] = {"cells": None, "types": {}, "submodules": {}, "area": None, "unknown": set()}
            continue
        if module is None or not line.strip():
            continue

        # The hierarchy summary gives only the total, to check the sum against
        if module == "design hierarchy":
            count = COUNT.match(line)
            if count and count.group(3) == "cells":
                design_cells = int(count.group(1))
            continue

        entry = modules[module]
        count = COUNT.match(line)
        chip_area = CHIP_AREA.match(line)
        unknown = UNKNOWN_AREA.match(line)
        if count:
            value, area, name = int(count.group(1)), count.group(2), count.group(3).strip()
            if name in WIRE_COUNTS:
                continue
            if name == "cells":
                entry["cells"] = value
                entry["cells_area"] = area
            elif name == "submodules":
                in_submodules = True
            elif in_submodules:
                entry["submodules"][name.lstrip("\\")] = value
            else:
                entry["types"][name] = value
        elif chip_area:
            if chip_area.group(1) != module:
                fail(f"{path}:{number}: area of {chip_area.group(1)} inside the section of {module}")
            entry["area"] = float(chip_area.group(2))
        elif unknown:
            entry["unknown"].add(unknown.group(1))
        elif not IGNORED.match(line):
            fail(f"{path}:{number}: unparsed line: {line.strip()}")

    if not modules:
        fail(f"{path}: no module in the stat report")
    if design_cells is None:
        fail(f"{path}: no design hierarchy total")
    for name, entry in modules.items():
        if entry["cells"] is None:
            fail(f"{path}: module {name} has no cell count")

        # Stat prints no chip area for a module that holds only cells without area
        if entry["area"] is None:
            if entry["cells_area"] != "-":
                fail(f"{path}: module {name} has no chip area")
            entry["area"] = 0.0
        if sum(entry["types"].values()) != entry["cells"]:
            fail(f"{path}: module {name} lists {sum(entry['types'].values())} cells by type, "
                 f"against {entry['cells']} in all")
        stray = entry["unknown"] - set(macros)
        if stray:
            fail(f"{path}: module {name} has cells without area that are not macros: {sorted(stray)}")
    return modules, design_cells


def unit_size(name, modules, macros, memo):
    """Standard cells, flops, standard-cell area and macros of a module, with its submodules."""
    if name in memo:
        return memo[name]
    if name not in modules:
        fail(f"module {name} is not in the stat report")
    entry = modules[name]
    size = {"cells": 0, "flops": 0, "area": entry["area"], "macros": 0}
    for cell_type, count in entry["types"].items():
        if cell_type in macros:
            size["macros"] += count
            continue
        size["cells"] += count
        if cell_type.startswith(("DFF", "SDF")):
            size["flops"] += count
    for submodule, count in entry["submodules"].items():
        inner = unit_size(submodule, modules, macros, memo)
        for key in size:
            size[key] += count * inner[key]
    memo[name] = size
    return size


def main():
    if len(sys.argv) != 4:
        fail("usage: unit_size.py STAT_TXT TOP_JSON DESIGN_JSON")
    stat_path, top_path, design_path = sys.argv[1:]
    design = json.load(open(design_path))
    top, macros = design["top"], design["macros"]
    modules, design_cells = parse_stat(stat_path, macros)
    cells_at_top = json.load(open(top_path))["modules"][top]["cells"]
    if not cells_at_top:
        fail(f"{top_path}: the top module has no cells")

    # Group the instances of a generate loop (gen_lane[0].u_lane ... as gen_lane[*].u_lane)
    units = defaultdict(list)
    glue = defaultdict(int)
    for instance, cell in cells_at_top.items():
        cell_type = cell["type"].lstrip("\\")
        if cell_type in modules:
            units[(re.sub(r"\[\d+\]", "[*]", instance), cell_type)].append(instance)
        else:
            glue[cell_type] += 1

    memo = {}
    rows = []
    for (unit, module), instances in units.items():
        size = unit_size(module, modules, macros, memo)
        rows.append([unit, module, len(instances)] + [size[key] * len(instances) for key in ("cells", "flops", "area", "macros")])
    rows.sort(key=lambda row: -row[3])

    # Cells placed by the top module itself (tie cells, buffers for pass-through nets)
    local = modules[top]
    top_cells = sum(count for cell_type, count in local["types"].items() if cell_type not in macros)
    if sum(count for cell_type, count in glue.items() if cell_type not in macros) != top_cells:
        fail(f"{top_path} and {stat_path} disagree on the cells of {top} itself")
    top_flops = sum(count for cell_type, count in local["types"].items() if cell_type.startswith(("DFF", "SDF")))
    top_macros = sum(count for cell_type, count in local["types"].items() if cell_type in macros)
    rows.append([f"{top} (top level)", top, 1, top_cells, top_flops, local["area"], top_macros])

    total_cells = sum(row[3] for row in rows)
    total_macros = sum(row[6] for row in rows)
    if total_cells + total_macros != design_cells:
        fail(f"the units add up to {total_cells + total_macros} cells, the stat report to {design_cells}")
    total = ["total", "", sum(row[2] for row in rows), total_cells, sum(row[4] for row in rows),
             sum(row[5] for row in rows), total_macros]

    print(".. Generated by flow/unit_size.py (make unit-size). Do not edit by hand.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Unit")
    for title in ("Module", "Instances", "Standard cells", "Share", "Flip-flops", "Cell area (um2)", "Macros"):
        print(f"     - {title}")
    for unit, module, instances, cells, flops, area, macro_count in rows + [total]:
        share = f"{100.0 * cells / total_cells:.1f}%"
        print(f"   * - ``{unit}``" if unit != "total" else "   * - total")
        print(f"     - ``{module}``" if module else "     -")
        print(f"     - {instances}")
        print(f"     - {cells:,}")
        print(f"     - {share}")
        print(f"     - {flops:,}")
        print(f"     - {area:,.1f}")
        print(f"     - {macro_count}")


main()
