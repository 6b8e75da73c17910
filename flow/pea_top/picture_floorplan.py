# Floorplan picture of the top from its DEF and the cluster's (klayout -zz -r)

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"picture_floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        fail(f"{path} has no {name} section")
    return text[start:end]


def die_area(text, path):
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        fail(f"{path} has no DIEAREA")
    return db.Box(*[int(value) for value in match.groups()])


def placements(text, path):
    pattern = r"\n\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    for match in re.finditer(pattern, section(text, "COMPONENTS", path)):
        yield match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)


# DEF orientations as KLayout transformations
orientations = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}


# The DEF location is the lower left corner of the oriented master
def placement(width, height, x, y, orientation):
    turn = db.Trans(orientations[orientation], 0, 0)
    corner = (turn * db.Box(0, 0, width, height)).p1
    return db.Trans(db.Vector(x - corner.x, y - corner.y)) * turn


# Master sizes from the LEF files
sizes = {}
lefs = os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split() + os.environ["PICTURE_MEMORY_LEFS"].split()
for lef in lefs:
    master = None
    for line in read(lef).splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "MACRO":
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

# Top and cluster DEFs
top_path = os.environ["PICTURE_DEF"]
cluster_path = os.environ["PICTURE_CLUSTER_DEF"]
top_text = read(top_path)
cluster_text = read(cluster_path)
units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", top_text)
if not units_match:
    fail(f"{top_path} gives no distance units")
units = int(units_match.group(1))
cluster_match = re.search(r"\nDESIGN (\S+) ;", cluster_text)
if not cluster_match:
    fail(f"{cluster_path} names no design")
cluster_master = cluster_match.group(1)
cluster_box = die_area(cluster_text, cluster_path)


def size_of(master, orientation):
    if master not in sizes:
        fail(f"no LEF gives the size of {master}")
    width, height = (round(value * units) for value in sizes[master])
    return (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)


# Picture layers: kind, colour, legend row and label
kinds = [
    ("die", 0x000000, None, None),
    ("cluster", 0x506080, 0, "cluster"),
    ("context", 0x3050c0, 0, "context memory"),
    ("data", 0x60a8e8, 0, "data memory"),
    ("slot", 0x9040c0, 0, "slot memory"),
    ("tap", 0xe09030, 1, "spine tap"),
    ("axil", 0xd02020, 1, "AXI slave"),
    ("sequencer", 0xe060a0, 1, "sequencer"),
    ("counter", 0x905020, 1, "slot counter"),
    ("ingress", 0x30a030, 1, "ingress FIFO"),
    ("egress", 0x109090, 1, "egress FIFO"),
    ("clock", 0x000000, 1, "clock tree"),
    ("other", 0xa0a0a0, 1, "other"),
    ("legend", 0x000000, None, None),
]
memory_kinds = {"fakeram_256x64": "context", "fakeregfile_128x64": "data", "fakeram7_256x32": "slot"}
unit_kinds = [
    (r"u_tap\d+[./]", "tap"),
    (r"u_axil_slave[./]", "axil"),
    (r"u_command_sequencer[./]", "sequencer"),
    (r"u_slot_counter[./]", "counter"),
    (r"u_ingress_fifo[./]", "ingress"),
    (r"u_egress_(fifo|collector)[./]", "egress"),
    (r"(clkbuf|clock_|cfg_clock_)", "clock"),
]
physical = ("FILLER", "TAPCELL", "DECAP")

picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("floorplan")
layers = {kind: picture.layer(number, 0) for number, (kind, colour, row, label) in enumerate(kinds)}
die = die_area(top_text, top_path)
canvas.shapes(layers["die"]).insert(die)

# Memories in the cluster's own frame
memories = []
for name, master, x, y, orientation in placements(cluster_text, cluster_path):
    if master in memory_kinds:
        width, height = size_of(master, orientation)
        memories.append((memory_kinds[master], db.Box(x, y, x + width, y + height)))
if not memories:
    fail(f"{cluster_path} places no memory")

# Clusters and the top's cells
clusters = 0
cells = {}
for name, master, x, y, orientation in placements(top_text, top_path):
    if master == cluster_master:
        frame = placement(cluster_box.width(), cluster_box.height(), x, y, orientation) * db.Trans(-cluster_box.p1)
        canvas.shapes(layers["cluster"]).insert(frame * cluster_box)
        for kind, box in memories:
            canvas.shapes(layers[kind]).insert(frame * box)
        clusters += 1
    elif not master.startswith(physical):
        width, height = size_of(master, orientation)
        kind = next((kind for pattern, kind in unit_kinds if re.match(pattern, name)), "other")
        cells[name] = [kind, db.Box(x, y, x + width, y + height)]
if clusters == 0:
    fail(f"{top_path} places no {cluster_master}")

# Cells that synthesis or buffering left without a unit name take the unit
# of most of their neighbours on signal nets. Clock nets and wide nets such
# as resets and scan enables would pull every cell together, so they do
# not count.
neighbours = {name: [] for name, (kind, box) in cells.items() if kind == "other"}
for record in re.split(r"\n\s*- ", section(top_text, "NETS", top_path))[1:]:
    head = re.split(r" \+ | ;", record, maxsplit=1)[0]
    if record[len(head):].startswith(" + USE CLOCK"):
        continue
    members = [name for name in re.findall(r"\( (\S+) \S+ \)", head) if name in cells]
    if len(members) > 16:
        continue
    for name in members:
        if name in neighbours:
            neighbours[name].extend(member for member in members if member != name)

changed = True
while changed:
    votes = {}
    for name, others in neighbours.items():
        if cells[name][0] == "other":
            tally = {}
            for other in others:
                kind = cells[other][0]
                if kind not in ("other", "clock"):
                    tally[kind] = tally.get(kind, 0) + 1
            if tally:
                votes[name] = max(sorted(tally), key=tally.get)
    for name, kind in votes.items():
        cells[name][0] = kind
    changed = bool(votes)

counts = {}
for kind, box in cells.values():
    canvas.shapes(layers[kind]).insert(box)
    counts[kind] = counts.get(kind, 0) + 1
inferred = len(neighbours) - counts.get("other", 0)
print(f"picture_floorplan: {clusters} clusters, {clusters * len(memories)} memories, "
      f"{len(cells)} cells, {inferred} of them put in a unit by their neighbours")
print("picture_floorplan: cells " + ", ".join(f"{kind} {counts[kind]}" for kind, colour, row, label in kinds if kind in counts))

# Legend under the die, memories on the first row and spine units on the second
swatch = die.height() // 14
step = die.width() // 8
columns = [0, 0]
for kind, colour, row, label in kinds:
    if label:
        left = die.left + columns[row] * step
        top = die.bottom - (2 * row + 1) * swatch
        canvas.shapes(layers[kind]).insert(db.Box(left, top - swatch, left + swatch, top))
        canvas.shapes(layers["legend"]).insert(db.Text(label, db.Trans(left + 2 * swatch, top - swatch)))
        columns[row] += 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.show_layout(picture, True)
view.max_hier()
colours = {number: colour for number, (kind, colour, row, label) in enumerate(kinds)}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    kind = kinds[properties.source_layer][0]
    properties.fill_color = colours[properties.source_layer]
    properties.frame_color = colours[properties.source_layer]
    properties.dither_pattern = 1 if kind in ("die", "cluster") else 0
    properties.width = 2 if kind == "cluster" else 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], int(os.environ.get("PICTURE_WIDTH", "1400")),
                int(os.environ.get("PICTURE_HEIGHT", "300")))
