import os
import re
import pya

gds_file = os.environ["PICTURE_GDS"]
png_file = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "720"))

source = pya.Layout()
source.read(gds_file)
top = source.top_cell()

# OUTLINES
# A new layout holds only what a reader needs to find: the die, the bank
# outlines with their SRAMs, the top's own cells as one shade per row, the
# top's signal wires on M6 and M7, which cross the banks, and the pins at the
# edges.
picture = pya.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("vma")
layers = {name: picture.layer(number, 0) for name, number in
          (("die", 1), ("bank", 2), ("sram", 3), ("cells", 4), ("m6", 5), ("m7", 6), ("pins", 7))}
cell.shapes(layers["die"]).insert(top.bbox())
# The SRAM has no layout, so its outline comes from its abstract and its
# place in the bank's DEF.
with open(os.environ["PICTURE_SRAM_LEF"]) as lef:
    sram_w, sram_h = map(float, re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", lef.read()).groups())
with open(os.environ["PICTURE_BANK_DEF"]) as bank_def:
    text = bank_def.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x, y = map(int, re.search(r"fakeram_256x128 \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text).groups())
scale = units * source.dbu
sram = pya.Box(round(x / scale), round(y / scale), round(x / scale + sram_w / source.dbu), round(y / scale + sram_h / source.dbu))
cells = pya.Region()
for inst in top.each_inst():
    child = inst.cell
    box = child.bbox().transformed(inst.trans)
    if child.name == "vma_bank":
        cell.shapes(layers["bank"]).insert(box)
        cell.shapes(layers["sram"]).insert(sram.transformed(inst.trans))
    elif not child.name.startswith(("FILLER", "TAPCELL", "VIA", "via")):
        cells.insert(box)
cell.shapes(layers["cells"]).insert(cells.merged())

# TOP WIRES AND PINS
# The grid's straps on the same layers are wider than any signal wire and
# are left out.
for name, number in (("m6", 60), ("m7", 70)):
    wires = pya.Region(top.shapes(source.layer(number, 0)))
    cell.shapes(layers[name]).insert(wires - wires.sized(-100).sized(100))
for number in (40, 50):
    shapes = pya.Region(top.shapes(source.layer(number, 0)))
    edge = pya.Region(top.bbox()) - pya.Region(top.bbox().enlarged(-1000, -1000))
    cell.shapes(layers["pins"]).insert((shapes & edge).sized(800))

# CLOCK TRUNK
# Drawn from the top's DEF where one is given, since the GDS has no net
# names: the M6 and M7 wires of the trunk and its taps, widened to show.
trunk_def = os.environ.get("PICTURE_TRUNK_DEF")
if trunk_def:
    layers["trunk"] = picture.layer(8, 0)
    with open(trunk_def) as top_def:
        text = top_def.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)) * source.dbu
    half = round(0.5 / source.dbu)
    nets = text[text.index("\nNETS "):]
    for net in re.finditer(r"^    - (?:clk_trunk_|clk_tap_)\S+ .*?;$", nets, re.S | re.M):
        segments = re.findall(r"M[67] \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", net.group(0))
        for x0, y0, x1, y1 in segments:
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            box = pya.Box(round(int(x0) / scale), round(int(y0) / scale), round(int(x1) / scale), round(int(y1) / scale))
            cell.shapes(layers["trunk"]).insert(box.enlarged(half, half))

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
styles = {1: ("#000000", 1), 2: ("#1f3b73", 1), 3: ("#9ecae1", 0), 4: ("#c7e9c0", 0),
          5: ("#fdd0a2", 0), 6: ("#fdae6b", 0), 7: ("#d62728", 0), 8: ("#6a3d9a", 0)}
view.add_missing_layers()
view.max_hier()
for layer in view.each_layer():
    colour, pattern = styles[layer.source_layer]
    layer.fill_color = int(colour[1:], 16)
    layer.frame_color = int(colour[1:], 16)
    layer.dither_pattern = pattern
    layer.width = 2 if layer.source_layer in (1, 2) else 1
print("picture:", ", ".join(f"{name} {cell.shapes(index).size()}" for name, index in layers.items()))
box = cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box.enlarged(2, 2))
view.save_image(png_file, width, height)
