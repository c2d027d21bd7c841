import os
import sys

import klayout.db as db
import klayout.lay as lay

# legend order, label and colour of each unit
# The two bank colours are labelled with the banks that the map holds.
UNITS = [
    ("sram", "SRAMs", "#d9d9d9"),
    ("bank_even", "cc_bank", "#2ca02c"),
    ("bank_odd", "cc_bank", "#98df8a"),
    ("intake", "cc_intake", "#d62728"),
    ("forward", "cc_forward", "#9467bd"),
    ("delay", "cc_delay", "#17becf"),
    ("target", "cc_target", "#1f77b4"),
    ("update", "cc_update (fabric, host)", "#0b2f6b"),
    ("datapath", "cc_datapath loop registers", "#7fa6e0"),
    ("pacing", "cc_pacing", "#aec7e8"),
    ("out_fifo", "cc_out_fifo", "#ff7f0e"),
    ("axi_slave", "cc_axi_slave", "#e377c2"),
    ("regs", "cc_regs", "#8c564b"),
    ("sweep", "cc_sweep", "#bcbd22"),
    ("clock_tree", "clock tree", "#000000"),
    ("scan", "scan lockup latch, scan_out buffers", "#ffd700"),
    ("hold_buffer", "hold buffers", "#7f7f7f"),
    ("repair_buffer", "repair and port buffers", "#b8b8b8"),
    ("other", "reset register, unassigned", "#ff00ff"),
]
PIN_COLOURS = {"ack": "#d62728", "rate": "#ff7f0e", "axi": "#e377c2", "scan": "#ffd700"}


def unit_of(label):
    if label.startswith("bank_"):
        return "bank_even" if int(label[5:]) % 2 == 0 else "bank_odd"
    if label.startswith("sram_"):
        return "sram"
    if label in ("top", "unassigned"):
        return "other"
    return label


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    map_file, picture = sys.argv[1], sys.argv[2]
    width = int(os.environ.get("PICTURE_WIDTH", "1600"))

    die = core = None
    cells = {unit: [] for unit, _, _ in UNITS}
    banks = {}
    pins = []
    for line in open(map_file):
        fields = line.split()
        if fields[0] in ("die", "core"):
            box = [float(value) for value in fields[1:5]]
            die, core = (box, core) if fields[0] == "die" else (die, box)
        elif fields[0] == "pin":
            pins.append((fields[1], [float(value) for value in fields[2:6]]))
        elif fields[0] == "cell":
            cells[unit_of(fields[1])].append([float(value) for value in fields[2:6]])
            if fields[1].startswith(("bank_", "sram_")):
                banks.setdefault(fields[1], []).append([float(value) for value in fields[2:6]])
        else:
            sys.exit(f"{map_file}: unparsed line '{line.strip()}'")
    if die is None or not any(cells.values()):
        sys.exit(f"{map_file}: no die or no cells")

    labels = {unit: label for unit, label, _ in UNITS}
    numbers = sorted(int(name[5:]) for name in banks if name.startswith("bank_"))
    for unit, parity in (("bank_even", 0), ("bank_odd", 1)):
        held = [str(number) for number in numbers if number % 2 == parity]
        labels[unit] = f"cc_bank {', '.join(held)}" if held else "cc_bank, none"

    # where each unit lies
    print(f"{'unit':28} {'cells':>6} {'um2':>8} {'centre x':>9} {'centre y':>9} {'x p10-p90':>15} {'y p10-p90':>15}")
    groups = [(labels[unit], cells[unit]) for unit, _, _ in UNITS] + sorted(banks.items())
    for label, boxes in groups:
        if not boxes:
            continue
        areas = [(x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes]
        xs = [(x0 + x1) / 2 for x0, _, x1, _ in boxes]
        ys = [(y0 + y1) / 2 for _, y0, _, y1 in boxes]
        total = sum(areas)
        centre_x = sum(x * a for x, a in zip(xs, areas)) / total
        centre_y = sum(y * a for y, a in zip(ys, areas)) / total
        print(f"{label[:28]:28} {len(boxes):6} {total:8.0f} {centre_x:9.1f} {centre_y:9.1f} "
              f"{percentile(xs, 0.1):7.1f}-{percentile(xs, 0.9):<7.1f} {percentile(ys, 0.1):7.1f}-{percentile(ys, 0.9):<7.1f}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "3.2")
    layout = view.cellview(view.create_layout(True)).layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")

    def layer(number, fill, frame=None, dither=0, text=False):
        index = layout.layer(number, 0)
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int((frame or fill)[1:], 16)
        node.dither_pattern = dither
        if text:
            node.transparent = True
        view.insert_layer(view.end_layers(), node)
        return top.shapes(index)

    def box(values):
        return db.DBox(*values)

    outline = layer(1, "#ffffff", "#000000", dither=1)
    outline.insert(box(die))
    outline.insert(box(core))

    # legend beside the die
    legend_x = die[2] + 8
    step = (die[3] - die[1]) / len(UNITS)
    texts = layer(2, "#000000", "#000000", text=True)
    for number, (unit, _, colour) in enumerate(UNITS):
        shapes = layer(10 + number, colour, "#404040" if unit in ("sram", "scan") else colour)
        for values in cells[unit]:
            if unit == "scan":
                x, y = (values[0] + values[2]) / 2, (values[1] + values[3]) / 2
                values = [x - 1.2, y - 1.2, x + 1.2, y + 1.2]
            shapes.insert(box(values))
        y = die[3] - (number + 1) * step
        shapes.insert(db.DBox(legend_x, y + 0.15 * step, legend_x + 6, y + 0.85 * step))
        texts.insert(db.DText(f"{labels[unit]} ({len(cells[unit])})", db.DTrans(db.DVector(legend_x + 8, y + 0.5 * step))))

    # pins, drawn longer than they are so that the edges show their groups
    for number, (group, colour) in enumerate(PIN_COLOURS.items()):
        shapes = layer(40 + number, colour)
        for name, values in pins:
            if name != group:
                continue
            x = (values[0] + values[2]) / 2
            y0, y1 = (die[1], die[1] + 1.5) if values[1] < (die[1] + die[3]) / 2 else (die[3] - 1.5, die[3])
            shapes.insert(db.DBox(x - 0.15, y0, x + 0.15, y1))
    shapes = layer(50, "#000000")
    for name, values in pins:
        if name not in PIN_COLOURS:
            x = (values[0] + values[2]) / 2
            shapes.insert(db.DBox(x - 0.15, die[3] - 3, x + 0.15, die[3]))

    view.select_cell(top.cell_index(), 0)
    view.max_hier()
    frame = db.DBox(die[0] - 2, die[1] - 2, legend_x + 88, die[3] + 2)
    view.zoom_box(frame)
    height = int(width * frame.height() / frame.width())
    view.save_image(picture, width, height)
    print(f"written {picture}, {width} x {height}")


if __name__ == "__main__":
    main()
