import sys

import pya

# Run by KLayout (klayout -zz -r), with the settings passed by -rd.

# KLayout ends quietly with status 0 on sys.exit with a message, so the message is written first.
def fail(message):
    sys.stderr.write(message + "\n")
    sys.exit(1)


design = globals()["design"]
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
image_file = globals().get("image_file", "")
image_width = int(globals().get("image_width", "2400"))
image_height = int(globals().get("image_height", "1140"))
lyt_file = globals()["lyt_file"]
lef_files = globals()["lef_files"].split()
cell_gds_files = globals()["cell_gds_files"].split()

# reader options from the platform's technology
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
lefdef = options.lefdef_config

# The LEF paths are given in full, because the technology's own list is relative to the DEF's
# folder and a missing LEF drops every via with only a warning.
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

# Metal fill from the DEF goes to the kit's fill purpose (datatype 28) on each metal, which the
# technology's own map leaves out.
fill_layers = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}
layer_text = lefdef.layer_map.to_string()
for metal, number in fill_layers.items():
    layer_text += f"\n{metal}.FILL : {number}/28"
lefdef.layer_map = pya.LayerMap.from_string(layer_text)

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"the DEF holds no cell {design}")

# cell layouts
# Each file is read into a layout of its own, because the two SRAMs use the same names for
# subcells that differ.
libraries = []
sources = {}
for path in cell_gds_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    for cell in library.each_cell():
        sources.setdefault(cell.name, cell)

missing = []
for cell in list(layout.each_cell()):
    # vias and the DEF's metal fill are drawn by the reader itself
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_") or cell.name == f"{design}_DEF_FILL":
        continue
    source = sources.get(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

# placement blockages and regions are no mask layers
for index in layout.layer_indexes():
    if layout.get_info(index).name in ("PLACEMENT_BLK", "REGIONS"):
        top.shapes(index).clear()

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        cell.delete()

layout.write(gds_file)
print(f"wrote {gds_file}: {layout.cells()} cells")

# picture of the whole block
if image_file:
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()

    # metal fill would cover the wiring, so it is hidden in the picture
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        if properties.source_datatype == 28:
            properties.visible = False
            view.set_layer_properties(layers, properties)
        layers.next()
    view.zoom_fit()
    view.save_image(image_file, image_width, image_height)
    print(f"wrote {image_file}")
