# GDS of the routed block: the DEF's wires with the kit's cell layouts merged in
# Run as: klayout -zz -r flow/gds.py -rd def=DEF -rd out=GDS -rd top=NAME

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeregfile_64x64.lef",
)]
cell_layouts = [os.path.join(platform, "gds", name) for name in (
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds",
)]
# The register files ship no layout, so they stay empty cells that the checks take as black boxes.
empty_allowed = re.compile(r"fakeregfile_.*")

# The platform's technology gives the layer map. Its LEF paths count from the DEF's folder, which
# loses the vias of a DEF read from anywhere else, so they are given here in full.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# "def" is a Python keyword, so the DEF's path is taken from the globals that -rd sets.
routed_def = globals()["def"]
merged = pya.Layout()
merged.read(routed_def, options)
top_index = merged.cell(top).cell_index()

# Cells made from the LEF abstracts are emptied, so that the kit's layouts fill them. The vias that
# the reader made for the DEF's own via rules stay.
for cell in merged.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_layouts:
    merged.read(path)

# Only the top cell and what it places go into the stream.
result = pya.Layout()
result.dbu = merged.dbu
result.create_cell(top).copy_tree(merged.cell(top))

faults = []
for cell in result.each_cell():
    if cell.is_empty() and not empty_allowed.fullmatch(cell.name):
        faults.append(f"cell {cell.name} has no layout")
    if cell.name != top and cell.parent_cells() == 0:
        faults.append(f"cell {cell.name} is placed nowhere")
labels = sum(1 for index in result.layer_indexes()
             for shape in result.cell(top).shapes(index).each() if shape.is_text())
if labels == 0:
    faults.append("the top cell has no pin labels")
for fault in faults:
    print("ERROR", fault)
if faults:
    sys.exit(1)

# The stream carries no write time, so two builds of one database give the same file.
save = pya.SaveLayoutOptions()
save.set_format_from_filename(out)
save.gds2_write_timestamps = False
result.write(out, save)
print(f"wrote {out}: {sum(1 for _ in result.each_cell())} cells, {labels} labels")
