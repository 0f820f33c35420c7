"""Placed cells of a level's final layout and a digest of its GDS's base layers."""

import argparse
import hashlib
import os
import re
import sys

import klayout.db as db

# LAYERS
# From the kit's layer table (libs.tech/klayout/tech/sg13g2.lyp). A metal-only change may
# redraw the metal stack below. Every other layer is a base layer, and every datatype of
# a base layer counts. Text objects are not shapes and never count.
METAL_LAYERS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
    50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
    133: "TopVia2", 134: "TopMetal2", 129: "Vmim",
}
BASE_LAYERS = {
    1: "Activ", 3: "BiWind", 5: "GatPoly", 6: "Cont", 7: "nSD", 9: "Passiv", 13: "BasPoly",
    14: "pSD", 15: "NLDB", 16: "DigiBnd", 24: "RES", 25: "SRAM", 26: "TRANS", 27: "IND",
    28: "SalBlock", 31: "NWell", 32: "nBuLay", 33: "EmWind", 35: "DeepCo", 36: "MIM",
    39: "EdgeSeal", 40: "Substrate", 41: "dfpad", 44: "ThickGateOx", 45: "PLDB", 46: "PWell",
    48: "IC", 51: "HeatTrans", 52: "HeatRes", 55: "EmPoly", 60: "DigiSub", 62: "NoDRC",
    63: "TEXT", 70: "Varicap", 99: "Recog", 112: "NLDD", 113: "PLDD", 128: "PolyRes",
    131: "nBuLayCut", 146: "ThinFilmRes", 148: "NoRCX", 160: "NoMetFiller",
    189: "prBoundary", 257: "isoNWell",
}

# Each layer is flattened and merged in tiles of a fixed grid from the origin, so that
# the digest depends on the drawn area alone, not on cells, shape order or how a shape
# is cut into polygons.
TILE_UM = 200.0


class TileDigests(db.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        polygons = sorted(polygon.to_s() for polygon in obj.each())
        if polygons:
            digest = hashlib.sha256("\n".join(polygons).encode()).hexdigest()
            self.tiles[(tile.left, tile.bottom)] = (len(polygons), digest)


def layer_digest(layout, top, index, threads):
    receiver = TileDigests()
    tiler = db.TilingProcessor()
    tiler.input("shapes", top.begin_shapes_rec(index))
    tiler.dbu = layout.dbu
    tiler.tile_size(TILE_UM, TILE_UM)
    tiler.tile_origin(0.0, 0.0)
    tiler.threads = threads
    tiler.output("out", receiver)
    tiler.queue("_output(out, shapes.merged & _tile, false)")
    tiler.execute("base layer digest")
    lines = [f"{left} {bottom} {count} {digest}" for (left, bottom), (count, digest) in sorted(receiver.tiles.items())]
    count = sum(count for count, _ in receiver.tiles.values())
    return count, hashlib.sha256("\n".join(lines).encode()).hexdigest()


def base_digest(gds, threads):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    unknown = []
    layers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in METAL_LAYERS:
            continue
        if info.layer not in BASE_LAYERS:
            unknown.append(f"{info.layer}/{info.datatype}")
            continue
        layers.append((info.layer, info.datatype, index))
    if unknown:
        sys.exit(f"fingerprint: {gds} has layers in neither list: {', '.join(sorted(unknown))}")
    lines = []
    for layer, datatype, index in sorted(layers):
        count, digest = layer_digest(layout, top, index, threads)
        if count:
            lines.append(f"{layer}/{datatype} {BASE_LAYERS[layer]} {count} {digest}")
    total = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    return total, lines


# CELLS
def placed_cells(def_file):
    with open(def_file) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    cells = []
    for entry in section.split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not match:
            sys.exit(f"fingerprint: {def_file}: a component without a place: {entry[:80]}")
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return sorted(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True, help="DIR/LEVEL: writes DIR/LEVEL.cells and DIR/LEVEL.base.sha256")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    args = parser.parse_args()

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    cells = placed_cells(args.def_file)
    with open(args.out + ".cells", "w") as handle:
        for name, master, x, y, orient in cells:
            handle.write(f"{name} {master} {x:.3f} {y:.3f} {orient}\n")

    total, lines = base_digest(args.gds, args.threads)
    with open(args.out + ".base.sha256", "w") as handle:
        handle.write(f"{total}  base layers of {os.path.basename(args.gds)}\n")
        handle.write("\n".join(lines) + "\n")
    print(f"fingerprint: {len(cells)} cells, base layers {total}")


if __name__ == "__main__":
    main()
