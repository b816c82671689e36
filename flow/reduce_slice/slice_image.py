import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MACROS = ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram_32x46")
PARTITION = "reduce_partition"

# DEF orientations as klayout transformations
ORIENTATIONS = {
    "N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FW": db.DTrans.M45, "FS": db.DTrans.M0, "FE": db.DTrans.M135,
}

PLACEMENT = re.compile(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def fail(message):
    sys.exit(f"slice_image: {message}")


def read_def(path, masters):
    units = None
    die = None
    placements = []
    statement = ""
    in_components = False
    complete = False
    with open(path) as text:
        for line in text:
            if not in_components:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [int(number) for number in re.findall(r"-?\d+", line)]
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif line.startswith("COMPONENTS"):
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                complete = True
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            fields = statement.split()
            if fields[2] in masters:
                placement = PLACEMENT.search(statement)
                if not placement:
                    fail(f"{path}: {fields[1]} ({fields[2]}) is not placed")
                x, y, orientation = placement.groups()
                placements.append((fields[1], fields[2], int(x) / units, int(y) / units, orientation))
            statement = ""
    if units is None or die is None or not complete:
        fail(f"{path}: no UNITS, DIEAREA or complete COMPONENTS")
    return db.DBox(*(value / units for value in die)), placements


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as text:
            macros = re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text.read(), re.M | re.S)
            for name, width, height in macros:
                sizes[name] = (float(width), float(height))
    return sizes


# places a cell whose extent is outline so that the placed extent starts at (x, y), as DEF does
def place(outline, x, y, orientation):
    if orientation not in ORIENTATIONS:
        fail(f"unknown orientation {orientation}")
    turn = db.DTrans(ORIENTATIONS[orientation])
    turned = turn * outline
    return db.DTrans(x - turned.left, y - turned.bottom) * turn


def nanometres(box):
    return tuple(round(value * 1000) for value in (box.left, box.bottom, box.right, box.top))


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--partition-def", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()

missing = [path for path in [arguments.gds, arguments.top_def, arguments.partition_def] + arguments.lef
           if not os.path.isfile(path)]
if missing:
    fail("missing input " + " ".join(missing))

sizes = read_sizes(arguments.lef)
for master in MACROS:
    if master not in sizes:
        fail(f"no SIZE of {master} in " + " ".join(arguments.lef))

# macro and partition boxes from the DEFs
die, top_placements = read_def(arguments.top_def, set(MACROS) | {PARTITION})
partition_die, partition_placements = read_def(arguments.partition_def, set(MACROS))

top_macros = []
partitions = []
for name, master, x, y, orientation in top_placements:
    if master == PARTITION:
        partitions.append((name, place(partition_die, x, y, orientation)))
    else:
        outline = db.DBox(0, 0, *sizes[master])
        top_macros.append((master, place(outline, x, y, orientation) * outline))

partition_macros = []
for partition, transformation in partitions:
    for name, master, x, y, orientation in partition_placements:
        outline = db.DBox(0, 0, *sizes[master])
        partition_macros.append((master, transformation * place(outline, x, y, orientation) * outline, partition))

print(f"slice_image: {len(top_macros)} top macros, {len(partitions)} partitions, "
      f"{len(partition_placements)} macros in each partition")
if not top_macros or not partitions or not partition_placements:
    fail(f"no macros or partitions found in {arguments.top_def} and {arguments.partition_def}")

# the boxes must lie where the layout has them
partition_boxes = dict((name, transformation * partition_die) for name, transformation in partitions)
for name, box in top_macros + list(partition_boxes.items()):
    if not box.inside(die):
        fail(f"{name} at {box} lies outside the die {die}")
for master, box, partition in partition_macros:
    if not box.inside(partition_boxes[partition]):
        fail(f"{master} of {partition} at {box} lies outside the partition at {partition_boxes[partition]}")

view = lay.LayoutView()
view.load_layout(arguments.gds, False)
layout = view.cellview(0).layout()
top = layout.top_cell()

# the memories' cells are empty in the GDS, so their instances are compared with the DEF boxes
stream_boxes = []
for instance in top.each_inst():
    name = instance.cell.name
    if name in sizes:
        stream_boxes.append((name, nanometres(instance.dcplx_trans * db.DBox(0, 0, *sizes[name]))))
    elif name == PARTITION:
        for child in instance.cell.each_inst():
            if child.cell.name in sizes:
                transformation = instance.dcplx_trans * child.dcplx_trans
                outline = db.DBox(0, 0, *sizes[child.cell.name])
                stream_boxes.append((child.cell.name, nanometres(transformation * outline)))
def_boxes = [(master, nanometres(box)) for master, box in top_macros]
def_boxes += [(master, nanometres(box)) for master, box, partition in partition_macros]
if sorted(stream_boxes) != sorted(def_boxes):
    only_def = sorted(set(def_boxes) - set(stream_boxes))[:3]
    only_stream = sorted(set(stream_boxes) - set(def_boxes))[:3]
    fail(f"macros of the DEFs and of {arguments.gds} differ: DEF only {only_def}, GDS only {only_stream}")

# overlay layers, below the die a legend
layers = dict((key, 1000 + index) for index, key in enumerate(
    ["top_macros", "partition_macros", "partitions", "labels", "top_cells", "partition_cells"]))
text_height = 4.0
generator = db.TextGenerator.default_generator()


def shapes(key):
    return top.shapes(layout.layer(layers[key], 0))


def label(text, x, y, anchor="centre", upright=False):
    region = generator.text(text, layout.dbu, text_height / generator.dheight())
    if upright:
        region.transform(db.Trans.R90)
    box = region.bbox()
    left = box.left if anchor == "left" else box.center().x
    shapes("labels").insert(region.moved(round(x / layout.dbu) - left, round(y / layout.dbu) - box.center().y))


def widest_gap(strip):
    gaps = []
    x = strip.left
    for left, right in sorted((box.left, box.right) for master, box in top_macros if box.overlaps(strip)):
        gaps.append((left - x, x, left))
        x = max(x, right)
    gaps.append((strip.right - x, x, strip.right))
    width, left, right = max(gaps)
    return (left + right) / 2


for master, box in top_macros:
    shapes("top_macros").insert(box)
for master, box, partition in partition_macros:
    shapes("partition_macros").insert(box)
for name, box in partition_boxes.items():
    shapes("partitions").insert(box)
    label(name, box.center().x, box.bottom + 0.2 * box.height())

row = sorted(partition_boxes.values(), key=lambda box: box.left)
for west, east in zip(row, row[1:]):
    label("channel", (west.right + east.left) / 2, (west.bottom + west.top) / 2, upright=True)

north = db.DBox(die.left, max(box.top for box in row), die.right, die.top)
south = db.DBox(die.left, die.bottom, die.right, min(box.bottom for box in row))
label("north strip", widest_gap(north), north.center().y)
label("south strip", widest_gap(south), south.center().y)

legend = [("top_macros", "top macros"), ("partition_macros", "partition macros"),
          ("top_cells", "top standard cells"), ("partition_cells", "partition standard cells")]
legend_y = die.bottom - 12
for index, (key, text) in enumerate(legend):
    left = die.left + index * die.width() / len(legend)
    shapes(key).insert(db.DBox(left, legend_y - 4, left + 8, legend_y + 4))
    label(text, left + 10, legend_y, anchor="left")

# layers, topmost last
view.clear_layers()
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                   ("inst-visible", "false"), ("ghost-cells-visible", "false"),
                   ("text-visible", "false")]:
    view.set_config(key, value)
view.max_hier()


def show(source, colour, frame=None, levels=None, pattern=0, width=1):
    properties = lay.LayerProperties()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = pattern
    properties.width = width
    if levels:
        properties.set_lower_hier_level(levels[0], False)
        properties.set_upper_hier_level(levels[1], False)
    view.insert_layer(view.end_layers(), properties)


# standard cells by their boundary layer 100/0, the top's one level down and the partitions' two
top_cells = 0xc8c8c8
partition_cells = 0xb9d7b0
show("100/0", partition_cells, levels=(2, 3))
show("100/0", top_cells, levels=(1, 2))
show(f"{layers['partition_cells']}/0", partition_cells)
show(f"{layers['top_cells']}/0", top_cells)
show(f"{layers['partition_macros']}/0", 0x1f5fbf, frame=0x0b2850)
show(f"{layers['top_macros']}/0", 0xe07b00, frame=0x6b3a00)
show(f"{layers['partitions']}/0", 0x202020, pattern=1, width=2)
show(f"{layers['labels']}/0", 0x000000)

target = db.DBox(die.left - 2, legend_y - 8, die.right + 2, die.top + 2)
height = round(arguments.width * target.height() / target.width())
view.save_image_with_options(arguments.output, arguments.width, height, 0, 2, 0, target, False)
print(f"slice_image: wrote {arguments.output}, {arguments.width} by {height} pixels")
