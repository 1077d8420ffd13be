import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
parser.add_argument("--allow-empty", default="", help="cells that have no layout and stay black boxes")
parser.add_argument("--top", required=True)
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

# The technology's own LEF paths count from the DEF's folder, so every LEF is
# named here instead.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)

# The DEF brings the cells as LEF abstracts. Their shapes go, and the
# cells' own layouts fill them by name. The DEF's vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in arguments.gds:
    layout.read(path)

# Only the cells under the top go out.
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(arguments.top)
result_top.copy_tree(top)

allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    elif cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: {cell.name} is placed nowhere")
        errors += 1

result.write(arguments.output)
print(f"gds: wrote {arguments.output}, {sum(1 for _ in result.each_cell())} cells")
sys.exit(1 if errors else 0)
