# Wire ECO on the routed database: listed edits to single wires, and the
# router's own check around them, before and after.
#
# Run with `openroad -python -exit -no_init flow/wire_eco.py MODE ...`:
#
#   apply EDITS IN_DB OUT_DB
#       reads the edit list EDITS, makes each edit on the wires of IN_DB and
#       writes OUT_DB. Every edit must match exactly one place in its net's
#       wire, or the stage stops (FLW-0983) and writes nothing.
#   check EDITS ROUTER_RPT DB OUT_RPT EXPECT
#       runs the detailed router's checker (drt::check_drc) over one box
#       that holds every edit and every marker of the router's report
#       ROUTER_RPT, widened by 6 um, and writes its markers to OUT_RPT.
#       EXPECT is "markers" (the edits must stand where the router left
#       markers: at least one marker in the box, as on the database before
#       the edits) or "none" (no marker in the box, after the edits).
#
# An edit list line is one edit, fields separated by blanks, coordinates in
# database units; '#' starts a comment:
#   move_via NET VIA X Y NEW_X NEW_Y
#       the via VIA that NET's wire drops at (X, Y) from a path on the via's
#       bottom layer moves to (NEW_X, NEW_Y) on that layer, and a wire on
#       its top layer joins it back to (X, Y), where the rest of the path
#       goes on as before.
#   drop_patch NET LAYER X Y DX1 DY1 DX2 DY2
#       the patch that NET's wire has on LAYER at (X, Y), with the corners
#       (X + DX1, Y + DY1) and (X + DX2, Y + DY2), is taken off; a path left
#       with nothing but its point goes too.
# A line that is not understood stops the stage (FLW-0980) before any
# database is read.

import os
import re
import sys

import openroad
import odb


def fail(code, message):
    print(f"[ERROR FLW-{code:04d}] wire ECO: {message}", flush=True)
    sys.exit(1)


def info(code, message):
    print(f"[INFO FLW-{code:04d}] wire ECO: {message}", flush=True)


def read_edits(path):
    if not os.path.isfile(path):
        fail(980, f"no edit list {path}.")
    edits = []
    with open(path) as fh:
        for number, line in enumerate(fh, 1):
            text = line.split("#", 1)[0].split()
            if not text:
                continue
            try:
                if text[0] == "move_via" and len(text) == 7:
                    edits.append(("move_via", text[1], text[2], *map(int, text[3:7])))
                elif text[0] == "drop_patch" and len(text) == 9:
                    edits.append(("drop_patch", text[1], text[2], *map(int, text[3:9])))
                else:
                    raise ValueError
            except ValueError:
                fail(980, f"line {number} of {path} not understood: {line.rstrip()}")
    return edits


def read_markers(path):
    """The router's report: a list of (type, layer, x1, y1, x2, y2) in um."""
    if not os.path.isfile(path):
        fail(981, f"no router report {path}.")
    markers = []
    kind = None
    bbox = re.compile(r"^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$")
    with open(path) as fh:
        for line in fh:
            line = line.strip()
            if not line or line.startswith("srcs:") or line.startswith("congestion information:"):
                continue
            match = re.match(r"^violation type: (.*)$", line)
            if match:
                kind = match.group(1)
                continue
            match = bbox.match(line)
            if match and kind is not None:
                x1, y1, x2, y2 = map(float, match.group(1, 2, 3, 4))
                markers.append((kind, match.group(5), x1, y1, x2, y2))
                kind = None
                continue
            fail(981, f"line of {path} not understood: {line}")
    return markers


def decode(wire):
    """The wire as a list of operations; patches' offsets come from the raw data."""
    rects = []
    index = 0
    while index < wire.length():
        if (wire.getOpcode(index) & 0x1F) == 14:
            rects.append(tuple(wire.getData(index + k) for k in range(4)))
            index += 4
        else:
            index += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    D = odb.dbWireDecoder
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op == D.PATH:
            ops.append(["PATH", decoder.getLayer(), decoder.getWireType()])
        elif op in (D.JUNCTION, D.SHORT, D.VWIRE):
            name = {D.JUNCTION: "JUNCTION", D.SHORT: "SHORT", D.VWIRE: "VWIRE"}[op]
            ops.append([name, decoder.getJunctionValue(), decoder.getLayer(), decoder.getWireType()])
        elif op == D.POINT:
            ops.append(["POINT", decoder.getJunctionId(), *decoder.getPoint()])
        elif op == D.POINT_EXT:
            ops.append(["POINT_EXT", decoder.getJunctionId(), *decoder.getPoint_ext()])
        elif op == D.TECH_VIA:
            ops.append(["TECH_VIA", decoder.getJunctionId(), decoder.getTechVia()])
        elif op == D.VIA:
            ops.append(["VIA", decoder.getJunctionId(), decoder.getVia()])
        elif op == D.RECT:
            if not rects:
                fail(984, f"net {wire.getNet().getName()}: more patches decoded than stored.")
            ops.append(["RECT", *rects.pop(0)])
        elif op == D.ITERM:
            ops.append(["ITERM", decoder.getITerm()])
        elif op == D.BTERM:
            ops.append(["BTERM", decoder.getBTerm()])
        else:
            fail(984, f"net {wire.getNet().getName()}: wire operation {op} is not handled.")
    if rects:
        fail(984, f"net {wire.getNet().getName()}: patches left over after decoding.")
    return ops


def encode(wire, ops):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    ids = {}

    def junction(old):
        if old not in ids or ids[old] is None:
            fail(984, f"net {wire.getNet().getName()}: a branch starts at an edited point.")
        return ids[old]

    for op in ops:
        kind = op[0]
        if kind == "PATH":
            encoder.newPath(op[1], op[2])
        elif kind == "JUNCTION":
            encoder.newPath(junction(op[1]), op[3])
        elif kind == "SHORT":
            encoder.newPathShort(junction(op[1]), op[2], op[3])
        elif kind == "VWIRE":
            encoder.newPathVirtualWire(junction(op[1]), op[2], op[3])
        elif kind == "POINT":
            new = encoder.addPoint(op[2], op[3])
            if op[1] is not None:
                ids[op[1]] = new
        elif kind == "POINT_EXT":
            new = encoder.addPoint(op[2], op[3], op[4])
            if op[1] is not None:
                ids[op[1]] = new
        elif kind == "TECH_VIA":
            new = encoder.addTechVia(op[2])
            if op[1] is not None:
                ids[op[1]] = new
        elif kind == "VIA":
            new = encoder.addVia(op[2])
            if op[1] is not None:
                ids[op[1]] = new
        elif kind == "RECT":
            encoder.addRect(*op[1:5])
        elif kind == "ITERM":
            encoder.addITerm(op[1])
        elif kind == "BTERM":
            encoder.addBTerm(op[1])
        elif kind == "DROPPED":
            ids[op[1]] = None
    encoder.end()


def path_ends(ops, start):
    """Index just past the path that starts at ops[start]."""
    end = start + 1
    while end < len(ops) and ops[end][0] not in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
        end += 1
    return end


def apply_edit(net, ops, edit):
    kind = edit[0]
    places = []
    for i, op in enumerate(ops):
        if op[0] != "PATH" or i + 2 >= len(ops):
            continue
        point, third = ops[i + 1], ops[i + 2]
        if point[0] != "POINT":
            continue
        if kind == "move_via":
            _, _, via, x, y, nx, ny = edit
            if (third[0] == "TECH_VIA" and third[2].getName() == via and (point[2], point[3]) == (x, y)
                    and op[1].getName() == third[2].getBottomLayer().getName()):
                places.append(i)
        else:
            _, _, layer, x, y, dx1, dy1, dx2, dy2 = edit
            if (third[0] == "RECT" and op[1].getName() == layer and (point[2], point[3]) == (x, y)
                    and tuple(third[1:5]) == (dx1, dy1, dx2, dy2)):
                places.append(i)
    if len(places) != 1:
        fail(983, f"{' '.join(map(str, edit))}: matches {len(places)} places in the wire of {net.getName()}, not one.")
    i = places[0]
    if kind == "move_via":
        _, _, via, x, y, nx, ny = edit
        point, via_op = ops[i + 1], ops[i + 2]
        # The branch point at the lower end moves; the via's own point is
        # now the joining wire's end on the top layer, at (x, y)
        ops[i + 1:i + 3] = [["DROPPED", point[1]], ["POINT", None, nx, ny], ["TECH_VIA", None, via_op[2]],
                            ["POINT", via_op[1], x, y]]
    else:
        ops.pop(i + 2)
        end = path_ends(ops, i)
        if end == i + 2:
            ops[i:i + 2] = [["DROPPED", ops[i + 1][1]]]
    return ops


def run_apply(edits_path, in_db, out_db):
    edits = read_edits(edits_path)
    info(986, f"{len(edits)} edits in {edits_path}.")
    db = odb.dbDatabase.create()
    odb.read_db(db, in_db)
    block = db.getChip().getBlock()
    by_net = {}
    for edit in edits:
        by_net.setdefault(edit[1], []).append(edit)
    for name, net_edits in by_net.items():
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            fail(982, f"no routed net {name} in {in_db}.")
        wire = net.getWire()
        ops = decode(wire)
        for edit in net_edits:
            ops = apply_edit(net, ops, edit)
            info(987, f"{name}: {' '.join(map(str, edit[:1] + edit[2:]))} made.")
        encode(wire, ops)
    odb.write_db(db, out_db)
    info(988, f"{out_db} written.")


def run_check(edits_path, router_rpt, db_path, out_rpt, expect):
    if expect not in ("markers", "none"):
        fail(985, f"EXPECT is markers or none, not {expect}.")
    edits = read_edits(edits_path)
    markers = read_markers(router_rpt)
    # The Tech object must outlive the design: a temporary one is freed
    # at once and read_db then crashes
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.evalTclString(f"read_db {{{db_path}}}")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    boxes = [(x1 * dbu, y1 * dbu, x2 * dbu, y2 * dbu) for _, _, x1, y1, x2, y2 in markers]
    for edit in edits:
        x, y = edit[3], edit[4]
        boxes.append((x, y, x, y))
    if not boxes:
        fail(985, "no marker and no edit: nothing to check.")
    margin = 6 * dbu
    box = [int(min(b[0] for b in boxes) - margin), int(min(b[1] for b in boxes) - margin),
           int(max(b[2] for b in boxes) + margin), int(max(b[3] for b in boxes) + margin)]
    # The checker's tiles follow the GCell grid: tiles of about 1.9 um, as
    # in the sign-off check, which leave out false markers at tile edges
    die = block.getDieArea()
    grid = block.getGCellGrid()
    if grid is None:
        grid = odb.dbGCellGrid_create(block)
    step = int(13.0 * dbu / 7)
    grid.resetGrid()
    grid.addGridPatternX(die.xMin(), die.dx() // step, step)
    grid.addGridPatternY(die.yMin(), die.dy() // step, step)
    if os.path.exists(out_rpt):
        os.remove(out_rpt)
    design.evalTclString(f"drt::check_drc -box {{{' '.join(map(str, box))}}} -output_file {out_rpt} -marker_name wire_eco")
    category = block.findMarkerCategory("wire_eco")
    if category is None:
        fail(985, "the router's checker left no marker category.")
    count = category.getMarkerCount()
    if count > 0 and not os.path.isfile(out_rpt):
        fail(985, f"the router's checker wrote no report {out_rpt}.")
    found = read_markers(out_rpt) if count > 0 else []
    if len(found) != count:
        fail(985, f"{count} markers counted, {len(found)} in {out_rpt}.")
    area = [v / dbu for v in box]
    info(989, f"{count} markers in ({area[0]:.3f}, {area[1]:.3f}) - ({area[2]:.3f}, {area[3]:.3f}) um on {db_path}.")
    for kind, layer, x1, y1, x2, y2 in found:
        info(990, f"  {kind} on {layer} at ({x1:.3f}, {y1:.3f}) - ({x2:.3f}, {y2:.3f})")
    if expect == "markers" and count == 0:
        fail(991, "no marker where the edits stand: the edit list does not match this routing.")
    if expect == "none" and count > 0:
        fail(992, f"{count} markers left where the edits stand.")


def main(args):
    if len(args) == 4 and args[0] == "apply":
        run_apply(*args[1:])
    elif len(args) == 6 and args[0] == "check":
        run_check(*args[1:])
    elif len(args) == 2 and args[0] == "parse":
        edits = read_edits(args[1])
        info(986, f"{len(edits)} edits in {args[1]}.")
    else:
        fail(980, f"usage: apply EDITS IN_DB OUT_DB | check EDITS ROUTER_RPT DB OUT_RPT EXPECT | parse EDITS; got {args}")


main(sys.argv[1:])
