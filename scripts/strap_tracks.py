# =============================================================================
# strap_tracks.py : Routing tracks that the supply straps take, and the
#                   signal wires beside them
# =============================================================================

# Run by OpenROAD's Python: openroad -python -no_splash -exit scripts/strap_tracks.py
# with its arguments in STRAP_TRACKS_ARGS, since openroad -python passes none:
#
#   STRAP_TRACKS_ARGS="--odb build/.../eco/6_final.odb" openroad -python ...
#   STRAP_TRACKS_ARGS="--lef TECH.lef CELLS.lef --def CASE.def" openroad -python ...
#
# For each layer (M5 and M6 by default) it counts the routing tracks inside
# the core, those on which a wire of the layer's minimum width would overlap
# strap metal ("under"), and those on which it would lie closer than the
# spacing to a strap edge ("lost"). Straps are the VDD and VSS special wires
# of the layer that run in its preferred direction. It then measures every
# signal wire and via pad of the layer against the straps and reports the
# smallest edge-to-edge distance. The items are:
#
#   PASS/FAIL  tracks_LAYER     the counts; fails if the layer has no straps,
#                               no track grid or no core tracks
#   PASS/FAIL  clearance_LAYER  fails if a signal shape lies closer than the
#                               spacing to a strap, or touches one
#
# The specification's track table is read from its output.

import argparse
import bisect
import os
import shlex
import sys

import odb

SPACING_UM = 0.072  # M5 and M6 beside metal wider than 0.025 and 0.033 um
SUPPLIES = ("VDD", "VSS")

failures = 0


def item(name, passed, detail):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}", flush=True)


def load(args):
    db = odb.dbDatabase.create()
    if args.odb:
        if not os.path.isfile(args.odb):
            item("database", False, f"no file {args.odb}")
            return None
        db = odb.read_db(db, args.odb)
    else:
        for lef in args.lef:
            if not os.path.isfile(lef):
                item("database", False, f"no file {lef}")
                return None
        odb.read_lef(db, args.lef[0])
        for lef in args.lef[1:]:
            odb.read_lef(db, lef)
        if not os.path.isfile(args.def_file):
            item("database", False, f"no file {args.def_file}")
            return None
        odb.read_def(db.getTech(), args.def_file)
    chip = db.getChip() if db else None
    if chip is None or chip.getBlock() is None:
        item("database", False, "no block read")
        return None
    return chip.getBlock()


def straps_of(block, layer, vertical):
    """Across-direction spans (lo, hi) and boxes of the supply straps on a layer."""
    spans, boxes = [], []
    for name in SUPPLIES:
        net = block.findNet(name)
        if net is None:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() is None or box.getTechLayer().getName() != layer.getName():
                    continue
                width = box.getDX() if vertical else box.getDY()
                length = box.getDY() if vertical else box.getDX()
                if length <= width:
                    continue
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                boxes.append(rect)
                spans.append((rect[0], rect[2]) if vertical else (rect[1], rect[3]))
    return sorted(spans), boxes


def core_tracks(block, layer, vertical):
    grid = block.findTrackGrid(layer)
    if grid is None:
        return None
    core = block.getCoreArea()
    lo, hi = (core.xMin(), core.xMax()) if vertical else (core.yMin(), core.yMax())
    coords = grid.getGridX() if vertical else grid.getGridY()
    return [c for c in coords if lo <= c <= hi]


def via_boxes(shape, layer_name):
    """Boxes of a placed via's shapes on one layer. The via's own boxes are
    relative to its origin; the shape is its bounding box where placed."""
    via = shape.getTechVia() or shape.getVia()
    if via is None:
        raise RuntimeError(f"a via shape at ({shape.xMin()}, {shape.yMin()}) has no via")
    own = via.getBBox()
    dx, dy = shape.xMin() - own.xMin(), shape.yMin() - own.yMin()
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() == layer_name:
            yield (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)


def signal_shapes(block, layer):
    """Boxes of signal wires and via pads on a layer, with their net names."""
    name = layer.getName()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() and net.getName() in SUPPLIES:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        itr = odb.dbWirePathItr()
        itr.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while itr.getNextPath(path):
            while itr.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    yield from ((net.getName(), rect) for rect in via_boxes(box, name))
                elif box.getTechLayer() is not None and box.getTechLayer().getName() == name:
                    yield net.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def gap(a, b):
    """Edge-to-edge distance of two boxes; 0 where they touch or overlap."""
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def survey(block, layer_name, spacing_um):
    tech = block.getDataBase().getTech()
    layer = tech.findLayer(layer_name)
    if layer is None:
        item(f"tracks_{layer_name}", False, "no such layer")
        return
    dbu = block.getDefUnits()
    vertical = layer.getDirection() == "VERTICAL"
    width = layer.getWidth()
    spacing = round(spacing_um * dbu)
    spans, boxes = straps_of(block, layer, vertical)
    tracks = core_tracks(block, layer, vertical)
    if not spans or not tracks:
        item(f"tracks_{layer_name}", False,
             f"{len(spans)} straps, {0 if tracks is None else len(tracks)} core tracks: nothing to count")
        return

    # A track is under a strap where a minimum-width wire on it overlaps the
    # strap, and lost where that wire lies closer than the spacing to it
    under = lost = 0
    for track in tracks:
        lo, hi = track - width / 2, track + width / 2
        if any(lo < s_hi and hi > s_lo for s_lo, s_hi in spans):
            under += 1
        if any(lo < s_hi + spacing and hi > s_lo - spacing for s_lo, s_hi in spans):
            lost += 1
    widths = sorted({(s_hi - s_lo) / dbu for s_lo, s_hi in spans})
    item(f"tracks_{layer_name}", True,
         f"{len(spans)} straps {', '.join(f'{w:.3f}' for w in widths)} um wide; {len(tracks)} core tracks, "
         f"{under} under the strap metal ({100 * under / len(tracks):.1f}%), "
         f"{lost} within {spacing_um:.3f} um of it ({100 * lost / len(tracks):.1f}%), "
         f"{len(tracks) - lost} free")

    # Signal shapes against the straps next to them across the layer
    order = sorted(range(len(boxes)), key=lambda i: boxes[i][0] if vertical else boxes[i][1])
    keys = [boxes[i][0] if vertical else boxes[i][1] for i in order]
    reach = max(s_hi - s_lo for s_lo, s_hi in spans) + spacing + width
    shapes = close = 0
    worst = None
    for net, rect in signal_shapes(block, layer):
        shapes += 1
        lo = rect[0] if vertical else rect[1]
        hi = rect[2] if vertical else rect[3]
        first = bisect.bisect_left(keys, lo - reach)
        last = bisect.bisect_right(keys, hi + spacing)
        for k in range(first, last):
            distance = gap(rect, boxes[order[k]])
            if distance < spacing:
                close += 1
            if worst is None or distance < worst[0]:
                worst = (distance, net, rect)
    if shapes == 0:
        item(f"clearance_{layer_name}", True, "no signal shape on the layer")
        return
    if worst is None:
        item(f"clearance_{layer_name}", True,
             f"{shapes} signal shapes, none within {reach / dbu:.3f} um of a strap")
        return
    distance, net, rect = worst
    where = f"({rect[0] / dbu:.3f}, {rect[1] / dbu:.3f}) to ({rect[2] / dbu:.3f}, {rect[3] / dbu:.3f})"
    item(f"clearance_{layer_name}", close == 0,
         f"{shapes} signal shapes; {close} closer than {spacing_um:.3f} um to a strap; "
         f"nearest {distance / dbu:.3f} um, net {net} at {where}")


def main():
    parser = argparse.ArgumentParser(description="Routing tracks under and beside the supply straps.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database to read")
    source.add_argument("--def", dest="def_file", help="DEF to read, with --lef")
    parser.add_argument("--lef", nargs="+", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--layers", nargs="+", default=["M5", "M6"])
    parser.add_argument("--spacing-um", type=float, default=SPACING_UM)
    args = parser.parse_args(shlex.split(os.environ.get("STRAP_TRACKS_ARGS", "")))
    if args.def_file and not args.lef:
        parser.error("--def needs --lef")

    block = load(args)
    if block is not None:
        for layer in args.layers:
            survey(block, layer, args.spacing_um)
    if failures:
        print(f"strap_tracks: {failures} items failed")
        sys.exit(1)
    print("strap_tracks: every item passes")


if __name__ == "__main__":
    main()
