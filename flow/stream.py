import sys

import pya

lefs = lef_files.split()
libraries = gds_files.split()

# DEF WITH ITS LEF
# The technology's own LEF list counts from the DEF's folder, so the LEF files are given here as absolute paths
# and nothing beside the DEF is read.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.map_file = map_file
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
if not layout.has_cell(top):
    sys.exit(f"stream: {def_file} has no cell {top}")
masters = {layout.cell(inst.cell_index).name for inst in layout.cell(top).each_inst()}
masters = {name for name in masters if not name.startswith("VIA_")}

# LIBRARY LAYOUTS
# The LEF abstracts are emptied so that the library GDS gives each master its drawn layout.
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in libraries:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))
result.write(out_file)

# READ BACK
# Vias are counted by cut layer in the written file, and every placed master must have a drawn layout.
streamed = pya.Layout()
streamed.read(out_file)
cut_layers = {}
for line in open(map_file):
    fields = line.split()
    if len(fields) == 4 and fields[1] == "VIA":
        cut_layers[fields[0]] = streamed.find_layer(int(fields[2]), int(fields[3]))

via_layer = {}
counts = {}
for inst in streamed.cell(top).each_inst():
    cell = streamed.cell(inst.cell_index)
    if cell.name not in via_layer:
        found = [name for name, index in cut_layers.items() if index is not None and not cell.bbox(index).empty()]
        via_layer[cell.name] = found[0] if cell.name.startswith("VIA_") and len(found) == 1 else None
    key = ("via", via_layer[cell.name]) if via_layer[cell.name] else ("instances", cell.name)
    counts[key] = counts.get(key, 0) + inst.size()

with open(count_file, "w") as report:
    for (kind, name), number in sorted(counts.items()):
        report.write(f"{kind} {name} {number}\n")
    for name in sorted(masters):
        index = streamed.cell_by_name(name) if streamed.has_cell(name) else None
        if index is None or streamed.cell(index).is_empty() or streamed.cell(index).bbox().empty():
            report.write(f"empty {name}\n")
