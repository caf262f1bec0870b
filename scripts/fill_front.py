import argparse
import re
import sys
import time

import klayout.db as db

from write_gds import gds_options

EDGE_SEAL = (39, 0)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
NOFILL_LAYERS = [(8, 23), (10, 23), (30, 23), (50, 23), (67, 23), (126, 23), (134, 23)]

# device layers that a top-level shape can carry, the fill keeps its margin to them
DEVICE_LAYERS = [(1, 0), (1, 20), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21),
                 (1, 23), (5, 23)]

# Seal.b asks 4.9 um from the seal ring, AFil.c and GFil.d to GFil.f 1.1 um from a cell's shapes, AFil.i 1.5 um
# from PWell:block, which only some cells draw
SEAL_MARGIN = 5.0
CELL_MARGIN = 1.2
PWELL_BLOCK_MARGIN = 1.6
KEEPOUT_MARGIN = 2.0
PWELL_BLOCK = (46, 21)
BOUNDARY_LAYERS = [(189, 4), (39, 4)]

# a tile holds an Activ box crossed by GatPoly strips that stand 0.3 um past its sides, as the kit's own fill
# pattern does, since the free area outside the cells is too small for Activ and GatPoly side by side. The
# insets keep 1.4 and 1.0 um between Activ boxes and 0.8 and 1.2 um between strips of abutting tiles.
TILES = [
    {"size": (6.3, 5.0), "activ": (0.7, 0.5, 5.6, 4.5), "gatpoly": [(0.4, 0.6, 5.9, 2.0), (0.4, 3.0, 5.9, 4.4)]},
    {"size": (3.3, 2.6), "activ": (0.7, 0.5, 2.6, 2.1), "gatpoly": [(0.4, 0.6, 2.9, 2.0)]},
]


def fail(message):
    print(f"fill_front: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    die = None
    design = None
    blockages = {}
    with open(path) as stream:
        in_blockages = False
        for line in stream:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = db.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif in_blockages and line.startswith("END BLOCKAGES"):
                break
            elif in_blockages:
                match = re.match(r"\s*-\s+(LAYER\s+(\S+)|PLACEMENT).*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    kind = match.group(2) or "PLACEMENT"
                    box = db.DBox(*(float(match.group(index)) / units for index in range(3, 7)))
                    blockages.setdefault(kind, []).append(box)
    if design is None or die is None:
        fail(f"{path} has no DESIGN or DIEAREA")
    return design, die, blockages


def keepout_boxes(blockages):
    # the keep-out is the placement blockage that every routing layer blocks too
    layers = [name for name in blockages if name != "PLACEMENT"]
    if not layers:
        return []
    return [box for box in blockages.get("PLACEMENT", []) if all(box in blockages[name] for name in layers)]


def main():
    parser = argparse.ArgumentParser(description="Activ and GatPoly fill of the sealed chip GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    start = time.time()

    design, die, blockages = read_def(args.def_file)
    if design != args.top:
        fail(f"DEF design {design} is not {args.top}")
    keepouts = keepout_boxes(blockages)
    if not keepouts:
        fail("DEF has no keep-out blocked for placement and on every routing layer")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
    if not top.is_top():
        fail(f"{args.top} is not a top cell of {args.gds}")
    dbu = layout.dbu
    if not top.dbbox().contains(die.p1) or not top.dbbox().contains(die.p2):
        fail(f"{args.top} does not cover the DEF die {die}")

    def layer_index(pair):
        return layout.layer(pair[0], pair[1])

    for pair in (ACTIV_FILL, GATPOLY_FILL):
        if not db.Region(top.begin_shapes_rec(layer_index(pair))).is_empty():
            fail(f"{args.gds} already has fill on {pair[0]}/{pair[1]}")

    # seal ring and its inner frame
    seal = db.Region(top.begin_shapes_rec(layer_index(EDGE_SEAL))).merged()
    if seal.is_empty():
        fail(f"{args.gds} has no seal ring on {EDGE_SEAL[0]}/{EDGE_SEAL[1]}")
    inner = seal.holes()
    if inner.is_empty():
        fail("seal ring is not closed")
    frame = db.Region(max(inner.each(), key=lambda polygon: polygon.area()))
    frame = frame.sized(-int(round(SEAL_MARGIN / dbu)))
    seal_cells = {index for index in top.each_child_cell()
                  if not layout.cell(index).dbbox_per_layer(layer_index(EDGE_SEAL)).empty()}

    # every instance is kept out by its outline, the seal ring by its frame
    pwell_block_cells = {cell.cell_index() for cell in layout.each_cell()
                         if not db.Region(cell.begin_shapes_rec(layer_index(PWELL_BLOCK))).is_empty()}
    obstacles = db.Region()
    wide_obstacles = db.Region()
    instances = 0
    for instance in top.each_inst():
        if instance.cell_index in seal_cells:
            continue
        if instance.cell_index in pwell_block_cells:
            wide_obstacles.insert(instance.bbox())
        else:
            obstacles.insert(instance.bbox())
        instances += 1
    for pair in DEVICE_LAYERS:
        obstacles.insert(top.shapes(layer_index(pair)))
    wide_obstacles.insert(top.shapes(layer_index(PWELL_BLOCK)))
    blocked = obstacles.merged().sized(int(round(CELL_MARGIN / dbu)))
    blocked += wide_obstacles.merged().sized(int(round(PWELL_BLOCK_MARGIN / dbu)))

    # product test places its monitor in the keep-out, so a shape found there stops the flow
    keepout = db.Region()
    for box in keepouts:
        keepout.insert(box.to_itype(dbu))
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in BOUNDARY_LAYERS:
            continue
        for box in keepouts:
            interior = box.to_itype(dbu).enlarged(-1, -1)
            found = db.Region(top.begin_shapes_rec_overlapping(index, interior)) & db.Region(interior)
            if not found.is_empty():
                fail(f"{info} has shapes in the keep-out {box}")
    blocked += keepout.sized(int(round(KEEPOUT_MARGIN / dbu)))
    allowed = frame - blocked
    print(f"fill_front: {instances} instances, keep-out {', '.join(str(box) for box in keepouts)}, "
          f"fill area {allowed.area() * dbu * dbu / 1e6:.3f} mm2")

    # tiles inside the allowed area, each size in two passes, the second on what the first leaves
    scratch = layout.create_cell("fill_front_scratch")
    remaining = allowed.dup()
    for tile in TILES:
        pattern = layout.create_cell(f"fill_front_{tile['size'][0]}x{tile['size'][1]}")
        pattern.shapes(layer_index(ACTIV_FILL)).insert(db.DBox(*tile["activ"]))
        for strip in tile["gatpoly"]:
            pattern.shapes(layer_index(GATPOLY_FILL)).insert(db.DBox(*strip))
        tile_box = db.DBox(0, 0, *tile["size"]).to_itype(dbu)
        for _ in range(2):
            left = db.Region()
            before = scratch.child_instances()
            scratch.fill_region(remaining, pattern.cell_index(), tile_box, None, left, db.Vector(), None)
            print(f"fill_front: {tile['size'][0]} x {tile['size'][1]} um tiles: {scratch.child_instances() - before}")
            remaining = left

    # fill shapes go flat into the top cell, so no cell is added
    scratch.flatten(True)
    activ = db.Region(scratch.shapes(layer_index(ACTIV_FILL)))
    gatpoly = db.Region(scratch.shapes(layer_index(GATPOLY_FILL)))
    layout.delete_cell(scratch.cell_index())
    top.shapes(layer_index(ACTIV_FILL)).insert(activ)
    top.shapes(layer_index(GATPOLY_FILL)).insert(gatpoly)
    print(f"fill_front: Activ fill {activ.area() * dbu * dbu / 1e6:.3f} mm2, "
          f"GatPoly fill {gatpoly.area() * dbu * dbu / 1e6:.3f} mm2")

    # the metal filler skips the keep-out only where nofill shapes cover it
    for pair in NOFILL_LAYERS:
        top.shapes(layer_index(pair)).insert(keepout)

    layout.write(args.output, gds_options())
    print(f"fill_front: wrote {args.output} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
