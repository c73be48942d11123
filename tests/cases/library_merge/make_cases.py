#!/usr/bin/env python3
"""Library merge cases"""

import os
import sys

import klayout.db as db

FOLDER = os.path.dirname(os.path.abspath(__file__))


def inverter(layout, shift=0):
    cell = layout.create_cell("INVx1_ASAP7_75t_R")
    active = layout.layer(1, 0)
    gate = layout.layer(7, 0)
    metal = layout.layer(19, 0)
    cell.shapes(active).insert(db.Box(0, 63, 162, 207))
    cell.shapes(gate).insert(db.Box(72 + shift, 0, 90 + shift, 270))
    cell.shapes(metal).insert(db.Path([db.Point(27, 36), db.Point(27, 234)], 18))
    cell.shapes(metal).insert(db.Text("Y", db.Trans(db.Point(135, 135))))
    return cell


def memory(layout):
    cell = layout.create_cell("fakeram_256x128")
    cell.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 20000, 16000))
    cell.shapes(layout.layer(19, 0)).insert(db.Polygon([db.Point(0, 500), db.Point(300, 500),
                                                        db.Point(300, 700), db.Point(0, 700)]))
    return cell


def block(path, top, inverter_shift=0, with_flop=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top_cell = layout.create_cell(top)
    shared = inverter(layout, inverter_shift)
    ram = memory(layout)
    top_cell.insert(db.CellInstArray(ram.cell_index(), db.Trans(db.Point(1000, 1000))))
    top_cell.insert(db.CellInstArray(shared.cell_index(), db.Trans(db.Point(22000, 1000)),
                                     db.Vector(162, 0), db.Vector(0, 270), 8, 4))
    top_cell.insert(db.CellInstArray(shared.cell_index(), db.Trans(db.Trans.M0, db.Point(22000, 3000))))
    if with_flop:
        flop = layout.create_cell("DFFHQNx1_ASAP7_75t_R")
        flop.shapes(layout.layer(1, 0)).insert(db.Box(0, 63, 1080, 207))
        flop.insert(db.CellInstArray(shared.cell_index(), db.Trans(db.Point(900, 0))))
        top_cell.insert(db.CellInstArray(flop.cell_index(), db.Trans(db.Point(24000, 1000))))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)
    print(f"library cases: wrote {path}, top {top}")


def main():
    block(os.path.join(FOLDER, "cse_top.gds"), "cse_top")
    block(os.path.join(FOLDER, "cse64_top.gds"), "cse64_top", with_flop=True)
    block(os.path.join(FOLDER, "cse64_top_inverter_moved.gds"), "cse64_top", inverter_shift=1, with_flop=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
