#!/usr/bin/env python3
"""The macros' area of a layout, for the kit's DRC decks.

    macro_drc.py cut GDS OUT.gds --top TOP --macros N [--margin UM]
    macro_drc.py pair MASTER OUT.gds
    macro_drc.py lone AREA.gds OUT_DIR
    macro_drc.py count RUN_DIR --log LOG [--alone RUN_DIR ...]

cut writes a layout whose top cell MACRO_AREA holds every SRAM macro of the kit (cells named
RM_IHPSG13_*) placed in TOP, whole, with what of TOP touches a macro's outline grown by the margin,
also whole: any cell but a via as an instance, and the wiring (TOP's own shapes and its via cells,
VIA_*) merged on each drawn layer, each merged polygon that touches a window kept entire. Nothing is
clipped, so the cut adds no edge of its own.

pair writes a broken input: two of the kit's MASTER (from $PDK_ROOT) back to back with no seam, R0
below and MX above, top cell PAIR, as the lane SRAM rows stood before the seams.

lone writes, for each macro master in the cut, OUT_DIR/MASTER.gds with that master alone (top cell
LONE), from the cut's own copy of it: one instance in each orientation that the cut uses, 50 um apart,
so that a marker of a macro's own layout in any orientation used is told apart. (In deep mode the
kit's extra rules gave four M2.c1 markers inside two RM_IHPSG13_2P_512x32_c2_bm_bist stacked R0 under
MX, 160 um from where they meet, and none on either alone, on both side by side or in flat mode; no
macro area of a layout has given them.)

count reads the markers that the kit's run_drc.py merged into RUN_DIR/*_full.lyrdb, and from its log
the tables that ended and the extra rules' count. A
marker that the same rule also gives, in the same cell and at the same place there, in a run on the
macro masters alone (--alone) comes from the kit's macro and deck without the layout, and is listed as
such; every other marker is a miss. It exits 1 on a miss and on a run that did not end: an exception in the log (run_drc.py
reports a pass even where a table's KLayout was killed), no end of the run or of any of the 37
main tables, no merged report, or no count of the extra rules (unless --no-extra says they were
left out). A run on
a master alone has its log at RUN_DIR.log.
"""
import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

MACRO_PREFIX = "RM_IHPSG13_"
VIA_PREFIX = "VIA_"
LONE_SPACE_UM = 50.0
# The main rules' tables that the kit's run_drc.py runs with --no_density; each must end.
MAIN_TABLES = set("""activ activfiller angle cont contbar copperpillar forbidden gatpoly gatpolyfiller latchup lbe
    metal1 metaln metalnfiller metalslits mim nbulay npnsubstratetie nwell offgrid pad passiv pin psd pwellblock
    schottkydiode sealring solderbump thickgateox topmetal1 topmetal1filler topmetal2 topmetal2filler topvia1
    topvia2 via1 vian""".split())


def cut(arguments):
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"MISS   cannot read {arguments.gds}: {error}")
        return 1
    top = layout.cell(arguments.top)
    if top is None:
        print(f"MISS   {arguments.gds} has no cell {arguments.top}")
        return 1
    dbu = layout.dbu
    margin = int(round(arguments.margin / dbu))

    macros = [inst for inst in top.each_inst() if inst.cell.name.startswith(MACRO_PREFIX)]
    if len(macros) != arguments.macros:
        print(f"MISS   {len(macros)} SRAM macros in {arguments.top}, {arguments.macros} expected")
        return 1

    windows = [inst.bbox().enlarged(margin, margin) for inst in macros]
    window_region = db.Region()
    for window in windows:
        window_region.insert(window)

    # The cut is a new top cell in the same layout, written alone with the cells below it. Macros and
    # any cell but a via touching a window are kept as instances, whole.
    area = layout.create_cell("MACRO_AREA")
    instances = 0
    for inst in top.each_inst():
        if inst.cell.name.startswith(VIA_PREFIX):
            continue
        box = inst.bbox()
        if not any(box.touches(window) for window in windows):
            continue
        area.insert(inst.cell_inst.dup())
        instances += 1

    # The wiring, the top cell's own shapes with its vias, is merged on each drawn layer, and every
    # merged polygon that touches a window is kept whole: a wire then keeps the metal of its vias and
    # of its segments outside the window, and no stub is cut short. Pins and labels (datatypes other
    # than 0) are kept where their shape touches a window.
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        target = area.shapes(index)
        if info.datatype == 0:
            wiring = top.begin_shapes_rec(index)
            wiring.unselect_cells([cell.cell_index() for cell in layout.each_cell()
                                   if cell is not top and not cell.name.startswith(VIA_PREFIX)])
            kept = db.Region(wiring).merged().interacting(window_region)
            target.insert(kept)
            shapes += kept.count()
        else:
            for shape in top.shapes(index).each():
                box = shape.bbox()
                if any(box.touches(window) for window in windows):
                    target.insert(shape)
                    shapes += 1

    options = db.SaveLayoutOptions()
    options.clear_cells()
    options.add_cell(area.cell_index())
    layout.write(arguments.out, options)
    print(f"cut    {len(macros)} macros, {instances} instances and {shapes} shapes within "
          f"{arguments.margin:g} um of a macro, into {arguments.out}")
    return 0


def pair(arguments):
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "gds",
                        arguments.master + ".gds")
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(arguments.master)
    if cell is None:
        print(f"MISS   no cell {arguments.master} in {path}")
        return 1
    # The GDS reaches 0.225 um below the LEF outline's south edge; its north edge is the outline's.
    height = cell.bbox().top
    both = layout.create_cell("PAIR")
    both.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Trans.R0, 0, 0)))
    both.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Trans.M0, 0, 2 * height)))
    options = db.SaveLayoutOptions()
    options.clear_cells()
    options.add_cell(both.cell_index())
    layout.write(arguments.out, options)
    print(f"pair   two {arguments.master} back to back at {height * layout.dbu:.3f} um, into {arguments.out}")
    return 0


def lone(arguments):
    layout = db.Layout()
    layout.read(arguments.area)
    orients = collections.defaultdict(set)
    for inst in layout.top_cell().each_inst():
        if inst.cell.name.startswith(MACRO_PREFIX):
            orients[inst.cell.name].add(inst.trans.rot)
    if not orients:
        print(f"MISS   no SRAM macro in {arguments.area}")
        return 1
    os.makedirs(arguments.out_dir, exist_ok=True)
    space = int(round(LONE_SPACE_UM / layout.dbu))
    for master, codes in sorted(orients.items()):
        cell = layout.cell(master)
        alone = layout.create_cell("LONE")
        step = cell.bbox().width() + space
        for number, code in enumerate(sorted(codes)):
            alone.insert(db.CellInstArray(cell.cell_index(), db.Trans(code % 4, code >= 4, number * step, 0)))
        options = db.SaveLayoutOptions()
        options.clear_cells()
        options.add_cell(alone.cell_index())
        layout.write(os.path.join(arguments.out_dir, master + ".gds"), options)
        alone.delete()
        names = ", ".join(db.Trans(code % 4, code >= 4, 0, 0).to_s().split()[0] for code in sorted(codes))
        print(f"lone   {master} in {names}, {LONE_SPACE_UM:g} um apart")
    return 0


def top_trans(database, item):
    """The transformation from an item's cell into the top cell, where the report gives one."""
    cell = database.cell_by_id(item.cell_id())
    if cell is None:
        return db.DCplxTrans()
    for reference in cell.each_reference():
        return reference.trans
    return db.DCplxTrans()


def read_markers(run_dir, log_path):
    """Markers of a run as (rule, cell, values) -> [place], and the tables that ended, or None with a
    MISS line printed."""
    try:
        with open(log_path, errors="replace") as log:
            text = log.read()
    except OSError as error:
        print(f"MISS   cannot read {log_path}: {error}")
        return None, 0
    for failure in ("generated an exception", "Traceback", "non-zero exit status"):
        if failure in text:
            print(f"MISS   the kit's deck failed in {log_path}: '{failure}'")
            return None, 0
    if "Total DRC Run time" not in text:
        print(f"MISS   the kit's deck did not end in {log_path}")
        return None, 0
    tables = set(re.findall(r"KLayout DRC run for tables '(\w+)' completed", text))
    missing = sorted(MAIN_TABLES - tables)
    if missing:
        print(f"MISS   {len(missing)} tables of the main rules did not end in {log_path}: {', '.join(missing)}")
        return None, 0
    files = sorted(glob.glob(os.path.join(run_dir, "*_full.lyrdb")))
    if len(files) != 1:
        print(f"MISS   {len(files)} merged reports (*_full.lyrdb) in {run_dir}, one expected")
        return None, 0
    markers = collections.defaultdict(list)
    for path in files:
        database = rdb.ReportDatabase("")
        try:
            database.load(path)
        except RuntimeError as error:
            print(f"MISS   cannot read {path}: {error}")
            return None, 0
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            cell = database.cell_by_id(item.cell_id())
            values = tuple(value.to_s() for value in item.each_value())
            place = "no place given"
            for value in item.each_value():
                box = None
                if value.is_box():
                    box = value.box()
                elif value.is_polygon():
                    box = value.polygon().bbox()
                elif value.is_edge_pair():
                    box = value.edge_pair().bbox()
                elif value.is_edge():
                    box = value.edge().bbox()
                if box is not None:
                    centre = top_trans(database, item) * box.center()
                    place = f"({centre.x:.3f}, {centre.y:.3f})"
                    break
            markers[(rule, cell.name if cell else "", values)].append(place)
    return markers, len(tables)


def extra_count(log_path):
    found = None
    try:
        with open(log_path, errors="replace") as log:
            for line in log:
                match = re.match(r"Number of DRC errors for maximum rule set: (\d+)", line)
                if match:
                    found = int(match.group(1))
    except OSError as error:
        print(f"MISS   cannot read {log_path}: {error}")
        return None
    if found is None:
        print(f"MISS   no count of the extra rules in {log_path}: the extra deck did not end")
    return found


def count(arguments):
    markers, tables = read_markers(arguments.run_dir, arguments.log)
    if markers is None:
        return 1
    extra = "not run" if arguments.no_extra else extra_count(arguments.log)
    if extra is None:
        return 1
    own = set()
    for run_dir in arguments.alone or []:
        # A run on a master alone, RUN_DIR, has its log beside it as RUN_DIR.log.
        alone, _ = read_markers(run_dir, run_dir.rstrip("/") + ".log")
        if alone is None or not arguments.no_extra and extra_count(run_dir.rstrip("/") + ".log") is None:
            return 1
        own.update(alone)
    design = collections.defaultdict(list)
    kit = collections.defaultdict(list)
    for (rule, cell, values), places in markers.items():
        (kit if (rule, cell, values) in own else design)[rule].extend(places)
    for rule, places in sorted(kit.items()):
        print(f"KIT    rule {rule}: {len(places)} markers, each also on the macro master alone in the same "
              f"orientations, one at {places[0]} um")
    for rule, places in sorted(design.items()):
        print(f"MISS   rule {rule}: {len(places)} markers, one at {places[0]} um")
    if not design:
        rules = "" if arguments.no_extra else " and the extra rules"
        print(f"ok     no marker beyond those on the kit's macros alone, in {tables} tables{rules}")
    print(f"MACRO DRC CHECK: {tables} tables, extra rules {extra}, "
          f"{sum(len(p) for p in design.values())} markers of the layout, "
          f"{sum(len(p) for p in kit.values())} also on the kit's macros alone, {len(design)} missed")
    return 1 if design else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    verbs = parser.add_subparsers(dest="verb", required=True)
    c = verbs.add_parser("cut")
    c.add_argument("gds")
    c.add_argument("out")
    c.add_argument("--top", required=True)
    c.add_argument("--macros", type=int, required=True, help="number of SRAM macros expected")
    c.add_argument("--margin", type=float, default=5.0, help="um around each macro, 5 by default")
    pair_parser = verbs.add_parser("pair")
    pair_parser.add_argument("master")
    pair_parser.add_argument("out")
    lone_parser = verbs.add_parser("lone")
    lone_parser.add_argument("area")
    lone_parser.add_argument("out_dir")
    n = verbs.add_parser("count")
    n.add_argument("run_dir")
    n.add_argument("--log", required=True, help="run_drc.py's log, with the extra rules' count")
    n.add_argument("--alone", action="append", help="a run on a macro master alone, its log at RUN_DIR.log")
    n.add_argument("--no-extra", action="store_true", help="the runs left the extra rules out")
    arguments = parser.parse_args()
    return {"cut": cut, "pair": pair, "lone": lone, "count": count}[arguments.verb](arguments)


if __name__ == "__main__":
    sys.exit(main())
