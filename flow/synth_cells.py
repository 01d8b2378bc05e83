"""Cell count and area of the synthesized netlist, from Yosys's stat report."""
import re
import sys

text = open(sys.argv[1]).read()
table = re.findall(r"^\s+(\d+)\s+(\S+)\s+(\S+)\s*$", text, re.M)
cells = {name: (int(count), float(area)) for count, area, name in table if name.endswith(("_L", "_R", "_SL")) or name.startswith("fake")}
if not cells:
    sys.exit("synth_cells: no cell table in " + sys.argv[1])
macros = {name: value for name, value in cells.items() if name.startswith("fake")}
count = sum(number for name, (number, _) in cells.items() if name not in macros)
area = sum(value for name, (_, value) in cells.items() if name not in macros)
flops = sum(number for name, (number, _) in cells.items() if name.startswith(("DFF", "SDF")))
slvt = sum(number for name, (number, _) in cells.items() if name.endswith("_SL"))
print(f"synthesized standard cells: {count}")
print(f"standard-cell area: {area:.1f} um2")
print(f"flip-flops: {flops}")
print(f"SLVT cells: {slvt} ({100.0 * slvt / count:.1f}%)")
print(f"macros: {sum(number for number, _ in macros.values())}")
