#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db

# Metal and via layers of a metal-only change, by GDS layer number, every datatype
METAL_LAYERS = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
                66: "Via4", 67: "Metal5", 125: "TopVia1"}
MASK_ORDER = [8, 19, 10, 29, 30, 49, 50, 66, 67, 125]

# TopMetal1 carries the grid and TopMetal2 belongs to the chip, so neither may change.
HELD_LAYERS = {126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}


def layer_names():
    """Names of the kit's layer map, by (layer, datatype)."""
    candidates = sorted(glob.glob(os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout",
                                               "tech", "*.lyp")))
    candidates.append(os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "sg13g2.lyp"))
    for path in candidates:
        if os.path.isfile(path):
            with open(path) as handle:
                text = handle.read()
            names = {}
            for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
                match = re.match(r"^(\d+)/(\d+)", source.strip())
                if match:
                    names[(int(match.group(1)), int(match.group(2)))] = name.strip()
            if names:
                return path, names
    return None, {}


class Side:
    """One layout, its top cell and its layers by (layer, datatype)."""

    def __init__(self, path, top_name):
        self.layout = db.Layout()
        self.layout.read(path)
        tops = [cell for cell in self.layout.top_cells() if top_name in (None, cell.name)]
        if len(tops) != 1:
            raise RuntimeError(f"{path}: {len(tops)} top cells match {top_name or 'any'}")
        self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

    def flat(self, pair, region=None):
        """Flattened polygons of a layer, only those that touch region if one is given."""
        if pair not in self.layers:
            return db.Region()
        if region is None:
            return db.Region(self.top.begin_shapes_rec(self.layers[pair]))
        iterator = db.RecursiveShapeIterator(self.layout, self.top, self.layers[pair], region, False)
        return db.Region(iterator)

    def labels(self, pair, region=None):
        """Flattened labels of a layer as (string, x, y), only within region if one is given."""
        found = set()
        if pair not in self.layers or (region is not None and region.is_empty()):
            return found
        if region is None:
            iterator = self.top.begin_shapes_rec(self.layers[pair])
        else:
            iterator = db.RecursiveShapeIterator(self.layout, self.top, self.layers[pair], region, False)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            if region is None or region.interacting(db.Region(text.bbox().enlarged(1))).count():
                found.add((text.string, text.x, text.y))
            iterator.next()
        return found


def own_texts(cell, index):
    return {(shape.text.string, shape.text.x, shape.text.y) for shape in cell.shapes(index).each(db.Shapes.STexts)}


def instance_key(inst):
    array = (str(inst.a), str(inst.b), inst.na, inst.nb) if inst.is_regular_array() else None
    return (inst.cell.name, str(inst.cplx_trans), array)


def same_cells(before, after):
    """Names of the cells below the tops whose whole content is the same in both layouts."""
    verdicts = {}
    pairs = sorted(set(before.layers) | set(after.layers))

    def same(name):
        if name in verdicts:
            return verdicts[name]
        cell_a = before.layout.cell(name)
        cell_b = after.layout.cell(name)
        verdict = cell_a is not None and cell_b is not None
        if verdict:
            for pair in pairs:
                index_a = before.layers.get(pair)
                index_b = after.layers.get(pair)
                region_a = db.Region(cell_a.shapes(index_a)) if index_a is not None else db.Region()
                region_b = db.Region(cell_b.shapes(index_b)) if index_b is not None else db.Region()
                texts_a = own_texts(cell_a, index_a) if index_a is not None else set()
                texts_b = own_texts(cell_b, index_b) if index_b is not None else set()
                if not (region_a ^ region_b).is_empty() or texts_a != texts_b:
                    verdict = False
                    break
        if verdict:
            children_a = Counter(instance_key(inst) for inst in cell_a.each_inst())
            children_b = Counter(instance_key(inst) for inst in cell_b.each_inst())
            verdict = children_a == children_b and all(same(key[0]) for key in children_a)
        verdicts[name] = verdict
        return verdict

    for cell in before.layout.each_cell():
        if cell.cell_index() != before.top.cell_index():
            same(cell.name)
    return {name for name, verdict in verdicts.items() if verdict}


def differences_by_hierarchy(before, after, pairs):
    """XOR and label differences of each layer, flattened only where the two layouts can differ.

    Outside the top cells' own differing shapes and the extents of the instances that are not common to both
    tops, the flattened layouts are the same. The exact XOR is taken of the flattened shapes within that area."""
    same = same_cells(before, after)
    instances_a = Counter()
    instances_b = Counter()
    placed = {}
    for side, counter in ((before, instances_a), (after, instances_b)):
        for inst in side.top.each_inst():
            key = instance_key(inst)
            counter[key] += 1
            placed.setdefault((id(side), key), inst)
    odd = []
    for side, counter, other in ((before, instances_a, instances_b), (after, instances_b, instances_a)):
        for key, count in counter.items():
            if key[0] not in same or count != other.get(key, 0):
                odd.append((side, placed[(id(side), key)]))
    differences = {}
    for pair in pairs:
        area = db.Region()
        label_area = db.Region()
        for side in (before, after):
            if pair not in side.layers:
                continue
            index = side.layers[pair]
            for owner, inst in odd:
                if owner is side and not inst.cell.bbox(index).empty():
                    area.insert(inst.bbox(index))
                    label_area.insert(inst.bbox(index).enlarged(1))
        index_a = before.layers.get(pair)
        index_b = after.layers.get(pair)
        own_a = db.Region(before.top.shapes(index_a)) if index_a is not None else db.Region()
        own_b = db.Region(after.top.shapes(index_b)) if index_b is not None else db.Region()
        area += own_a ^ own_b
        texts_a = own_texts(before.top, index_a) if index_a is not None else set()
        texts_b = own_texts(after.top, index_b) if index_b is not None else set()
        for _, x, y in texts_a ^ texts_b:
            label_area.insert(db.Box(x - 1, y - 1, x + 1, y + 1))
        area.merge()
        label_area.merge()
        region = db.Region()
        if not area.is_empty():
            region = (before.flat(pair, area) ^ after.flat(pair, area)) & area
        labels = before.labels(pair, label_area) ^ after.labels(pair, label_area)
        differences[pair] = (region, len(labels))
    return differences, len(odd), len(same)


def differences_flat(before, after, pairs, threads, tile):
    """XOR of the flattened layouts in tiles, on several threads, with the labels compared whole."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.dbu = before.layout.dbu
    processor.frame = before.top.dbbox() + after.top.dbbox()
    empty = db.Layout()
    empty.dbu = before.layout.dbu
    empty_top = empty.create_cell("empty")
    empty_index = empty.layer()
    results = {}
    script = []
    for number, pair in enumerate(pairs):
        for name, side in (("a", before), ("b", after)):
            if pair in side.layers:
                processor.input(f"{name}{number}", side.top.begin_shapes_rec(side.layers[pair]))
            else:
                processor.input(f"{name}{number}", empty_top.begin_shapes_rec(empty_index))
        results[pair] = db.Region()
        processor.output(f"x{number}", results[pair])
        script.append(f"_output(x{number}, a{number} ^ b{number}, true)")
    processor.queue(";".join(script))
    processor.execute("mask XOR")
    return {pair: (results[pair], len(before.labels(pair) ^ after.labels(pair))) for pair in pairs}


def main():
    parser = argparse.ArgumentParser(description="Layer by layer XOR of two GDS files, for a metal-only change")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", help="top cell of both, by default each layout's only top cell")
    parser.add_argument("--out", help="file for the table of the layers that differ")
    parser.add_argument("--flat", action="store_true",
                        help="XOR the whole flattened layouts in tiles rather than where they can differ")
    parser.add_argument("--threads", type=int, default=4, help="threads of the flat XOR")
    parser.add_argument("--tile", type=float, default=250.0, help="tile size of the flat XOR, in um")
    arguments = parser.parse_args()
    started = time.time()
    lines = []

    def report(line):
        print(line)
        lines.append(line)

    def finish(missed):
        verdict = "metal and via layers alone differ" if not missed else f"{missed} missed"
        report(f"MASK CHECK: {arguments.after} against {arguments.before}, {verdict}")
        if arguments.out:
            with open(arguments.out, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return 1 if missed else 0

    # LAYOUTS
    map_file, names = layer_names()
    if not names:
        report("MISS   no layer map: no sg13g2 .lyp in the PDK or the flow platform")
        return finish(1)
    try:
        before = Side(arguments.before, arguments.top)
        after = Side(arguments.after, arguments.top)
    except RuntimeError as error:
        report(f"MISS   cannot read the layouts: {error}")
        return finish(1)
    if abs(before.layout.dbu - after.layout.dbu) > 1e-12:
        report(f"MISS   database units differ: {before.layout.dbu} and {after.layout.dbu} um")
        return finish(1)
    dbu = before.layout.dbu
    report(f"Layer map {map_file}, top cells {before.top.name} and {after.top.name}, dbu {dbu} um")
    pairs = sorted(set(before.layers) | set(after.layers))

    # XOR
    if arguments.flat:
        differences = differences_flat(before, after, pairs, arguments.threads, arguments.tile)
        method = f"flat, {arguments.threads} threads, tiles of {arguments.tile:g} um"
    else:
        differences, odd, same = differences_by_hierarchy(before, after, pairs)
        method = f"{same} cells alike in both, {odd} top-level instances not common to both"

    # TABLE
    report(f"{'layer':<22} {'GDS':>8} {'difference um2':>15} {'polygons':>9} {'labels':>7}  class")
    changed_metal = []
    held = []
    base_layers = []
    for pair in pairs:
        region, label_changes = differences[pair]
        region.merge()
        if region.is_empty() and not label_changes:
            continue
        name = names.get(pair, f"{pair[0]}/{pair[1]}")
        if pair[0] in METAL_LAYERS:
            kind = "metal"
            changed_metal.append(pair)
        elif pair[0] in HELD_LAYERS:
            kind = "MISS held"
            held.append(name)
        else:
            kind = "MISS base"
            base_layers.append(name)
        report(f"{name:<22} {pair[0]:>4}/{pair[1]:<3} {region.area() * dbu * dbu:>15.3f} {region.count():>9} "
               f"{label_changes:>7}  {kind}")
    if not changed_metal and not held and not base_layers:
        report("(no layer differs)")

    # VERDICT
    missed = 0
    if base_layers:
        report(f"MISS   layers below Metal1 differ: {', '.join(base_layers)}")
        missed += 1
    else:
        report("ok     layers below Metal1: none differs")
    if held:
        report(f"MISS   TopMetal1, TopVia2 and TopMetal2: {', '.join(held)} differ")
        missed += 1
    else:
        report("ok     TopMetal1, TopVia2 and TopMetal2: none differs")
    masks = [METAL_LAYERS[number] for number in MASK_ORDER if any(pair[0] == number for pair in changed_metal)]
    report(f"INFO   metal and via masks to order: {', '.join(masks) if masks else 'none'} "
           f"({len(masks)} of {len(MASK_ORDER)})")
    report(f"INFO   {len(pairs)} layers compared in {time.time() - started:.0f} s ({method})")
    return finish(missed)


if __name__ == "__main__":
    sys.exit(main())
