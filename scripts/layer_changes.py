"""Lists the metal and via layers whose drawn area differs between two GDS files of a level."""
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fingerprint import BASE_LAYERS, METAL_LAYERS, TileDigests, TILE_UM  # noqa: E402


def tiles(gds, threads):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in METAL_LAYERS and info.layer not in BASE_LAYERS:
            sys.exit(f"layer changes: {gds} has an unknown layer {info.layer}/{info.datatype}")
        name = METAL_LAYERS.get(info.layer) or BASE_LAYERS[info.layer]
        shapes = top.begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.SAll - db.Shapes.STexts
        if shapes.at_end():
            result[f"{info.layer}/{info.datatype} {name}"] = {}
            continue
        receiver = TileDigests()
        tiler = db.TilingProcessor()
        tiler.input("shapes", shapes)
        tiler.dbu = layout.dbu
        tiler.tile_size(TILE_UM, TILE_UM)
        tiler.tile_origin(0.0, 0.0)
        tiler.threads = threads
        tiler.output("out", receiver)
        tiler.queue("_output(out, shapes.merged & _tile, false)")
        tiler.execute("layer changes")
        result[f"{info.layer}/{info.datatype} {name}"] = receiver.tiles
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    args = parser.parse_args()

    before = tiles(args.before, args.threads)
    after = tiles(args.after, args.threads)
    lines = [f"{'layer':22s} {'polygons before':>15s} {'polygons after':>14s} {'tiles changed':>13s} of {TILE_UM:.0f} um"]
    changed_layers = []
    base_changed = []
    for layer in sorted(set(before) | set(after), key=lambda text: int(text.split("/")[0])):
        old = before.get(layer, {})
        new = after.get(layer, {})
        changed = sum(1 for tile in set(old) | set(new) if old.get(tile) != new.get(tile))
        count = lambda found: sum(polygons for polygons, _ in found.values())
        lines.append(f"{layer:22s} {count(old):15d} {count(new):14d} {changed:13d}")
        if changed:
            changed_layers.append(layer.split()[1])
            if int(layer.split("/")[0]) not in METAL_LAYERS:
                base_changed.append(layer.split()[1])
    lines.append(f"changed: {' '.join(changed_layers) or 'none'}")
    lines.append(f"base layers changed: {' '.join(base_changed) or 'none'}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-2:]))
    if base_changed:
        sys.exit(1)


if __name__ == "__main__":
    main()
