import os
import pya

gds_file = os.environ["PICTURE_GDS"]
png_file = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "300"))

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Signal layers by GDS layer number. M1 and M2 are left out, since their
# supply rails under every row would cover the cells. M5, which holds the
# supply straps, and the die outline are drawn hollow.
style = {
    30: ("#2ca02c", 0),
    40: ("#d62728", 0),
    50: ("#9467bd", 1),
    235: ("#000000", 1),
}
for layer in view.each_layer():
    key = layer.source_layer if layer.source_datatype == 0 else None
    layer.visible = key in style
    if key in style:
        colour, pattern = style[key]
        layer.fill_color = int(colour[1:], 16)
        layer.frame_color = int(colour[1:], 16)
        layer.dither_pattern = pattern

box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png_file, width, height)
