import os
import pya

def_file = os.environ["PICTURE_DEF"]
png_file = os.environ["PICTURE_PNG"]
lefs = os.environ["PICTURE_LEFS"].split()
width = int(os.environ.get("PICTURE_WIDTH", "800"))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Cell and macro outlines, macro obstructions and pins; the wires and the
# grid are left out, since they hide the placement.
style = {
    "OUTLINE": ("#1a7f4b", 1),
    "M4.OBS": ("#9ecae1", 0),
    "M4.PIN": ("#d62728", 0),
    "M5.PIN": ("#7f7f7f", 0),
}
for layer in view.each_layer():
    name = layer.source.split(" ")[0].split("@")[0]
    key = next((k for k in style if layer.source.startswith(k + " ")), None)
    layer.visible = key is not None
    if key:
        colour = int(style[key][0][1:], 16)
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = style[key][1]

box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png_file, width, height)
