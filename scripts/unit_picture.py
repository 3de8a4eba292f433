import csv
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

import numpy as np

cells_file, congestion_file, units_image, congestion_image, title = sys.argv[1:6]

WIDTH, HEIGHT = 800, 600
DIE_WIDTH = 620
LEGEND_X = 645
FONT = "DejaVu-Sans"

# instance and port names of each unit
UNITS = [
    ("transfer controller 0", "#1f77b4", r"(g_tc\[0\]\.|rst_tc\[0\]|port:m0_axi_)"),
    ("transfer controller 1", "#17becf", r"(g_tc\[1\]\.|rst_tc\[1\]|port:m1_axi_)"),
    ("transfer controller 2", "#2ca02c", r"(g_tc\[2\]\.|rst_tc\[2\]|port:m2_axi_)"),
    ("transfer controller 3", "#bcbd22", r"(g_tc\[3\]\.|rst_tc\[3\]|port:m3_axi_)"),
    ("processor and RAM", "#d62728", r"(processor|ram)\."),
    ("channels and queues", "#9467bd", r"(events|g_queue\[\d\]|arbiter)\.|port:evt"),
    ("completion", "#ff7f0e", r"completion\.|port:irq_"),
    ("registers and ring", "#8c564b", r"(registers|node|bridge|core_reset_sync|ring_reset_sync)\.|(core|ring)_rst_|port:ring_"),
]
CLOCK_TREE = ("clock tree", "#4d4d4d", r"(clkbuf|clkload|delaybuf|macro_clock_buffer)")
BUFFERS = ("hold and repair buffers", "#bdbdbd", None)
UNKNOWN = ("no unit found", "#f7b6d2", None)
# spare cells are drawn as a ring at each group's centre, over the unit colours
SPARES = ("spare cells, rings", "#000000", r"spare_")
CLASSES = UNITS + [CLOCK_TREE, BUFFERS, UNKNOWN, SPARES]
CLOCK, BUFFER, NONE, SPARE = len(UNITS), len(UNITS) + 1, len(UNITS) + 2, len(UNITS) + 3

# Clock, scan and high-fanout nets join cells of every unit, so they carry no unit.
SKIPPED_PINS = {"CLK", "GCLK", "SE", "SI"}
MAX_NET_PINS = 40


def colour(text):
    return [int(text[i:i + 2], 16) for i in (1, 3, 5)]


def unit_of(name):
    for index, (_, _, pattern) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


# cells and nets
names, masters, kinds, boxes, pins = [], [], [], [], []
with open(cells_file) as file:
    for line in file:
        fields = line.split()
        if fields[0] == "dbu":
            dbu = float(fields[1])
        elif fields[0] == "die":
            die = [int(value) for value in fields[1:5]]
        elif fields[0] == "port":
            names.append(f"port:{fields[1]}")
            masters.append("")
            kinds.append("PORT")
            boxes.append([0, 0, 0, 0])
            pins.append([["", fields[2]]])
        else:
            names.append(fields[0].replace("\\", ""))
            masters.append(fields[1])
            kinds.append(fields[2])
            boxes.append([int(value) for value in fields[3:7]])
            pins.append([pin.rsplit(":", 1) for pin in fields[7:]])
if not names:
    sys.exit(f"unit_picture: FAIL no cells in {cells_file}")
boxes = np.array(boxes, dtype=float) / dbu
die = np.array(die) / dbu
count = len(names)

# units from names: flip-flops, clock gates and macros keep their RTL path
labels = np.full(count, -1)
fixed = np.zeros(count, dtype=bool)
drawn = np.ones(count, dtype=bool)
for index, name in enumerate(names):
    unit = unit_of(name)
    if unit is not None:
        labels[index] = unit
        fixed[index] = True
    if kinds[index] in ("CORE_WELLTAP", "ENDCAP", "PORT") or name.startswith(("TAP_", "PHY_")):
        drawn[index] = False

# the logic that synthesis left without a path takes the unit of most of its neighbours
net_cells = defaultdict(list)
for index, cell_pins in enumerate(pins):
    if not (drawn[index] or fixed[index]) or re.match(CLOCK_TREE[2], names[index]):
        continue
    for pin, net in cell_pins:
        if pin not in SKIPPED_PINS:
            net_cells[net].append(index)


def propagate(limit):
    neighbours = defaultdict(list)
    for members in net_cells.values():
        if len(members) > limit:
            continue
        for index in members:
            if not fixed[index]:
                neighbours[index].extend(member for member in members if member != index)
    waiting = [index for index in neighbours if labels[index] < 0]
    while waiting:
        found = {}
        for index in waiting:
            votes = Counter(labels[member] for member in neighbours[index] if labels[member] >= 0)
            if votes:
                found[index] = votes.most_common(1)[0][0]
        if not found:
            break
        for index, unit in found.items():
            labels[index] = unit
        waiting = [index for index in waiting if index not in found]


# nets of a few pins first, then the constant and buffered nets that reach many units
propagate(MAX_NET_PINS)
propagate(count)

classes = labels.copy()
for index, name in enumerate(names):
    if not drawn[index]:
        continue
    if re.match(SPARES[2], name):
        classes[index] = SPARE
    elif re.match(CLOCK_TREE[2], name):
        classes[index] = CLOCK
    elif not fixed[index] and not re.fullmatch(r"_\d+_", name) and kinds[index] == "CORE":
        classes[index] = BUFFER
    elif classes[index] < 0:
        classes[index] = NONE
macros = [index for index in range(count) if kinds[index] == "BLOCK"]
standard = [index for index in range(count) if drawn[index] and kinds[index] != "BLOCK"]
tally = Counter(classes[index] for index in standard)

# die to image
scale = DIE_WIDTH / (die[2] - die[0])
die_height = round((die[3] - die[1]) * scale)
origin_x, origin_y = 10, 10


def to_image(x, y):
    return origin_x + (x - die[0]) * scale, origin_y + die_height - (y - die[1]) * scale


def macro_label(name):
    bank = re.search(r"g_bank\[(\d)\]", name)
    if bank:
        return f"bank {bank.group(1)}"
    fifo = re.search(r"g_tc\[(\d)\]\.controller\.fifo\.g_half\[(\d)\]", name)
    if fifo:
        return f"FIFO {fifo.group(1)}.{fifo.group(2)}"
    return name


def outlines(commands, fill):
    die_x0, die_y0 = to_image(die[0], die[3])
    die_x1, die_y1 = to_image(die[2], die[1])
    commands.append(f"fill none stroke black stroke-width 1 rectangle {die_x0:.1f},{die_y0:.1f} {die_x1:.1f},{die_y1:.1f}")
    for index in macros:
        x0, y0 = to_image(boxes[index][0], boxes[index][3])
        x1, y1 = to_image(boxes[index][2], boxes[index][1])
        commands.append(f"fill {fill} stroke black stroke-width 1 rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}")
        label = macro_label(names[index])
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        # the FIFO macros are too narrow for a label across
        if x1 - x0 < 45:
            commands.append(f"push graphic-context fill black stroke none text-undercolor white font-size 10 "
                            f"translate {centre_x + 3.5:.1f},{centre_y:.1f} rotate -90 text -20,0 '{label}' pop graphic-context")
        else:
            commands.append(f"push graphic-context fill black stroke none text-undercolor white font-size 11 "
                            f"text {centre_x - 18:.1f},{centre_y + 4:.1f} '{label}' pop graphic-context")


def write_image(pixels, commands, image):
    raw = image + ".ppm"
    with open(raw, "wb") as file:
        file.write(f"P6 {WIDTH} {HEIGHT} 255\n".encode())
        file.write(pixels.astype(np.uint8).tobytes())
    drawing = [argument for command in commands for argument in ("-draw", command)]
    subprocess.run(["convert", raw, "-font", FONT] + drawing + ["+dither", "-define", "png:exclude-chunks=date,time", f"PNG8:{image}"], check=True)
    os.remove(raw)


# unit picture: each pixel takes the class with the most cell area in it
area = np.zeros((len(CLASSES), HEIGHT, WIDTH))
for index in standard:
    if classes[index] == SPARE:
        continue
    x0, y0, x1, y1 = boxes[index]
    left, top = to_image(x0, y1)
    right, bottom = to_image(x1, y0)
    columns = slice(int(left), max(int(np.ceil(right)), int(left) + 1))
    rows = slice(int(top), max(int(np.ceil(bottom)), int(top) + 1))
    area[classes[index], rows, columns] += (x1 - x0) * (y1 - y0)
pixels = np.full((HEIGHT, WIDTH, 3), 255)
covered = area.sum(axis=0) > 0
winner = area.argmax(axis=0)
palette = np.array([colour(entry[1]) for entry in CLASSES])
pixels[covered] = palette[winner[covered]]

commands = []
outlines(commands, "white")
groups = defaultdict(list)
for index in standard:
    if classes[index] == SPARE:
        groups[re.match(r"spare_(.+?)_(\d+)_", names[index]).groups()].append(index)
for members in groups.values():
    centre_x = np.mean([(boxes[index][0] + boxes[index][2]) / 2 for index in members])
    centre_y = np.mean([(boxes[index][1] + boxes[index][3]) / 2 for index in members])
    x, y = to_image(centre_x, centre_y)
    commands.append(f"fill none stroke white stroke-width 3 circle {x:.1f},{y:.1f} {x + 5:.1f},{y:.1f}")
    commands.append(f"fill none stroke black stroke-width 1.5 circle {x:.1f},{y:.1f} {x + 5:.1f},{y:.1f}")
commands.append(f"fill black stroke none font-size 13 text {LEGEND_X},24 'Cells by unit'")
row = 48
for index, (label, fill, _) in enumerate(CLASSES):
    if index in (NONE, SPARE) and not tally[index]:
        continue
    commands.append(f"fill {fill} stroke black rectangle {LEGEND_X},{row - 10} {LEGEND_X + 12},{row + 2}")
    commands.append(f"fill black stroke none font-size 11 text {LEGEND_X + 18},{row} '{label}'")
    commands.append(f"fill black stroke none font-size 11 text {LEGEND_X + 30},{row + 14} '{tally[index]:,} cells'")
    row += 34
commands.append(f"fill black stroke none font-size 11 text {LEGEND_X},{row + 6} 'macros outlined, white'")
commands.append(f"fill black stroke none font-size 12 text 10,{origin_y + die_height + 24} '{title}'")
commands.append(f"fill black stroke none font-size 11 text 10,{origin_y + die_height + 42} "
                f"'Each pixel shows the group with the most cell area in it. Unnamed logic takes the unit'")
commands.append(f"fill black stroke none font-size 11 text 10,{origin_y + die_height + 56} "
                f"'of most of its neighbours on the netlist. Taps and fillers are left out. Drawn by make pictures.'")
write_image(pixels, commands, units_image)
print(f"unit_picture: {units_image}: " + ", ".join(f"{CLASSES[index][0]} {tally[index]}" for index in range(len(CLASSES))))

# congestion picture: usage of each global-route cell, in percent of its capacity
tiles = []
with open(congestion_file) as file:
    for record in csv.reader(file):
        try:
            x0, y0, x1, y1, value = (float(field) for field in record[:5])
        except ValueError:
            continue
        tiles.append((x0, y0, x1, y1, value))
if not tiles:
    sys.exit(f"unit_picture: FAIL no congestion values in {congestion_file}")

STOPS = [(0, "#ffffff"), (40, "#fff3b0"), (70, "#fdae61"), (90, "#e34a33"), (100, "#b30000"), (120, "#49006a")]


def heat(value):
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return [a + (b - a) * share for a, b in zip(colour(low_colour), colour(high_colour))]
    return colour(STOPS[-1][1])


pixels = np.full((HEIGHT, WIDTH, 3), 255.0)
values = [tile[4] for tile in tiles]
for x0, y0, x1, y1, value in tiles:
    left, top = to_image(x0, y1)
    right, bottom = to_image(x1, y0)
    pixels[int(round(top)):int(round(bottom)), int(round(left)):int(round(right))] = heat(value)

commands = []
outlines(commands, "none")
gcell = tiles[0][2] - tiles[0][0]
commands.append(f"fill black stroke none font-size 13 text {LEGEND_X},24 'Routing congestion'")
commands.append(f"fill black stroke none font-size 11 text {LEGEND_X},40 'usage over capacity, the'")
commands.append(f"fill black stroke none font-size 11 text {LEGEND_X},54 'worse of H and V, in each'")
commands.append(f"fill black stroke none font-size 11 text {LEGEND_X},68 '{gcell:.2f} um gcell, all layers'")
bar_top, bar_bottom = 84, 384
for step in range(bar_bottom - bar_top):
    pixels[bar_top + step, LEGEND_X:LEGEND_X + 20] = heat(STOPS[-1][0] * (1 - step / (bar_bottom - bar_top)))
commands.append(f"fill none stroke black rectangle {LEGEND_X},{bar_top} {LEGEND_X + 20},{bar_bottom}")
for value, _ in STOPS:
    y = bar_bottom - (bar_bottom - bar_top) * value / STOPS[-1][0]
    commands.append(f"fill black stroke none font-size 11 text {LEGEND_X + 26},{y + 4:.0f} '{value}%'")
over = sum(1 for value in values if value > 100)
commands.append(f"fill black stroke none font-size 11 text {LEGEND_X},{bar_bottom + 30} 'gcells {len(values):,}'")
commands.append(f"fill black stroke none font-size 11 text {LEGEND_X},{bar_bottom + 46} 'highest {max(values):.0f}%'")
commands.append(f"fill black stroke none font-size 11 text {LEGEND_X},{bar_bottom + 62} 'over 100%: {over:,}'")
commands.append(f"fill black stroke none font-size 12 text 10,{origin_y + die_height + 24} '{title}'")
commands.append(f"fill black stroke none font-size 11 text 10,{origin_y + die_height + 42} "
                f"'Global route run again on the database with the route stage settings. Drawn by make pictures.'")
write_image(pixels, commands, congestion_image)
print(f"unit_picture: {congestion_image}: {len(values)} tiles, highest {max(values):.1f}%, {over} over 100%")
