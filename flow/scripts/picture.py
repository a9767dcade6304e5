import glob
import os

import pya

lef_dir = lefs
files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
files += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
files += sorted(glob.glob(os.path.join(lef_dir, "fakeram*.lef")))
files += [name for name in extra_lefs.split() if name]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.cell_outline_layer = "OUTLINE"
source = pya.Layout()
source.read(layout_file, options)
top = source.top_cell()

# A flat drawing of the floorplan: outline, macros, standard cells, pins and the upper grid
drawing = pya.Layout()
drawing.dbu = source.dbu
canvas = drawing.create_cell("floorplan")
layers = {
    "outline": (drawing.layer(1, 0), "#000000", "#ffffff", 1),
    "cells": (drawing.layer(2, 0), "#4a6fa5", "#4a6fa5", 0),
    "macros": (drawing.layer(3, 0), "#b5651d", "#e8c39e", 0),
    "grid": (drawing.layer(4, 0), "#6aa84f", "#6aa84f", 0),
    "upper": (drawing.layer(5, 0), "#c27ba0", "#c27ba0", 0),
    "pins": (drawing.layer(6, 0), "#cc0000", "#cc0000", 0),
}

for shape in top.shapes(source.layer(pya.LayerInfo("OUTLINE"))).each():
    canvas.shapes(layers["outline"][0]).insert(shape.bbox())

for instance in top.each_inst():
    box = instance.bbox()
    if instance.cell.name.startswith(("fakeram", "efex_scorer")):
        canvas.shapes(layers["macros"][0]).insert(box)
    else:
        canvas.shapes(layers["cells"][0]).insert(box)

for name, key in (("M6", "grid"), ("M7", "upper"), ("M8", "upper"), ("M9", "upper")):
    index = source.find_layer(pya.LayerInfo(name))
    if index is not None:
        for shape in top.shapes(index).each():
            canvas.shapes(layers[key][0]).insert(shape.bbox())

for info in source.layer_infos():
    if info.name.endswith(".PIN"):
        for shape in top.shapes(source.layer(info)).each():
            if min(shape.bbox().width(), shape.bbox().height()) * source.dbu < 0.2:
                canvas.shapes(layers["pins"][0]).insert(shape.bbox().enlarged(300, 300))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(drawing)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for key, (layer, frame, fill, dither) in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (list(layers).index(key) + 1)
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = 1 if key == "outline" else 0
    properties.width = 1
    properties.transparent = key in ("grid", "upper")
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1200, 1200)
