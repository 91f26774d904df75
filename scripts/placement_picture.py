"""Layout picture from the dump of scripts/placement_dump.tcl.

usage: placement_picture.py DUMP.tsv OUT.png
"""
import csv
import re
import struct
import sys

import numpy

import png_file

DIE_PIXELS = 640
MARGIN = 18
TICK = 11
STRIP = 5
LEGEND_WIDTH = 300
FONT_SCALE = 2
LINE = 19

# the window over which cell area is summed, in um
WINDOW = 2.5
HATCH = 4
SWATCH = 12
# cell density that is drawn at the full module colour, and the tint of the sparsest cells
FULL_DENSITY = 0.8
FAINT = 0.15
LEVELS = 8

# engines take one colour each, and their add-step lanes are hatched
ENGINES = ["#800000", "#e6194b", "#f58231", "#c71585", "#ff9e9a"]
ENGINE_MODULES = {"engine rows, message and control": False, "engine add-step lanes": True}
ENGINE_NAME = re.compile(r"g_engine\\?\[(\d+)\\?\]")

MODULES = [
    ("JOB_DISPATCH", "#911eb4", ["u_job_dispatch"]),
    ("TREE_STAGE", "#3cb44b", ["u_tree_stage"]),
    ("DIGEST_TX", "#42d4f4", ["u_digest_tx"]),
    ("LEAF_PACK", "#808000", ["u_leaf_pack"]),
    ("TILE_BUFFER", "#4363d8", ["u_tile_buffer"]),
    ("LDE_RX", "#bfef45", ["u_lde_rx"]),
    ("RING_NODE", "#9a6324", ["u_ring_node"]),
    ("CTRL_REGS", "#f032e6", ["u_ctrl_regs"]),
    ("CDC AND RESETS", "#000075",
     ["u_snapshot_cdc", "u_start_cdc", "u_core_reset_sync", "u_ring_reset_sync", "u_ring_clock_mux"]),
    ("CLOCK AND HOLD BUFFERS", "#469990", ["clock and hold buffers"]),
    ("OTHER TOP-LEVEL CELLS", "#dcbeff", ["other top-level cells"]),
]

PINS = [
    ("INPUT", "#0030ff", "input"),
    ("OUTPUT", "#e00000", "output"),
    ("CLOCK", "#c000c0", "clock"),
    ("SCAN AND TEST", "#008a00", "scan"),
]

WHITE = (255, 255, 255)
OUTLINE = (60, 60, 60)
MACRO = (176, 176, 176)
MACRO_EDGE = (64, 64, 64)
PIN_EDGE = (0, 0, 0)
TEXT = (0, 0, 0)

# 5 x 7 capitals, digits and the few signs the legend uses
GLYPHS = {
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.",
    "D": "####. #...# #...# #...# #...# #...# ####.",
    "E": "##### #.... #.... ####. #.... #.... #####",
    "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####",
    "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "J": "..### ...#. ...#. ...#. ...#. #..#. .##..",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#",
    "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#",
    "N": "#...# #...# ##..# #.#.# #..## #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "Q": ".###. #...# #...# #...# #.#.# #..#. .##.#",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.",
    "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..",
    "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    " ": "..... ..... ..... ..... ..... ..... .....",
    ",": "..... ..... ..... ..... .##.. ..#.. .#...",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    "-": "..... ..... ..... .###. ..... ..... .....",
    "_": "..... ..... ..... ..... ..... ..... #####",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##",
}
FONT = {
    char: numpy.array([[mark == "#" for mark in row] for row in rows.split()], dtype=bool)
    for char, rows in GLYPHS.items()
}


def colour(text):
    return tuple(int(text[i:i + 2], 16) for i in (1, 3, 5))


def stripe_colour(rgb):
    # light stripes on dark colours, dark stripes on light ones
    if 0.299 * rgb[0] + 0.587 * rgb[1] + 0.114 * rgb[2] < 110:
        return tuple(int(value + 0.6 * (255 - value)) for value in rgb)
    return tuple(int(0.45 * value) for value in rgb)


def tint(rgb, strength):
    return tuple(int(round((1 - strength) * 255 + strength * value)) for value in rgb)


def write_png(path, image):
    height, width, _ = image.shape
    packed = (image[:, :, 0].astype(numpy.uint32) << 16) | (image[:, :, 1].astype(numpy.uint32) << 8) | image[:, :, 2]
    colours, indices = numpy.unique(packed, return_inverse=True)
    indices = indices.reshape(height, width).astype(numpy.uint8)
    if len(colours) > 256:
        sys.exit(f"placement_picture: {len(colours)} colours, more than a palette holds")
    palette = b"".join(struct.pack(">I", int(value))[1:] for value in colours)
    raw = b"".join(b"\x00" + indices[row].tobytes() for row in range(height))
    png_file.write(path, width, height, 3, raw, palette)


def fill(image, left, top, right, bottom, rgb):
    height, width, _ = image.shape
    left, right = max(0, int(left)), min(width, int(right))
    top, bottom = max(0, int(top)), min(height, int(bottom))
    if left < right and top < bottom:
        image[top:bottom, left:right] = rgb


def frame(image, left, top, right, bottom, rgb):
    fill(image, left, top, right, top + 1, rgb)
    fill(image, left, bottom - 1, right, bottom, rgb)
    fill(image, left, top, left + 1, bottom, rgb)
    fill(image, right - 1, top, right, bottom, rgb)


def text(image, left, top, string, rgb=TEXT):
    for char in string.upper():
        mask = numpy.kron(FONT.get(char, FONT[" "]), numpy.ones((FONT_SCALE, FONT_SCALE), dtype=bool))
        height, width = mask.shape
        region = image[top:top + height, left:left + width]
        region[mask[:region.shape[0], :region.shape[1]]] = rgb
        left += width + FONT_SCALE
    return left


def text_width(string):
    return len(string) * 6 * FONT_SCALE


def box_sum(layers, radius):
    # sum over a (2 radius + 1) square window around each pixel, from an integral image
    count, height, width = layers.shape
    size = 2 * radius + 1
    padded = numpy.zeros((count, height + size, width + size))
    padded[:, radius + 1:radius + 1 + height, radius + 1:radius + 1 + width] = layers
    integral = padded.cumsum(axis=1).cumsum(axis=2)
    return (integral[:, size:, size:] - integral[:, :-size, size:] - integral[:, size:, :-size]
            + integral[:, :-size, :-size])


def macro_label(name):
    match = re.search(r"half_([ab])_bank(\d+)", name)
    if match:
        return match.group(1).upper() + match.group(2)
    parts = [part for part in name.split("/") if part != "u_ram"]
    return re.sub(r"^u_", "", parts[-1]).upper()


def read_dump(path):
    with open(path, newline="") as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    for row in rows:
        for key in ("x", "y", "width", "height"):
            row[key] = float(row[key])
    return rows


class Plot:
    """Die coordinates in um to pixels, north up."""

    def __init__(self, die):
        self.scale = DIE_PIXELS / die["width"]
        self.left = die["x"] - die["width"] / 2
        self.top = die["y"] + die["height"] / 2
        self.width = DIE_PIXELS
        self.height = int(round(die["height"] * self.scale))
        self.origin = MARGIN + TICK

    def x(self, x):
        return self.origin + (x - self.left) * self.scale

    def y(self, y):
        return self.origin + (self.top - y) * self.scale

    def box(self, row):
        return (self.x(row["x"] - row["width"] / 2), self.y(row["y"] + row["height"] / 2),
                self.x(row["x"] + row["width"] / 2), self.y(row["y"] - row["height"] / 2))


def cell_layers(cells):
    # one layer for each engine's rows and for its lanes, then one for each entry of MODULES
    engines = sorted({int(match.group(1)) for match in (ENGINE_NAME.match(cell["name"]) for cell in cells) if match})
    if len(engines) > len(ENGINES):
        sys.exit(f"placement_picture: {len(engines)} engines, colours for {len(ENGINES)}")
    colours = []
    hatched = []
    index = {}
    for number, engine in enumerate(engines):
        for module, lanes in ENGINE_MODULES.items():
            index[engine, module] = len(colours)
            colours.append(colour(ENGINES[number]))
            hatched.append(lanes)
    for _, rgb, members in MODULES:
        for module in members:
            index[module] = len(colours)
        colours.append(colour(rgb))
        hatched.append(False)

    unknown = sorted({cell["group"] for cell in cells} - set(index) - set(ENGINE_MODULES))
    if unknown:
        print(f"placement_picture: drawn as other top-level cells: {', '.join(unknown)}")
    other = index["other top-level cells"]
    layers = []
    for cell in cells:
        match = ENGINE_NAME.match(cell["name"])
        if cell["group"] in ENGINE_MODULES and match:
            layers.append(index[int(match.group(1)), cell["group"]])
        else:
            layers.append(index.get(cell["group"], other))
    return engines, numpy.array(layers), colours, hatched


def shade_cells(plot, cells, layers, colours, hatched):
    columns = numpy.array([(cell["x"] - plot.left) * plot.scale for cell in cells]).astype(int)
    lines = numpy.array([(plot.top - cell["y"]) * plot.scale for cell in cells]).astype(int)
    columns = columns.clip(0, plot.width - 1)
    lines = lines.clip(0, plot.height - 1)
    areas = numpy.array([cell["width"] * cell["height"] for cell in cells])
    count = len(colours)
    area = numpy.bincount((layers * plot.height + lines) * plot.width + columns, weights=areas,
                          minlength=count * plot.height * plot.width).reshape(count, plot.height, plot.width)

    # majority layer and density over the window
    radius = max(1, int(round(WINDOW * plot.scale / 2)))
    window = box_sum(area, radius)
    total = window.sum(axis=0)
    density = total / ((2 * radius + 1) / plot.scale) ** 2
    majority = window.argmax(axis=0)
    level = numpy.rint(numpy.clip(density / FULL_DENSITY, 0.0, 1.0) * (LEVELS - 1))
    strength = (FAINT + (1 - FAINT) * level / (LEVELS - 1))[:, :, None]
    shade = (1 - strength) * numpy.array(WHITE) + strength * numpy.array(colours, dtype=float)[majority]

    stripes = numpy.add.outer(numpy.arange(plot.height), numpy.arange(plot.width)) % HATCH == 0
    hatch = stripes & numpy.array(hatched)[majority]
    shade[hatch] = numpy.array([stripe_colour(rgb) for rgb in colours], dtype=float)[majority[hatch]]
    shade[total <= 0] = WHITE
    return shade.round().astype(numpy.uint8)


def draw_macros(image, plot, rows):
    macros = {row["name"]: row for row in rows if row["kind"] == "macro"}
    for row in macros.values():
        left, top, right, bottom = plot.box(row)
        fill(image, left, top, right, bottom, MACRO)
        frame(image, left, top, right, bottom, MACRO_EDGE)
        label = macro_label(row["name"])
        text(image, int((left + right - text_width(label)) / 2), int((top + bottom) / 2) - 7, label)

    # a strip along the side that holds the signal pins
    for row in rows:
        if row["kind"] != "macro_pins":
            continue
        macro = macros[row["name"]]
        left, top, right, bottom = plot.box(row)
        if row["width"] < row["height"]:
            if row["x"] < macro["x"]:
                fill(image, left, top, left + STRIP, bottom, PIN_EDGE)
            else:
                fill(image, right - STRIP, top, right, bottom, PIN_EDGE)
        elif row["y"] < macro["y"]:
            fill(image, left, bottom - STRIP, right, bottom, PIN_EDGE)
        else:
            fill(image, left, top, right, top + STRIP, PIN_EDGE)


def draw_pins(image, plot, die, rows):
    # ticks outside the die edge that each pin sits on
    pin_colour = {group: colour(rgb) for _, rgb, group in PINS}
    west = plot.origin
    east = plot.origin + plot.width
    north = plot.origin
    south = plot.origin + plot.height
    for row in rows:
        if row["kind"] != "pin":
            continue
        rgb = pin_colour.get(row["group"], TEXT)
        x, y = int(plot.x(row["x"])), int(plot.y(row["y"]))
        distances = {
            "west": row["x"] - plot.left,
            "east": plot.left + die["width"] - row["x"],
            "north": plot.top - row["y"],
            "south": row["y"] - (plot.top - die["height"]),
        }
        side = min(distances, key=distances.get)
        if side == "west":
            fill(image, west - TICK, y, west - 1, y + 1, rgb)
        elif side == "east":
            fill(image, east + 1, y, east + TICK, y + 1, rgb)
        elif side == "north":
            fill(image, x, north - TICK, x + 1, north - 1, rgb)
        else:
            fill(image, x, south + 1, x + 1, south + TICK, rgb)


def draw_legend(image, left, plot, die, engines):
    top = MARGIN
    text(image, left, top, f"VCB {die['width']:.2f} X {die['height']:.2f} UM")
    top += LINE + 6

    def entry(label, rgb=None):
        nonlocal top
        if rgb is not None:
            fill(image, left, top, left + SWATCH, top + SWATCH, rgb)
        text(image, left + SWATCH + 6, top - 1, label)
        top += LINE
        return top - LINE

    # cells
    text(image, left, top, "CELLS BY MODULE")
    top += LINE
    for number, engine in enumerate(engines):
        entry(f"ENGINE {engine}", colour(ENGINES[number]))
    swatch = entry("ADD-STEP LANES", colour(ENGINES[0]))
    for row in range(SWATCH):
        for column in range(SWATCH):
            if (row + column) % HATCH == 0:
                image[swatch + row, left + column] = stripe_colour(colour(ENGINES[0]))
    for label, rgb, _ in MODULES:
        entry(label, colour(rgb))
    top += 4
    sample = colour(next(rgb for label, rgb, _ in MODULES if label == "TREE_STAGE"))
    ramp = text(image, left, top, "DENSITY 0") + 4
    for step in range(LEVELS):
        strength = FAINT + (1 - FAINT) * step / (LEVELS - 1)
        fill(image, ramp + step * SWATCH, top, ramp + (step + 1) * SWATCH, top + SWATCH,
             tint(sample, strength))
    text(image, ramp + LEVELS * SWATCH + 6, top - 1, f"{FULL_DENSITY:.0%}")
    top += LINE + 10

    # macros
    text(image, left, top, "MACROS")
    top += LINE
    swatch = entry("SRAM", MACRO)
    frame(image, left, swatch, left + SWATCH, swatch + SWATCH, MACRO_EDGE)
    swatch = entry("SRAM PIN EDGE", MACRO)
    frame(image, left, swatch, left + SWATCH, swatch + SWATCH, MACRO_EDGE)
    fill(image, left, swatch, left + STRIP, swatch + SWATCH, PIN_EDGE)
    top += 10

    # pins
    text(image, left, top, "BLOCK PINS")
    top += LINE
    for label, rgb, _ in PINS:
        swatch = entry(label)
        fill(image, left, swatch + SWATCH // 2 - 1, left + SWATCH, swatch + SWATCH // 2 + 1, colour(rgb))
    top += 10

    bar = int(round(20 * plot.scale))
    fill(image, left, top + 4, left + bar, top + 7, TEXT)
    fill(image, left, top, left + 2, top + 11, TEXT)
    fill(image, left + bar - 2, top, left + bar, top + 11, TEXT)
    text(image, left + bar + 8, top - 1, "20 UM, NORTH UP")
    return top + LINE


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    rows = read_dump(sys.argv[1])
    die = next((row for row in rows if row["kind"] == "die"), None)
    cells = [row for row in rows if row["kind"] == "cell"]
    if die is None or not cells:
        sys.exit(f"placement_picture: {sys.argv[1]} holds no die or no placed cell")

    plot = Plot(die)
    width = plot.origin + plot.width + TICK + MARGIN + LEGEND_WIDTH
    # room for the legend, cut back once it is drawn
    image = numpy.full((2 * (plot.origin + plot.height), width, 3), 255, dtype=numpy.uint8)

    engines, layers, colours, hatched = cell_layers(cells)
    image[plot.origin:plot.origin + plot.height, plot.origin:plot.origin + plot.width] = \
        shade_cells(plot, cells, layers, colours, hatched)
    core = next((row for row in rows if row["kind"] == "core"), die)
    frame(image, *plot.box(core), OUTLINE)
    frame(image, plot.origin - 1, plot.origin - 1, plot.origin + plot.width + 1, plot.origin + plot.height + 1, TEXT)
    draw_macros(image, plot, rows)
    draw_pins(image, plot, die, rows)
    bottom = draw_legend(image, plot.origin + plot.width + TICK + MARGIN, plot, die, engines)

    height = max(plot.origin + plot.height + TICK + MARGIN, bottom + MARGIN)
    image = numpy.ascontiguousarray(image[:height])
    write_png(sys.argv[2], image)
    print(f"placement_picture: {len(cells)} cells, {width} x {height} px written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
