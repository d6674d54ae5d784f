#!/usr/bin/env python3
"""Writes a level's final GDS from its merged GDS with each cell defined once.

The flow's merge reads the stream files one after the other into one layout,
and KLayout adds a cell that a later file defines again to the cell already
there, so that cell holds both definitions. Each such cell gets back the
definition of the first file that holds it, once the other copies are shown
to add no geometry.

Run with the Python that has the klayout module:
scripts/gds_once.py VARS [--merged GDS] [--out GDS] [--stamp FILE] [--threads N]
where VARS is the vars.sh that ORFS wrote for the level.
"""

import argparse
import collections
import hashlib
import os
import shlex
import sys
import time

import klayout.db as db


def read_vars(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("export "):
                words = shlex.split(line[len("export "):])
                if words and "=" in words[0]:
                    name, value = words[0].split("=", 1)
                    values[name] = os.path.expandvars(value)
    return values


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp_text(merged, out):
    return "".join(f"{file_digest(path)} {path}\n" for path in (merged, os.path.abspath(__file__), out))


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def content(layout, cell):
    """Shapes by layer and instances by child name, as multisets."""
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = str(layout.get_info(index))
        for shape in cell.shapes(index).each():
            shapes[(info, str(shape))] += 1
    instances = collections.Counter()
    for instance in cell.each_inst():
        array = str(instance.cell_inst).split(" ", 1)[1]
        instances[(layout.cell(instance.cell_index).name, array)] += 1
    return shapes, instances


def is_empty(counts):
    return not counts[0] and not counts[1]


def layer_regions(layout, cell, store):
    regions = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index), store)
        if not region.is_empty():
            regions[(layout.get_info(index).layer, layout.get_info(index).datatype)] = region
    return regions


THREADS = 1


def xor_area(first, second, first_cell, second_cell):
    """Area of the XOR per layer of two cells flattened, in dbu2."""
    store = db.DeepShapeStore()
    store.threads = THREADS
    one = layer_regions(first, first_cell, store)
    two = layer_regions(second, second_cell, store)
    areas = {}
    for layer in sorted(set(one) | set(two)):
        a = one.get(layer, db.Region())
        b = two.get(layer, db.Region())
        areas[layer] = (a ^ b).area()
    return areas


def copy_definition(target, cell, source, source_cell):
    cell.clear()
    for index in source.layer_indexes():
        shapes = source_cell.shapes(index)
        if shapes.is_empty():
            continue
        into = cell.shapes(target.layer(source.get_info(index)))
        for shape in shapes.each():
            into.insert(shape)
    for instance in source_cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = target.cell(source.cell(instance.cell_index).name).cell_index()
        cell.insert(array)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vars", help="the level's vars.sh, as ORFS writes it")
    parser.add_argument("--merged", help="the merged GDS (default: the flow's GDS_MERGED_FILE)")
    parser.add_argument("--out", help="the GDS to write (default: the flow's GDS_FINAL_FILE)")
    parser.add_argument("--stamp", help="digests of the merged GDS, this script and the GDS written; "
                                        "the step does nothing while they hold")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    global THREADS
    THREADS = args.threads
    settings = read_vars(args.vars)
    design = settings.get("DESIGN_NAME")
    merged_path = args.merged or settings.get("GDS_MERGED_FILE")
    out_path = args.out or settings.get("GDS_FINAL_FILE")
    # the same files, in the same order, as do-gds-merged reads
    sources = (settings.get("GDSOAS_FILES", "") + " " + settings.get("WRAPPED_GDSOAS", "")).split()
    if not design or not merged_path or not out_path or not sources:
        sys.exit(f"gds_once: FAIL {args.vars} lacks DESIGN_NAME, the merged or final GDS, or GDSOAS_FILES")
    missing = [path for path in [merged_path] + sources if not os.path.exists(path)]
    if missing:
        sys.exit(f"gds_once: FAIL no {', '.join(missing)}")
    if args.stamp and os.path.exists(args.stamp) and os.path.exists(out_path):
        with open(args.stamp) as handle:
            if handle.read() == stamp_text(merged_path, out_path):
                print(f"gds_once: {out_path} is written from {merged_path} already")
                return
    start = time.time()

    merged = read_layout(merged_path)
    if not merged.has_cell(design):
        sys.exit(f"gds_once: FAIL {merged_path} has no cell {design}")
    inputs = [(os.path.basename(path), read_layout(path)) for path in sources]
    before = len(list(merged.each_cell()))
    top_before = content(merged, merged.cell(design))
    print(f"gds_once: {merged_path}: {before} cells, {len(sources)} stream files merged")

    # every cell whose content is not that of the first file to define it
    rewritten = collections.Counter()
    failures = []
    for cell in list(merged.each_cell()):
        if cell.name == design:
            continue
        owners = [(name, layout) for name, layout in inputs if layout.has_cell(cell.name)]
        if not owners:
            continue
        first_name, first = owners[0]
        first_cell = first.cell(cell.name)
        have = content(merged, cell)
        want = content(first, first_cell)
        if have == want:
            continue
        if any(want[part][key] > have[part][key] for part in (0, 1) for key in want[part]):
            failures.append(f"{cell.name} lacks part of its definition in {first_name}")
            continue
        extra = [area for area in xor_area(merged, first, cell, first_cell).values() if area]
        if extra:
            failures.append(f"{cell.name}: its other copies add geometry on {len(extra)} layers to {first_name}'s")
            continue
        copy_definition(merged, cell, first, first_cell)
        kind = " and ".join(name for name, _ in owners) if len(owners) > 1 else f"{first_name} and the DEF"
        rewritten[kind] += 1
    if failures:
        for text in failures:
            print(f"gds_once: FAIL {text}")
        sys.exit(1)

    # children that only the other copies used
    dropped = 0
    for cell in list(merged.top_cells()):
        if cell.name != design:
            dropped += 1
            merged.prune_cell(cell.cell_index(), -1)
    after = len(list(merged.each_cell()))
    for kind, count in sorted(rewritten.items()):
        print(f"gds_once: {count} cells defined once, from {kind.split(' and ')[0]} (held by {kind})")
    print(f"gds_once: {before} cells before, {after} after ({dropped} unused top cells pruned)")

    # holds every library cell to its first definition, and the design cell as it was
    wrong = [cell.name for cell in merged.each_cell() if cell.name != design and any(
        layout.has_cell(cell.name) for _, layout in inputs) and content(merged, cell) != content(
        *next((layout, layout.cell(cell.name)) for _, layout in inputs if layout.has_cell(cell.name)))]
    if wrong:
        sys.exit(f"gds_once: FAIL {len(wrong)} cells differ from their first definition, first {wrong[0]}")
    if content(merged, merged.cell(design)) != top_before:
        sys.exit(f"gds_once: FAIL the content of {design} changed")

    # the flattened design, old against new, on every layer
    original = read_layout(merged_path)
    areas = xor_area(original, merged, original.cell(design), merged.cell(design))
    changed = {layer: area for layer, area in areas.items() if area}
    print(f"gds_once: XOR of {design} flattened, old against new: {len(areas)} layers, {len(changed)} differ")
    if changed:
        for (layer, datatype), area in sorted(changed.items()):
            print(f"gds_once: FAIL layer {layer}/{datatype}: {area * merged.dbu ** 2:.6f} um2 differ")
        sys.exit(1)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    merged.write(out_path, options)
    if args.stamp:
        os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
        with open(args.stamp, "w") as handle:
            handle.write(stamp_text(merged_path, out_path))
    print(f"gds_once: wrote {out_path} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
