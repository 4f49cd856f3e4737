#!/usr/bin/env python3
"""Abstract view check

usage: check_abstract.py LEF DEF NOTES"""

import re
import sys


# Input that stops the check
class Unreadable(Exception):
    pass


def say(text):
    print(f"abstract: {text}", flush=True)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise Unreadable(f"{path} can't be read: {error.strerror}")


def microns(text, units, where):
    """Convert LEF microns to whole database units"""
    value = float(text) * units
    if abs(value - round(value)) > 1e-6:
        raise Unreadable(f"{where}: {text} is not on the {units} per micron grid")
    return int(round(value))


def read_lef(path):
    """Read the macro size and the pins with their shapes, in database units"""
    units = None
    macro = None
    pins = {}
    pin = None
    layer = None
    block = []  # open MACRO, PIN, PORT, OBS or UNITS
    for number, raw in enumerate(read_lines(path), 1):
        line = raw.strip()
        where = f"{path} line {number}"
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        head = words[0]
        context = block[-1] if block else None
        if context == "UNITS":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                units = int(words[2])
            elif line == "END UNITS":
                block.pop()
            else:
                raise Unreadable(f"{where}: can't parse '{line}'")
            continue
        if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and context is None:
            continue
        if line == "UNITS":
            block.append("UNITS")
        elif head == "MACRO" and context is None and len(words) == 2:
            if macro is not None:
                raise Unreadable(f"{where}: a second MACRO, {words[1]}")
            macro = {"name": words[1], "size": None}
            block.append("MACRO")
        elif line == "END LIBRARY" and context is None:
            pass
        elif context == "MACRO" and head in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
            if head == "FOREIGN" and words[2:] not in ([], ["0", "0"]):
                raise Unreadable(f"{where}: FOREIGN with an offset, '{line}', is not handled")
        elif context == "MACRO" and head == "ORIGIN":
            if words[1:] != ["0", "0"]:
                raise Unreadable(f"{where}: ORIGIN {' '.join(words[1:])} is not handled")
        elif context == "MACRO" and head == "SIZE" and len(words) == 4 and words[2] == "BY":
            if units is None:
                raise Unreadable(f"{where}: SIZE before UNITS")
            macro["size"] = (microns(words[1], units, where), microns(words[3], units, where))
        elif context == "MACRO" and head == "PIN" and len(words) == 2:
            pin = words[1]
            if pin in pins:
                raise Unreadable(f"{where}: pin {pin} twice")
            pins[pin] = {"direction": None, "use": None, "shapes": []}
            block.append("PIN")
        elif context == "MACRO" and line == "OBS":
            block.append("OBS")
        elif context == "MACRO" and words == ["END", macro["name"]]:
            block.pop()
        elif context == "PIN" and head == "DIRECTION" and len(words) == 2:
            pins[pin]["direction"] = words[1]
        elif context == "PIN" and head == "USE" and len(words) == 2:
            pins[pin]["use"] = words[1]
        elif context == "PIN" and (head == "SHAPE" or head.startswith("ANTENNA")):
            pass
        elif context == "PIN" and line == "PORT":
            layer = None
            block.append("PORT")
        elif context == "PIN" and words == ["END", pin]:
            block.pop()
        elif context in ("PORT", "OBS") and head == "LAYER" and len(words) == 2:
            layer = words[1]
        elif context in ("PORT", "OBS") and head == "RECT" and len(words) == 5:
            if layer is None:
                raise Unreadable(f"{where}: RECT before LAYER")
            if context == "PORT":
                box = tuple(microns(word, units, where) for word in words[1:])
                pins[pin]["shapes"].append((layer, box))
        elif context in ("PORT", "OBS") and line == "END":
            block.pop()
        else:
            raise Unreadable(f"{where}: can't parse '{line}'")
    if block:
        raise Unreadable(f"{path}: ends inside {block[-1]}")
    if macro is None or macro["size"] is None or units is None:
        raise Unreadable(f"{path}: no MACRO with a SIZE and UNITS")
    return {"name": macro["name"], "size": macro["size"], "units": units, "pins": pins}


# Rotate a pin shape by its DEF orientation
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_statements(path):
    """Read the units, the die and the PINS statements with their line numbers"""
    units = die = None
    statements = []
    in_pins = False
    text = ""
    start = None
    lines = read_lines(path)
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not in_pins:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.rstrip(";").split()[3])
            elif line.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2:
                    raise Unreadable(f"{path} line {number}: a DIEAREA that is not a rectangle, '{line}'")
                die = tuple(int(v) for point in points for v in point)
            elif re.match(r"PINS \d+ ;$", line):
                in_pins = True
                count = int(line.split()[1])
            continue
        if line == "END PINS":
            if text.strip():
                raise Unreadable(f"{path} line {number}: END PINS inside a pin statement")
            break
        if start is None:
            start = number
        text += " " + line
        if line.endswith(";"):
            statements.append((start, text.strip()))
            text = ""
            start = None
    else:
        raise Unreadable(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA before the PINS section")
    if len(statements) != count:
        raise Unreadable(f"{path}: PINS says {count} pins, the section has {len(statements)}")
    return units, die, statements


def read_def(path):
    units, die, statements = def_statements(path)
    pins = {}
    for number, text in statements:
        where = f"{path} line {number}"
        match = re.match(r"- (\S+) (.*);$", text)
        if not match:
            raise Unreadable(f"{where}: can't parse '{text[:60]}'")
        name = match.group(1)
        pin = {"direction": None, "use": None, "shapes": []}
        ports = []  # shapes of each PORT, relative to its placement
        for part in match.group(2).split("+")[1:]:
            words = part.split()
            if not words:
                raise Unreadable(f"{where}: empty '+' in pin {name}")
            key = words[0]
            if key == "NET" or key == "SPECIAL":
                pass
            elif key == "DIRECTION" and len(words) == 2:
                pin["direction"] = words[1]
            elif key == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif key == "PORT" and len(words) == 1:
                ports.append([])
            elif key == "LAYER":
                found = re.fullmatch(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(words))
                if not found or not ports:
                    raise Unreadable(f"{where}: can't parse '+{part}' in pin {name}")
                ports[-1].append((found.group(1), tuple(int(v) for v in found.groups()[1:])))
            elif key in ("PLACED", "FIXED", "COVER"):
                found = re.fullmatch(r"\S+ \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                if not found or found.group(3) not in TURNS or not ports:
                    raise Unreadable(f"{where}: can't parse '+{part}' in pin {name}")
                x0, y0, turn = int(found.group(1)), int(found.group(2)), TURNS[found.group(3)]
                for layer, (ax, ay, bx, by) in ports[-1]:
                    (px, py), (qx, qy) = turn(ax, ay), turn(bx, by)
                    box = (min(px, qx) + x0 - die[0], min(py, qy) + y0 - die[1],
                           max(px, qx) + x0 - die[0], max(py, qy) + y0 - die[1])
                    pin["shapes"].append((layer, box))
            else:
                raise Unreadable(f"{where}: can't parse '+{part}' in pin {name}")
        if not pin["shapes"]:
            raise Unreadable(f"{where}: pin {name} has no placed shape")
        pins[name] = pin
    return {"units": units, "size": (die[2] - die[0], die[3] - die[1]), "pins": pins}


def bus_range(name, first, last, where):
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def order_names(cell, where):
    """List the pin names of one order cell"""
    pieces = re.findall(r"``([^`]+)``|(,)|\b(to)\b|(\S)", cell)
    stray = "".join(piece[3] for piece in pieces)
    if stray:
        raise Unreadable(f"{where}: can't parse '{cell}' (stray '{stray}')")
    items = [[]]
    for literal, comma, word, _ in pieces:
        if comma:
            items.append([])
        else:
            items[-1].append(literal if literal else "to")
    names = []
    for item in items:
        if len(item) == 1 and item[0] != "to":
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item[0])
            if bus:
                names += bus_range(bus.group(1), int(bus.group(2)), int(bus.group(3)), where)
            elif re.fullmatch(r"\w+(\[\d+\])?", item[0]):
                names.append(item[0])
            else:
                raise Unreadable(f"{where}: can't parse the pin name '{item[0]}'")
        elif len(item) == 3 and item[1] == "to":
            first = re.fullmatch(r"(\w+)\[(\d+)\]", item[0])
            last = re.fullmatch(r"(\w+)\[(\d+)\]", item[2])
            if not first or not last or first.group(1) != last.group(1):
                raise Unreadable(f"{where}: can't parse the range '{' '.join(item)}'")
            names += bus_range(first.group(1), int(first.group(2)), int(last.group(2)), where)
        else:
            raise Unreadable(f"{where}: can't parse the item '{' '.join(item)}'")
    return names


# Take the expected order from the integration notes, not from the flow's pin
# script, because the notes are what the neighbouring blocks build against.
def read_notes(path):
    """Read the order and layer of each edge from the section Pin order"""
    lines = read_lines(path)
    starts = [i for i in range(len(lines) - 1)
              if lines[i].strip() == "Pin order" and re.fullmatch(r"-{3,}", lines[i + 1].strip())]
    if len(starts) != 1:
        raise Unreadable(f"{path}: no single section 'Pin order'")
    section = []
    for i in range(starts[0] + 2, len(lines)):
        if i + 1 < len(lines) and lines[i].strip() and re.fullmatch(r"[-=~]{3,}", lines[i + 1].strip()):
            break
        section.append((i + 1, lines[i]))

    prose = " ".join(line.strip() for _, line in section)
    layers = {}
    for found in re.finditer(r"(M\d+) \((\w+) and (\w+) edges\)", prose):
        layers[found.group(2)] = layers[found.group(3)] = found.group(1)
    if sorted(layers) != ["east", "north", "south", "west"]:
        raise Unreadable(f"{path}: can't read the layer of every edge from the section 'Pin order'")

    tables = [k for k, (_, line) in enumerate(section) if line.strip() == ".. list-table::"]
    if len(tables) != 1:
        raise Unreadable(f"{path}: the section 'Pin order' has no single list-table")
    rows = []
    for number, line in section[tables[0] + 1:]:
        text = line.strip()
        where = f"{path} line {number}"
        if not text:
            continue
        if text.startswith(":"):
            if rows:
                raise Unreadable(f"{where}: an option after the rows, '{text}'")
            continue
        if line.startswith("   * - "):
            rows.append([[number, text[4:]]])
        elif line.startswith("     - ") and rows:
            rows[-1].append([number, text[2:]])
        elif line.startswith("       ") and rows:
            rows[-1][-1][1] += " " + text
        elif not line.startswith(" "):
            break
        else:
            raise Unreadable(f"{where}: can't parse '{text}' in the pin order table")
    if not rows or [cell for _, cell in rows[0]] != ["edge", "direction", "order"]:
        raise Unreadable(f"{path}: the pin order table has no header 'edge, direction, order'")
    edges = {}
    directions = {"south to north": (1, +1), "north to south": (1, -1),
                  "west to east": (0, +1), "east to west": (0, -1)}
    for row in rows[1:]:
        where = f"{path} line {row[0][0]}"
        if len(row) != 3:
            raise Unreadable(f"{where}: a row of {len(row)} cells in the pin order table")
        edge, direction, order = (cell for _, cell in row)
        if edge not in layers or direction not in directions or edge in edges:
            raise Unreadable(f"{where}: can't parse the row '{edge}', '{direction}'")
        edges[edge] = (direction, directions[direction], order_names(order, where))
    if sorted(edges) != ["east", "north", "south", "west"]:
        raise Unreadable(f"{path}: the pin order table does not give all four edges")
    return edges, layers


def edge_of(box, size):
    """Find the single edge that a shape touches"""
    touches = [edge for edge, hit in (("west", box[0] == 0), ("east", box[2] == size[0]),
                                      ("south", box[1] == 0), ("north", box[3] == size[1])) if hit]
    return touches[0] if len(touches) == 1 else None


def main(argv):
    if len(argv) != 4:
        print(__doc__.split("\n\n")[1])
        say("FAIL: wrong arguments")
        return 2
    lef_path, def_path, notes_path = argv[1:]
    failures = []

    def fail(text):
        failures.append(text)
        say(f"FAIL: {text}")

    try:
        say(f"reading {lef_path}")
        lef = read_lef(lef_path)
        say(f"reading the pins of {def_path}")
        final = read_def(def_path)
        say(f"reading the pin order of {notes_path}")
        edges, layers = read_notes(notes_path)
    except Unreadable as error:
        say(f"FAIL: {error}")
        return 1
    if lef["units"] != final["units"]:
        say(f"FAIL: the LEF has {lef['units']} and the DEF {final['units']} units per micron")
        return 1
    units = lef["units"]

    # Compare the size with the die
    w, h = (v / units for v in lef["size"])
    say(f"SIZE {w:g} x {h:g} um, die {final['size'][0] / units:g} x {final['size'][1] / units:g} um")
    if lef["size"] != final["size"]:
        fail("the abstract's SIZE is not the final DEF's die")

    # Match the pins and their shapes
    say(f"{len(lef['pins'])} pins in the abstract, {len(final['pins'])} in the DEF")
    for name in sorted(set(final["pins"]) - set(lef["pins"])):
        fail(f"{name}: a pin of the DEF, missing from the abstract")
    for name in sorted(set(lef["pins"]) - set(final["pins"])):
        fail(f"{name}: a pin of the abstract, not in the DEF")
    for name in sorted(set(lef["pins"]) & set(final["pins"])):
        ours, theirs = lef["pins"][name], final["pins"][name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                fail(f"{name}: {key} {ours[key]} in the abstract, {theirs[key]} in the DEF")
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            show = lambda shapes: "; ".join(f"{layer} {' '.join(f'{v / units:g}' for v in box)}"
                                            for layer, box in sorted(shapes)[:2])
            fail(f"{name}: abstract shape {show(ours['shapes'])}, DEF shape {show(theirs['shapes'])}")

    # Check edge, layer and order of the signal pins
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    placed = {}
    for name, pin in sorted(signals.items()):
        if len(pin["shapes"]) != 1:
            fail(f"{name}: {len(pin['shapes'])} shapes, the check expects one")
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, lef["size"])
        if edge is None:
            fail(f"{name}: the shape {' '.join(f'{v / units:g}' for v in box)} is on no single edge")
            continue
        placed.setdefault(edge, []).append((name, layer, box))
    listed = [name for _, _, names in edges.values() for name in names]
    for name in sorted(set(listed) - set(signals)):
        fail(f"{name}: in the notes' pin order, not a pin of the abstract")
    for name in sorted({name for name in listed if listed.count(name) > 1}):
        fail(f"{name}: twice in the notes' pin order")
    for name in sorted(set(signals) - set(listed)):
        fail(f"{name}: a pin of the abstract, missing from the notes' pin order")
    for edge in ("west", "east", "north", "south"):
        direction, (axis, sense), expected = edges[edge]
        pins = placed.get(edge, [])
        for name, layer, box in pins:
            if layer != layers[edge]:
                fail(f"{name}: on {layer}, the notes give {layers[edge]} for the {edge} edge")
        pins.sort(key=lambda pin: sense * (pin[2][axis] + pin[2][axis + 2]))
        found = [name for name, _, _ in pins]
        say(f"{edge} edge, {direction}: {len(found)} pins on {'/'.join(sorted({p[1] for p in pins}))}, "
            f"the notes list {len(expected)}")
        if found != expected:
            index = next((i for i, (a, b) in enumerate(zip(found, expected)) if a != b),
                         min(len(found), len(expected)))
            near = lambda names: ", ".join(names[max(0, index - 1):index + 3]) or "nothing"
            fail(f"{edge} edge: the pin order leaves the notes at place {index + 1}: "
                 f"the abstract has {near(found)}, the notes {near(expected)}")

    if failures:
        say(f"FAIL: {len(failures)} differences")
        return 1
    say(f"PASS: {len(lef['pins'])} pins and the size match the final DEF, "
        f"and the {len(signals)} signal pins follow the notes' edges, layers and order")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
