import pya

# inputs come as -rd name=value from the Makefile
lef_files = lefs.split()
layout_files = cells.split()

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.read_lef_with_def = False
# every LEF macro names its FOREIGN cell, which is taken from the kit's GDS
config.macro_layout_files = layout_files

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# no placed cell may stay an empty abstract; the SRAMs' own empty filler cells inside are the kit's
placed = [layout.cell(index) for index in top.each_child_cell()]
missing = [cell.name for cell in placed if cell.is_ghost_cell() or cell.is_empty()]
if missing:
    raise RuntimeError("cells without layout: " + " ".join(sorted(missing)[:20]))

# the block's pin shapes are written on the pin datatype alone; DRC and the router's checks read the
# drawing datatype, so each is copied there
copied = 0
for info in layout.layer_infos():
    if info.datatype != int(pin_datatype):
        continue
    drawing = layout.layer(info.layer, int(drawing_datatype))
    for shape in top.shapes(layout.layer(info)).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1
if copied == 0:
    raise RuntimeError("no pin shapes found on datatype " + pin_datatype)

# no time stamps in the library and structure headers, so that the same DEF gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(output, save)
print("gds: %s, top %s, %d cells, %d pin shapes copied" % (output, top.name, layout.cells(), copied))
