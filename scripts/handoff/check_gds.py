# ==============================================================================
# check_gds.py
# Hand-off GDS read back against the abstract and netlist
# ==============================================================================

# Run as: klayout -b -zz -r scripts/handoff/check_gds.py -rd gds=GDS -rd lef=LEF
# -rd netlist=NETLIST -rd top=NAME -rd report=REPORT

import re
import sys

import pya


def result(item, detail, passed):
    line = f"{item:<24} {detail:<52} {'PASS' if passed else 'FAIL'}"
    with open(report, "a") as file:
        file.write(line + "\n")
    print(line)


def sample(names):
    names = sorted(names)
    if len(names) > 3:
        return f"{', '.join(names[:3])} and {len(names) - 3} more"
    return ", ".join(names)


# ------------------------------------------------------------------------------
# Outline and masters of the other views
# ------------------------------------------------------------------------------

with open(lef) as file:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", file.read(), re.M)
if size is None:
    result("gds outline", f"no SIZE in {lef}", False)
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))

# Instances in the netlist's top module: a master name, then an instance name
masters = set()
with open(netlist) as file:
    text = file.read()
start = text.find(f"module {top}")
end = text.find("endmodule", start)
if start < 0 or end < 0:
    result("gds cells", f"no module {top} in {netlist}", False)
    sys.exit(1)
for match in re.finditer(r"^\s*(\w+)\s+(?:\\\S+|\w\S*)\s*\(", text[start:end], re.M):
    if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
        masters.add(match.group(1))

# ------------------------------------------------------------------------------
# Read and compare
# ------------------------------------------------------------------------------

layout = pya.Layout()
layout.read(gds)

tops = [cell.name for cell in layout.top_cells()]
result("gds top cell", sample(tops), tops == [top])
if top not in tops:
    sys.exit(1)
cell = layout.cell(top)

box = cell.dbbox()
outline = f"{box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f})"
matches = abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 \
    and abs(box.width() - width) < 1e-3 and abs(box.height() - height) < 1e-3
result("gds outline", outline if matches else f"{outline}, abstract {width} x {height}", matches)

# Every master of the netlist has a layout of its own
names = {layout.cell(index).name: index for index in cell.called_cells()}
absent = [name for name in masters if name not in names]
empty = [name for name in masters if name in names
         and layout.cell(names[name]).is_empty() and layout.cell(names[name]).child_instances() == 0]
faults = []
if absent:
    faults.append(f"absent {sample(absent)}")
if empty:
    faults.append(f"empty {sample(empty)}")
result("gds cells", "; ".join(faults) if faults else f"{len(masters)} masters of the netlist drawn",
       bool(masters) and not faults)
