import pya

# Die outline, partitions, SRAMs and the top supply straps, redrawn as
# boxes in a layout of their own, so that no cell inside a partition or an
# SRAM is drawn. The top's straps are on TopMetal2, the partition's on
# TopMetal1, the highest layer that each level draws.
source = pya.Layout()
source.read(gds)
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
die = picture.create_cell(top.name)
outline = picture.layer(1, 0)
partitions = picture.layer(2, 0)
memories = picture.layer(3, 0)
straps = picture.layer(4, 0)

die.shapes(outline).insert(top.bbox())
counts = {"partitions": 0, "memories": 0}
for instance in top.each_inst():
    name = instance.cell.name
    if name == "prml_part":
        die.shapes(partitions).insert(instance.bbox())
        counts["partitions"] += 1
        for inner in instance.cell.each_inst():
            if inner.cell.name.endswith("_bm_bist"):
                die.shapes(memories).insert(inner.bbox().transformed(instance.cplx_trans))
                counts["memories"] += 1
    elif name.endswith("_bm_bist"):
        die.shapes(memories).insert(instance.bbox())
        counts["memories"] += 1
expected = {"partitions": 0, "memories": 3} if top.name == "prml_part" else {"partitions": 4, "memories": 14}
strap_layer = source.layer(126, 0) if top.name == "prml_part" else source.layer(134, 0)
die.shapes(straps).insert(top.shapes(strap_layer))

# Clock nets as flight lines from each driver to its loads: the designed
# structure's (trunks, taps, delays, partition branches; marked "trunk" by
# scripts/clock_segments.tcl) 10 um wide in dark blue, the local trees and
# test clocks 2 um wide in red
clock = picture.layer(5, 0)
trunk = picture.layer(6, 0)
lines = 0
if "segments" in globals():
    with open(segments) as stream:
        for line in stream:
            fields = line.split()
            x1, y1, x2, y2 = (int(value) for value in fields[:4])
            designed = len(fields) > 4 and fields[4] == "trunk"
            path = pya.Path([pya.Point(x1, y1), pya.Point(x2, y2)], int((10 if designed else 2) / source.dbu))
            die.shapes(trunk if designed else clock).insert(path)
            lines += 1
    if lines == 0:
        raise RuntimeError(f"no clock flight lines in {segments}")
# Spare groups (scripts/clock_segments.tcl) as green boxes 20 um larger on
# every side than the group's row, so that they show at the picture's scale
spare = picture.layer(7, 0)
groups = 0
if "spares" in globals():
    with open(spares) as stream:
        for line in stream:
            x1, y1, x2, y2 = (int(value) for value in line.split()[:4])
            margin = int(20 / source.dbu)
            die.shapes(spare).insert(pya.Box(x1 - margin, y1 - margin, x2 + margin, y2 + margin))
            groups += 1
    if groups == 0:
        raise RuntimeError(f"no spare group in {spares}")
if counts != expected:
    raise RuntimeError(f"expected {expected} in {gds}, found {counts}")

view = pya.LayoutView()
index = view.show_layout(picture, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

# Later layers are drawn over earlier ones. The straps cover the partitions
# and the SRAMs as they do on the die, and the outlines are drawn again on
# top of them.
for layer, fill, frame, pattern, line in (
        (partitions, 0xc6d9f1, 0xc6d9f1, 0, 1),
        (memories, 0x385723, 0x385723, 0, 1),
        (straps, 0xf4b183, 0xf4b183, 0, 1),
        (clock, 0xe06060, 0xe06060, 0, 1),
        (trunk, 0x002060, 0x002060, 0, 2),
        (spare, 0x00b050, 0x00b050, 0, 1),
        (partitions, 0xffffff, 0x1f3864, 1, 2),
        (outline, 0xffffff, 0x000000, 1, 2)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.transparent = True
    properties.width = line
    view.insert_layer(view.end_layers(), properties)

box = die.dbbox()
width = int(globals().get("width", 1000))
view.zoom_box(box.enlarged(box.width() * 0.005))
view.save_image(png, width, int(width * box.height() / box.width()))
print(f"{png}: {counts['partitions']} partitions, {counts['memories']} SRAMs, "
      f"{top.shapes(strap_layer).size()} strap shapes, {lines} clock flight lines, {groups} spare groups")
