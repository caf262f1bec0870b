import argparse
import sys
import time

import klayout.db as db

from fill_front import KEEPOUT_MARGIN, keepout_boxes, read_def
from write_gds import gds_options

EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILL_DATATYPE = 22
DRAWN_DATATYPE = 0

# MFil.a1 and MFil.a2 bound a fill shape's width to 1.0 um and its extent to 5.0 um, MFil.b and MFil.c keep
# 0.42 um to other fill and to metal, MFil.d 1.0 um to TRANS. Pieces cut beside a slanted edge of the seal
# ring or a pad are dropped, because sizing such an edge puts vertices off the 5 nm grid, and so are pieces
# with holes.
MIN_WIDTH = 1.0
PIECE = 4.8
GAP = 0.42
METAL_SPACE = 0.42
TRANS_SPACE = 1.0
GRID = 0.005

# every tile is filled up to this share of its area, so an 800 um window beside the empty keep-out still
# reaches 30% while the windows stay far below the 75% of MFil.k and the chip below the 60% of Mn.k
TARGET = 0.45
TILE_PIECES = 20
BORDER = 3.0


def fail(message):
    print(f"fill_metal: error: {message}", file=sys.stderr)
    sys.exit(1)


def block_macro_names(paths):
    names = set()
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    names.add(macro)
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return names


class Collector(db.TileOutputReceiver):
    def __init__(self):
        self.items = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.items[(ix, iy)] = obj.dup() if isinstance(obj, db.Region) else obj


def main():
    parser = argparse.ArgumentParser(description="Metal1 to Metal5 fill of the sealed chip GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that name the block macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    start = time.time()

    design, die, blockages = read_def(args.def_file)
    if design != args.top:
        fail(f"DEF design {design} is not {args.top}")
    keepouts = keepout_boxes(blockages)
    if not keepouts:
        fail("DEF has no keep-out blocked for placement and on every routing layer")
    macro_names = block_macro_names(args.lef)
    if not macro_names:
        fail("no LEF names a macro of class BLOCK")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
    dbu = layout.dbu

    def layer_index(pair):
        return layout.layer(pair[0], pair[1])

    def to_dbu(value):
        return int(round(value / dbu))

    # seal ring
    seal = db.Region(top.begin_shapes_rec(layer_index(EDGE_SEAL))).merged()
    if seal.is_empty():
        fail(f"{args.gds} has no seal ring on {EDGE_SEAL[0]}/{EDGE_SEAL[1]}")
    inner = seal.holes()
    if inner.is_empty():
        fail("seal ring is not closed")
    frame = db.Region(max(inner.each(), key=lambda polygon: polygon.area()))

    # keep-out, TRANS and the metal filler's own block layer
    keepout = db.Region()
    for box in keepouts:
        keepout.insert(box.to_itype(dbu))
    common = keepout.sized(to_dbu(KEEPOUT_MARGIN))
    common += db.Region(top.begin_shapes_rec(layer_index(TRANS))).sized(to_dbu(TRANS_SPACE))
    common += db.Region(top.begin_shapes_rec(layer_index(NO_METAL_FILL)))

    macros = [instance for instance in top.each_inst() if instance.cell.name in macro_names]
    if not macros:
        fail(f"{args.gds} holds no instance of {', '.join(sorted(macro_names))}")
    print(f"fill_metal: {len(macros)} macros, keep-out {', '.join(str(box) for box in keepouts)}")

    # pieces lie on a grid of PIECE + GAP, and every tile edge falls in a gap, so no piece crosses a tile
    pitch = to_dbu(PIECE + GAP)
    gap = to_dbu(GAP)
    chip = top.bbox()
    left = (chip.left // pitch) * pitch
    bottom = (chip.bottom // pitch) * pitch
    cuts = db.Region()
    for x in range(left, chip.right + pitch, pitch):
        cuts.insert(db.Box(x - gap, chip.bottom - pitch, x, chip.top + pitch))
    for y in range(bottom, chip.top + pitch, pitch):
        cuts.insert(db.Box(chip.left - pitch, y - gap, chip.right + pitch, y))
    tile = TILE_PIECES * pitch * dbu

    for name, number in METALS.items():
        layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]
        drawn_index = layout.find_layer(number, DRAWN_DATATYPE)
        fill_index = layer_index((number, FILL_DATATYPE))
        if drawn_index is None:
            fail(f"{args.gds} has no {name} ({number}/{DRAWN_DATATYPE})")

        # a macro's outline is closed on each layer that its own layout uses, so its metal counts as drawn
        closed = common.dup()
        for instance in macros:
            if any(not instance.cell.bbox_per_layer(index).empty() for index in layers):
                closed.insert(instance.bbox())

        processor = db.TilingProcessor()
        processor.dbu = dbu
        processor.threads = args.threads
        processor.tile_size(tile, tile)
        processor.tile_origin(left * dbu, bottom * dbu)
        processor.tile_border(BORDER, BORDER)
        processor.frame = chip.to_dtype(dbu)
        processor.input("metal", db.RecursiveShapeIterator(layout, top, layers))
        processor.input("drawn", db.RecursiveShapeIterator(layout, top, [drawn_index, fill_index]))
        processor.input("frame", frame)
        processor.input("closed", closed)
        processor.input("cuts", cuts)
        processor.var("space", to_dbu(METAL_SPACE))
        processor.var("half", to_dbu(MIN_WIDTH / 2))
        processor.var("width", to_dbu(MIN_WIDTH))
        processor.var("gap", gap)
        processor.var("grid", to_dbu(GRID))
        pieces = Collector()
        areas = Collector()
        processor.output("pieces", pieces)
        processor.output("areas", areas)
        processor.queue("""
            var area = _tile & frame;
            var free = area - metal.sized(space) - closed;
            var found = (free - cuts).sized(-half).sized(half).rectilinear.with_holes(0, false);
            var bad = found.width_check(width).polygons(1) + found.space_check(gap).polygons(1)
                + found.grid_check(grid, grid).polygons(1);
            _output(pieces, found.not_interacting(bad) & _tile);
            _output(areas, [area.area, (drawn & _tile).area]);
        """)
        processor.execute(f"{name} fill")

        # pieces are kept evenly over the tile until it holds its target, in a fixed order
        added = db.Region()
        count = 0
        for key in sorted(pieces.items):
            candidates = sorted(pieces.items[key].each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left))
            tile_area, drawn_area = areas.items.get(key, [0, 0])
            wanted = TARGET * tile_area - drawn_area
            offered = sum(polygon.area() for polygon in candidates)
            if wanted <= 0 or offered == 0:
                continue
            share = min(1.0, wanted / offered)
            seen = 0
            kept = 0
            for polygon in candidates:
                seen += polygon.area()
                if kept < share * seen:
                    added.insert(polygon)
                    kept += polygon.area()
                    count += 1
        top.shapes(fill_index).insert(added)
        print(f"fill_metal: {name} {count} shapes, {added.area() * dbu * dbu / 1e6:.3f} mm2, "
              f"{time.time() - start:.0f} s")

    # product test places its monitor in the keep-out, so a fill shape there stops the flow
    for number in METALS.values():
        inside = db.Region(top.begin_shapes_rec_overlapping(layer_index((number, FILL_DATATYPE)), keepout.bbox()))
        if not (inside & keepout).is_empty():
            fail(f"fill on {number}/{FILL_DATATYPE} lies in the keep-out")

    layout.write(args.output, gds_options())
    print(f"fill_metal: wrote {args.output} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
