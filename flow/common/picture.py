# Layout picture of a saved stage from its DEF (klayout -zz -r)

import os
import re

import klayout.db as db
import klayout.lay as lay

# Cell sizes from the LEF files
sizes = {}
for lef in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    master = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))

# Placed components, blockages and pins from the DEF
with open(os.environ["PICTURE_DEF"]) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("block")
kinds = {
    "die": ("#000000", 0),
    "memory": ("#4060c0", 1),
    "cell": ("#e0a040", 2),
    "tap": ("#909090", 3),
    "blockage": ("#c02020", 4),
    "pin": ("#00a000", 5),
}
layers = {kind: picture.layer(number, 0) for kind, (colour, number) in kinds.items()}
canvas.shapes(layers["die"]).insert(db.Box(*die))

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
    master, x, y, orientation = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith(("fakeram", "fakeregfile")):
        kind = "memory"
    elif master.startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))

if "\nBLOCKAGES" in text:
    blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
    for match in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages):
        canvas.shapes(layers["blockage"]).insert(db.Box(*[int(value) for value in match.groups()]))

pins = text[text.index("\nPINS"):text.index("END PINS")]
for match in re.finditer(r"PLACED \( (-?\d+) (-?\d+) \)", pins):
    x, y = int(match.group(1)), int(match.group(2))
    canvas.shapes(layers["pin"]).insert(db.Box(x - 300, y - 300, x + 300, y + 300))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, True)
view.max_hier()
colours = {number: colour for colour, number in kinds.values()}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    colour = int(colours[properties.source_layer][1:], 16)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if properties.source_layer in (0, 4) else 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], int(os.environ.get("PICTURE_WIDTH", "900")),
                int(os.environ.get("PICTURE_HEIGHT", "700")))
