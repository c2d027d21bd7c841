"""SRAM geometry of a DEF read with the LEFs of its cells: pin channels and their mouths, bank columns and their feet."""

import math
import os
import re
import sys
from pathlib import Path

# pin channels
# In front of every channel mouth, across the width of its soft blockage (the
# channel and 2.16 um each side) and 10 um deep, lies no SRAM and no core
# edge. 10 um is a bank strip's height, the band of cell rows kept between the
# row and the lower pair, so BANK6_BAND must be at least that.
CHANNEL = 2.16
MOUTH_SIDE = 2.16
MOUTH_DEPTH = 10.0

# bank columns
# A pin edge that faces no other pin edge across a channel opens into a
# column of rows, the free core up to the next SRAM or the core edge. Two
# pin edges facing each other share their column. Each bank's share is at
# least 16 um wide, and the first 2 um along the pins hold no cell. The foot
# is the strip of the band below the SRAMs under the column, as deep as a
# channel mouth.
COLUMN = 16.0
ACCESS = 2.0
FOOT_DEPTH = MOUTH_DEPTH

UPRIGHT = ("N", "FN")
MIRRORED = ("FN", "S")


def program():
    return Path(sys.argv[0]).name


def read_config(path, settings=None):
    settings = {} if settings is None else settings
    if not Path(path).is_file():
        raise SystemExit(f"{program()}: no settings file {path}")
    for line in Path(path).read_text().splitlines():
        included = re.match(r"^include\s+(\S+)\s*$", line)
        if included:
            read_config(included.group(1), settings)
            continue
        match = re.match(r"^(?:override\s+)?export\s+(\w+)\s*(\??)=\s*(.*)$", line)
        if not match:
            continue
        name, conditional, value = match.group(1), match.group(2), match.group(3).strip()
        if conditional:
            # ?= keeps an earlier value, then the environment's, as make does
            value = settings.get(name, os.environ.get(name, value))
        settings[name] = value
    return settings


def read_lef(lef_dir):
    sizes, outputs = {}, set()
    for lef in Path(lef_dir).glob("*.lef"):
        macro = pin = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs.add((macro, pin))
    return sizes, outputs


def read_pins(lef_dir, master):
    """Signal pin shapes of one macro as (pin, layer, x centre, y centre) in its own frame."""
    shapes = []
    for lef in sorted(Path(lef_dir).glob("*.lef")):
        inside = pin = layer = None
        power = False
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif not inside:
                continue
            elif words[:2] == ["END", master]:
                return shapes
            elif words[:1] == ["PIN"] and len(words) >= 2:
                pin, layer, power = words[1], None, False
            elif pin and words[:1] == ["USE"] and len(words) >= 2:
                power = words[1] in ("POWER", "GROUND")
            elif pin and words[:1] == ["LAYER"] and len(words) >= 2:
                layer = words[1]
            elif pin and words[:1] == ["RECT"] and not power:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                shapes.append((pin, layer, (x0 + x1) / 2, (y0 + y1) / 2))
            elif pin and words[:2] == ["END", pin]:
                pin = None
    raise SystemExit(f"{program()}: no LEF in {lef_dir} holds {master}")


def pin_side(lef_dir, master, width):
    """The edge that every signal pin of the macro lies on, west or east, in its own frame."""
    shapes = read_pins(lef_dir, master)
    if not shapes:
        raise SystemExit(f"{program()}: {master} has no signal pin in its LEF")
    sides = {"west" if x < width / 2 else "east" for _, _, x, _ in shapes}
    if len(sides) != 1:
        raise SystemExit(f"{program()}: {master} has pins on both its west and its east half")
    return sides.pop()


def section(text, name):
    """A DEF section as its match (group 1 the count, group 2 the body) and its
    statements, each the text from its '-' through its ';' and line break,
    which together make up the body."""
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"{program()}: the DEF has no {name} section")
    statements = re.findall(r"\s*-[^;]*;[ \t]*\n?", match.group(2))
    if "".join(statements) != match.group(2):
        raise SystemExit(f"{program()}: unparsed text in the DEF's {name} section")
    return match, statements


def sections(text, name):
    return [item.strip()[:-1].strip() for item in section(text, name)[1]]


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        self.text = text
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [value / self.dbu for value in box]
        self.components = {}
        self.unparsed_components = []
        for item in sections(text, "COMPONENTS"):
            words = item.split()
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
            place = (int(match.group(1)) / self.dbu, int(match.group(2)) / self.dbu, match.group(3)) if match else None
            if not match and re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER)\b", item):
                self.unparsed_components.append(item)
            self.components[unescape(words[1])] = (words[2], place)
        self.pins = {}
        for item in sections(text, "PINS"):
            if re.search(r"\+ USE (POWER|GROUND)", item):
                continue
            name = unescape(item.split()[1])
            layer = re.search(r"\+ LAYER (\S+)", item)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
            self.pins[name] = (layer.group(1) if layer else None,
                               (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None)
        self.nets = {}
        self.routed_layers = set()
        for item in sections(text, "NETS"):
            name = unescape(item.split()[1])
            self.nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item)]
            self.routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
        self.blockages = [
            [int(value) / self.dbu for value in found]
            for found in re.findall(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        ]
        self.hard_blockages, self.soft_blockages = [], []
        for options, *found in re.findall(r"- PLACEMENT([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            box = [int(value) / self.dbu for value in found]
            if "SOFT" in options:
                self.soft_blockages.append(box)
            elif "PARTIAL" not in options:
                self.hard_blockages.append(box)

    def rows(self, sites):
        """Rows as (name, x0, y0, x1, y1) in um; sites maps a site name to its width and height."""
        found = []
        for line in re.findall(r"^ROW\b.*$", self.text, re.M):
            match = re.match(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$", line.strip())
            if not match or match.group(2) not in sites:
                raise SystemExit(f"{program()}: unparsed DEF line: {line.strip()}")
            name, site, x, y, _, across, up, step_x, step_y = match.groups()
            width, height = sites[site]
            x0, y0 = int(x) / self.dbu, int(y) / self.dbu
            columns, lines = int(across), int(up)
            if lines != 1 or columns < 1:
                raise SystemExit(f"{program()}: unparsed DEF line: {line.strip()}")
            x1 = x0 + ((columns - 1) * int(step_x) / self.dbu if columns > 1 else 0.0) + width
            found.append((name, x0, y0, x1, y0 + height))
        if not found:
            raise SystemExit(f"{program()}: the DEF has no ROW")
        return found

    def tracks(self, layer, axis):
        """(origin, count, step) of each TRACKS statement of a layer and axis, in database units."""
        found = []
        for line in re.findall(r"^TRACKS\b.*$", self.text, re.M):
            match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (.+?) ;$", line.strip())
            if not match:
                raise SystemExit(f"{program()}: unparsed DEF line: {line.strip()}")
            if match.group(1) == axis and layer in match.group(5).split():
                found.append((int(match.group(2)), int(match.group(3)), int(match.group(4))))
        return found


def read_sites(lef_dir):
    sites = {}
    for lef in Path(lef_dir).glob("*.lef"):
        site = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["SITE"] and len(words) >= 2:
                site = words[1]
            elif site and words[:1] == ["SIZE"] and len(words) >= 4:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[:1] == ["MACRO"]:
                site = None
    return sites


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def cell_box(place, size):
    x, y, orient = place
    width, height = size if orient in ("N", "S", "FN", "FS") else (size[1], size[0])
    return [x, y, x + width, y + height]


def covers(outer, inner):
    return (outer[0] <= inner[0] + 0.01 and outer[2] >= inner[2] - 0.01
            and outer[1] <= inner[1] + 0.01 and outer[3] >= inner[3] - 0.01)


def bank_of(name):
    return ".".join(re.split(r"[./]", name)[:-2])


def bank_label(bank):
    number = re.search(r"\[(\d+)\]", bank)
    return number.group(1) if number else bank or "?"


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def srams(design, sizes):
    """Placed SRAMs as name: (master, box, orientation)."""
    found = {}
    for name, (master, place) in design.components.items():
        if not master.startswith("fakeram"):
            continue
        if master not in sizes:
            raise SystemExit(f"{program()}: {name}: no LEF size for {master}")
        if place is None:
            raise SystemExit(f"{program()}: {name} is not placed")
        found[name] = (master, cell_box(place, sizes[master]), place[2])
    return found


# pin channels and mouths

def channel_span(west, east):
    return [west[2], max(west[1], east[1]), east[0], min(west[3], east[3])]


def mouth_box(span, side):
    """The strip in front of a channel's open end: the channel and MOUTH_SIDE each side, MOUTH_DEPTH deep."""
    if side == "south":
        return [span[0] - MOUTH_SIDE, span[1] - MOUTH_DEPTH, span[2] + MOUTH_SIDE, span[1]]
    return [span[0] - MOUTH_SIDE, span[3], span[2] + MOUTH_SIDE, span[3] + MOUTH_DEPTH]


# pin edges and columns

def pin_edges(placed, sides):
    """Each SRAM's pin edge as (name, x, facing, y0, y1); sides maps a master to its pin side unmirrored."""
    edges = []
    for name, (master, box, orient) in placed.items():
        side = sides[master]
        if orient in MIRRORED:
            side = "east" if side == "west" else "west"
        edges.append((name, box[2] if side == "east" else box[0], side, box[1], box[3]))
    return edges


def openings(placed, sides, core):
    """The free core in front of each pin edge, up to the next SRAM or the core edge.

    One entry for each span, with the pin edges that open into it:
    {"x0", "x1", "y0", "y1", "edges": [(name, facing)], "ends": [west end, east end]},
    an end being "pins", "sram" or "core". A span between two pin edges that
    is narrower than two columns is a pin channel.
    """
    edges = pin_edges(placed, sides)
    at = {(name, facing): x for name, x, facing, _, _ in edges}
    found = {}
    for name, x, facing, y0, y1 in edges:
        ahead = [(other, box) for other, (_, box, _) in placed.items()
                 if other != name and box[1] < y1 and box[3] > y0
                 and (box[0] >= x - 0.01 if facing == "east" else box[2] <= x + 0.01)]
        if facing == "east":
            nearest = min(ahead, key=lambda item: item[1][0], default=None)
            far = nearest[1][0] if nearest else core[2]
            far_pins = nearest and abs(at.get((nearest[0], "west"), math.inf) - far) < 0.01
        else:
            nearest = max(ahead, key=lambda item: item[1][2], default=None)
            far = nearest[1][2] if nearest else core[0]
            far_pins = nearest and abs(at.get((nearest[0], "east"), math.inf) - far) < 0.01
        far_end = "pins" if far_pins else ("sram" if nearest else "core")
        key = frozenset((name, nearest[0])) if far_pins else (name,)
        entry = found.setdefault(key, {"x0": min(x, far), "x1": max(x, far), "y0": y0, "y1": y1, "edges": [],
                                       "ends": ["pins", far_end] if facing == "east" else [far_end, "pins"]})
        entry["edges"].append((name, facing))
        entry["y0"], entry["y1"] = min(entry["y0"], y0), max(entry["y1"], y1)
    return sorted(found.values(), key=lambda entry: (entry["x0"], entry["y0"]))


def is_channel(opening):
    return opening["ends"] == ["pins", "pins"] and opening["x1"] - opening["x0"] < 2 * COLUMN - 0.001


def columns(placed, sides, core):
    """Bank columns, from the SRAMs' bottom to the core top, with their banks and feet."""
    found = []
    for opening in openings(placed, sides, core):
        if is_channel(opening):
            continue
        banks = sorted({bank_of(name) for name, _ in opening["edges"]}, key=natural)
        bottom = opening["y0"]
        found.append({**opening, "banks": banks, "box": [opening["x0"], bottom, opening["x1"], core[3]],
                      "foot": [opening["x0"], bottom - FOOT_DEPTH, opening["x1"], bottom],
                      "share": (opening["x1"] - opening["x0"]) / len(opening["edges"])})
    return found


def band(placed, core):
    """The core below the lowest SRAM."""
    return [core[0], core[1], core[2], min(box[1] for _, box, _ in placed.values())]
