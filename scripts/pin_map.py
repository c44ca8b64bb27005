"""Pin map of the block's abstract LEF: outline, supply straps and signal pins by port group.

Run as: $PYTHON_EXE scripts/pin_map.py LEF PNG
"""

import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Port groups in the order of the interface, with their colours
GROUPS = [
    ("video in", ("vin_",), 0x1F77B4),
    ("video out", ("vout_",), 0xD62728),
    ("status", ("stat_",), 0xFF7F0E),
    ("AXI write", ("axi_aw", "axi_w", "axi_b"), 0x2CA02C),
    ("AXI read", ("axi_ar", "axi_r"), 0x17BECF),
    ("clocks and resets", ("pix_clk", "mem_clk", "pix_rst_n", "mem_rst_n"), 0x000000),
    ("test", ("scan_", "test_mode"), 0x9467BD),
]
MARK_DEPTH = 40.0
MARK_WIDTH = 5.0
SIDES = {"west": "west edge", "east": "east edge", "north": "north edge", "south": "south edge"}


def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
    if not size:
        sys.exit(f"{path}: no SIZE")
    pins = {}
    name = None
    for line in text.splitlines():
        words = line.split()
        start = re.match(r"^  PIN (\S+)$", line)
        if start:
            name = start.group(1)
            pins[name] = {"use": "", "shapes": []}
        elif name is None or not words:
            continue
        elif line.startswith("  END "):
            name = None
        elif words[0] == "USE":
            pins[name]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            pins[name]["shapes"].append((layer, *map(float, words[1:5])))
    return float(size.group(1)), float(size.group(2)), pins


def group_of(name):
    for number, (_, prefixes, _) in enumerate(GROUPS):
        if name.startswith(prefixes):
            return number
    sys.exit(f"pin {name} is in no group")


def main():
    lef, png = sys.argv[1:3]
    width, height, pins = read_lef(lef)

    drawing = db.Layout()
    drawing.dbu = 0.01
    canvas = drawing.create_cell("pin_map")
    outline = drawing.layer(1, 0)
    supplies = {"POWER": drawing.layer(2, 0), "GROUND": drawing.layer(3, 0)}
    groups = [drawing.layer(10 + number, 0) for number in range(len(GROUPS))]
    labels = drawing.layer(4, 0)
    canvas.shapes(outline).insert(db.DBox(0, 0, width, height))

    # Each pin as a mark reaching into the block, so that the tiny pins show
    counts = {}
    clock_pins = {}
    for name, pin in pins.items():
        if pin["use"] in supplies:
            for _, x0, y0, x1, y1 in pin["shapes"]:
                canvas.shapes(supplies[pin["use"]]).insert(db.DBox(x0, y0, x1, y1))
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if x0 <= 0 or x1 >= width:
            inner = MARK_DEPTH if x0 <= 0 else width - MARK_DEPTH
            mark = db.DBox(min(x0, inner), y - MARK_WIDTH / 2, max(x1, inner), y + MARK_WIDTH / 2)
            side = "west" if x0 <= 0 else "east"
        else:
            inner = MARK_DEPTH if y0 <= 0 else height - MARK_DEPTH
            mark = db.DBox(x - MARK_WIDTH / 2, min(y0, inner), x + MARK_WIDTH / 2, max(y1, inner))
            side = "south" if y0 <= 0 else "north"
        number = group_of(name)
        canvas.shapes(groups[number]).insert(mark)
        counts.setdefault(number, {}).setdefault((side, layer), 0)
        counts[number][(side, layer)] += 1
        if number == 5:
            clock_pins.setdefault(side, []).append((x, y, name))

    # Clock and reset names beside their pins
    for side, entries in clock_pins.items():
        x, y = min(entry[0] for entry in entries), entries[0][1]
        names = ", ".join(sorted(entry[2] for entry in entries))
        y += -90 if side == "north" else 70
        canvas.shapes(labels).insert(db.DText(names, db.DTrans(db.DVector(x - 40, y))))

    # Legend below the outline
    rows = sorted(counts)
    for row, number in enumerate(rows):
        y = -90 - 50 * row
        canvas.shapes(groups[number]).insert(db.DBox(0, y - 12, 24, y + 12))
        where = ", ".join(f"{count} on the {side} edge ({layer})" for (side, layer), count in sorted(counts[number].items()))
        canvas.shapes(labels).insert(db.DText(f"{GROUPS[number][0]}: {where}", db.DTrans(db.DVector(50, y - 12))))
    canvas.shapes(labels).insert(db.DText(f"drawn by scripts/pin_map.py from {Path(lef).name}: outline {width:g} x {height:g} um, "
                                          "VDD (red) and VSS (blue) straps on TopMetal1",
                                          db.DTrans(db.DVector(0, height + 40))))
    bottom = -90 - 50 * len(rows)

    drawing_file = png + ".oas"
    drawing.write(drawing_file)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "28")
    view.set_config("text-font", "0")
    view.load_layout(drawing_file, True)
    view.max_hier()
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        number = properties.source_layer
        if number == 1:
            colour, pattern = 0x000000, 1
        elif number in (2, 3):
            colour, pattern = (0xF4B6B6 if number == 2 else 0xB6C8F4), 0
        elif number == 4:
            colour, pattern = 0x000000, 1
        else:
            colour, pattern = GROUPS[number - 10][2], 0
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = pattern
        view.set_layer_properties(layer, properties)
        layer.next()
    view.zoom_box(db.DBox(-80, bottom, width + 80, height + 100))
    view.save_image(png, 1500, round(1500 * (height + 100 - bottom) / (width + 160)))
    Path(drawing_file).unlink()


if __name__ == "__main__":
    main()
