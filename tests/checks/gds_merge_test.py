#!/usr/bin/env python3
# Failure tests of the GDS merge and the flat comparison

import argparse
import os
import shutil
import subprocess
import sys

import klayout.db as db

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MERGE = os.path.join(PROJECT, "scripts", "gds_merge")
COMPARE = os.path.join(PROJECT, "scripts", "gds_compare")
DBU = 0.00025


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)
    return path


def cell(layout, name):
    return layout.cell(name) or layout.create_cell(name)


# Add one definition of each small cell to a layout; a cell that is there already gets a second copy
def inverter(layout, name="INVx1_TEST", moved=0):
    inv = cell(layout, name)
    inv.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 648, 1080))
    inv.shapes(layout.layer(2, 0)).insert(db.Box(100 + moved, 100, 200 + moved, 900))
    inv.shapes(layout.layer(2, 251)).insert(db.Text("A", db.Trans(150, 500)))
    return inv


def buffer(layout):
    buf = cell(layout, "BUFx2_TEST")
    buf.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 864, 1080))
    buf.shapes(layout.layer(2, 0)).insert(db.Box(300, 100, 400, 900))
    return buf


def via(layout):
    via = cell(layout, "VIA_V23")
    via.shapes(layout.layer(2, 0)).insert(db.Box(-40, -40, 40, 40))
    via.shapes(layout.layer(3, 0)).insert(db.Box(-40, -40, 40, 40))
    return via


def lane(layout, inverter_name="INVx1_TEST"):
    block = cell(layout, "lane_block")
    inv = layout.cell(inverter_name)
    for x in (0, 2000, 4000):
        block.insert(db.CellInstArray(inv.cell_index(), db.Trans(x, 0)))
    block.insert(db.CellInstArray(layout.cell("VIA_V23").cell_index(), db.Trans(150, 1500)))
    block.shapes(layout.layer(3, 0)).insert(db.Box(0, 1460, 6000, 1540))
    return block


def tile(layout):
    top = cell(layout, "tile_top")
    block = layout.cell("lane_block")
    for x in (0, 10000):
        top.insert(db.CellInstArray(block.cell_index(), db.Trans(x, 0)))
    top.insert(db.CellInstArray(layout.cell("INVx1_TEST").cell_index(), db.Trans(20000, 0)))
    top.insert(db.CellInstArray(layout.cell("BUFx2_TEST").cell_index(), db.Trans(22000, 0)))
    top.insert(db.CellInstArray(layout.cell("VIA_V23").cell_index(), db.Trans(20150, 1500)))
    top.shapes(layout.layer(3, 0)).insert(db.Box(0, 3000, 24000, 3080))
    return top


def new_layout():
    layout = db.Layout()
    layout.dbu = DBU
    return layout


# The small kit, the lane and the tile as the flow merges them, with the lane's inverter and via stacked on the
# tile's own
def small_inputs(folder):
    paths = {}
    kit = new_layout()
    inverter(kit)
    buffer(kit)
    paths["kit"] = write(kit, os.path.join(folder, "kit.gds"))

    block = new_layout()
    inverter(block)
    via(block)
    lane(block)
    paths["lane"] = write(block, os.path.join(folder, "lane.gds"))

    moved = new_layout()
    inverter(moved, moved=8)
    via(moved)
    lane(moved)
    paths["lane_moved"] = write(moved, os.path.join(folder, "lane_moved.gds"))

    raw = new_layout()
    inverter(raw)
    buffer(raw)
    via(raw)
    lane(raw)
    tile(raw)
    inverter(raw)
    via(raw)
    paths["tile"] = write(raw, os.path.join(folder, "tile.gds"))

    conflict = new_layout()
    inverter(conflict)
    buffer(conflict)
    via(conflict)
    lane(conflict)
    tile(conflict)
    inverter(conflict, moved=8)
    via(conflict)
    paths["tile_conflict"] = write(conflict, os.path.join(folder, "tile_conflict.gds"))

    for name, moved in (("tile_renamed", 0), ("tile_renamed_moved", 8)):
        renamed = new_layout()
        inverter(renamed)
        buffer(renamed)
        via(renamed)
        inverter(renamed, "INVx1_TEST$1", moved)
        lane(renamed, "INVx1_TEST$1")
        tile(renamed)
        paths[name] = write(renamed, os.path.join(folder, name + ".gds"))

    broken = os.path.join(folder, "broken.gds")
    with open(broken, "wb") as handle:
        handle.write(b"\x00\x06\x00\x02\x02\x58" + b"not a stream" * 10)
    paths["broken"] = broken
    return paths


# A copy of a GDS with one change: the first drawn shape of a cell erased, one label moved, or one layer emptied
def changed_copy(source, target, change, cell_name=None, layer=None):
    layout = db.Layout()
    layout.read(source)
    if change == "erase_shape":
        target_cell = layout.cell(cell_name)
        shapes = target_cell.shapes(layout.find_layer(*layer))
        shape = next(shape for shape in shapes.each() if not shape.is_text())
        print("  erasing %s on %d/%d of %s" % (shape.to_s(), layer[0], layer[1], cell_name))
        shapes.erase(shape)
    elif change == "move_label":
        shapes = layout.cell(cell_name).shapes(layout.find_layer(*layer))
        shape = next(shape for shape in shapes.each() if shape.is_text())
        shape.text = shape.text.moved(4, 0)
    elif change == "empty_layer":
        index = layout.find_layer(*layer)
        for each in layout.each_cell():
            each.shapes(index).clear()
    return write(layout, target)


def run_case(name, command, expect_rc, expect_text):
    result = subprocess.run([sys.executable] + command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    passed = result.returncode == expect_rc and expect_text in output
    lines = output.strip().splitlines()
    print("%-28s %s (exit %d): %s" % (name, "as expected" if passed else "WRONG", result.returncode,
                                      lines[-1] if lines else "no output"), flush=True)
    if not passed:
        print("  expected exit %d and '%s', got:\n  %s" % (expect_rc, expect_text,
                                                          output.strip().replace("\n", "\n  ")))
    return passed


def small_cases(folder):
    paths = small_inputs(folder)
    folded = os.path.join(folder, "folded.gds")
    merge = lambda tile, lane, out, kit=True: [MERGE, tile, "--lane", lane, "--out", out, "-j", "1"] + \
        (["--kit", paths["kit"]] if kit else [])
    results = [
        run_case("stacked_cells", merge(paths["tile"], paths["lane"], folded), 0,
                 "Folded: 2 cells held their definition more than once (1 kit cells, 1 others)"),
        run_case("folded_again", merge(folded, paths["lane"], os.path.join(folder, "again.gds")), 0, "Nothing to fold"),
        run_case("renamed_copy", merge(paths["tile_renamed"], paths["lane"], os.path.join(folder, "renamed.gds")), 0,
                 "1 renamed copies replaced"),
        run_case("definitions_differ", merge(paths["tile_conflict"], paths["lane"], os.path.join(folder, "c.gds")), 1,
                 "INVx1_TEST: the tile's definition is not the lane's"),
        run_case("renamed_copy_differs",
                 merge(paths["tile_renamed_moved"], paths["lane"], os.path.join(folder, "r.gds")), 1,
                 "the renamed copy INVx1_TEST$1 differs"),
        run_case("lane_differs_from_kit", merge(paths["tile"], paths["lane_moved"], os.path.join(folder, "k.gds")), 1,
                 "the lane's INVx1_TEST differs from the kit's"),
        run_case("check_stacked", [MERGE, paths["tile"], "--lane", paths["lane"], "--check"], 1,
                 "does not define each cell once"),
        run_case("check_folded", [MERGE, folded, "--lane", paths["lane"], "--kit", paths["kit"], "--check"], 0,
                 "Before: 5 cells, 4 checked against the lane or kit, 0 holding"),
        run_case("missing_lane",
                 merge(paths["tile"], os.path.join(folder, "absent.gds"), os.path.join(folder, "m.gds")), 1,
                 "no such file"),
        run_case("unreadable_tile", merge(paths["broken"], paths["lane"], os.path.join(folder, "u.gds")), 1,
                 "cannot read"),
    ]
    if os.path.exists(os.path.join(folder, "c.gds")):
        print("A failed merge left its output behind")
        results.append(False)

    erased = changed_copy(folded, os.path.join(folder, "erased.gds"), "erase_shape", "INVx1_TEST", (2, 0))
    moved = changed_copy(folded, os.path.join(folder, "label.gds"), "move_label", "INVx1_TEST", (2, 251))
    emptied = changed_copy(folded, os.path.join(folder, "emptied.gds"), "empty_layer", layer=(3, 0))
    compare = lambda other: [COMPARE, "-j", "1", paths["tile"], other]
    results += [
        run_case("compare_folded", compare(folded), 0, "Flat comparison passed: 4 layers"),
        run_case("compare_shape_erased", compare(erased), 1, "layer 2/0: XOR not empty"),
        run_case("compare_label_moved", compare(moved), 1, "labels in one only"),
        run_case("compare_layer_emptied", compare(emptied), 1, "layer 3/0 holds shapes in only one"),
        run_case("compare_unreadable", compare(paths["broken"]), 1, "cannot read"),
    ]
    return results


# The same on the real tile: a shape erased from a placed kit cell of the merged GDS, and a lane whose cell
# differs from the tile's own definition
def real_cases(folder, tile_path, lane_path, merged_path, cell_name, layer):
    erased = changed_copy(merged_path, os.path.join(folder, "tile_erased.gds"), "erase_shape", cell_name, layer)
    lane_moved = os.path.join(folder, "lane_moved.gds")
    layout = db.Layout()
    layout.read(lane_path)
    shapes = layout.cell(cell_name).shapes(layout.find_layer(*layer))
    shape = next(shape for shape in shapes.each() if not shape.is_text())
    shape.transform(db.Trans(4, 0))
    write(layout, lane_moved)
    results = [
        run_case("real_shape_erased", [COMPARE, merged_path, erased], 1, "layer %d/%d: XOR not empty" % layer),
        run_case("real_definitions_differ", [MERGE, tile_path, "--lane", lane_moved, "--out",
                 os.path.join(folder, "tile_moved.gds")], 1, "%s: the tile's definition is not the lane's" % cell_name),
    ]
    for path in (erased, lane_moved):
        os.remove(path)
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile", help="a tile's GDS as the flow merged it, for the cases on the real layout")
    parser.add_argument("--lane", help="the lane's GDS merged into it")
    parser.add_argument("--merged", help="the tile's GDS with each cell once")
    parser.add_argument("--cell", default="INVx1_ASAP7_75t_R", help="kit cell to change in the real cases")
    parser.add_argument("--layer", default="19/0", help="its layer to change")
    args = parser.parse_args()
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)

    print("Cases on small layouts in %s" % args.out, flush=True)
    results = small_cases(args.out)
    if args.tile or args.lane or args.merged:
        if not (args.tile and args.lane and args.merged):
            print("The real cases need --tile, --lane and --merged")
            return 1
        print("Cases on %s" % args.merged, flush=True)
        layer = tuple(int(number) for number in args.layer.split("/"))
        results += real_cases(args.out, args.tile, args.lane, args.merged, args.cell, layer)

    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
