#!/usr/bin/env python3
# ==============================================================================
# make_gds.py
# Bad case of the strict antenna check: a gate reached from its driver only
# through Metal3
# ==============================================================================
#
# One inverter drives another. The load's input carries a Metal2 plate of
# 240 um2 (about 1,000 times its gate area of 0.24 um2), and the plate meets
# the driver's output only through Metal3. The kit's deck sees the driver's
# diffusion on the finished net and passes it; while Metal2 is etched the
# gate has no protection, which the strict check must report.
#
# Usage: make_gds.py CELL_GDS OUT_GDS

import sys

import klayout.db as db

METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)


def main():
    cell_gds, out_gds = sys.argv[1:3]
    layout = db.Layout()
    layout.read(cell_gds)
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        sys.exit(f"make_gds: no sg13g2_inv_1 in {cell_gds}")
    top = layout.create_cell("antenna_bad")
    um = 1.0 / layout.dbu

    def box(layer, x1, y1, x2, y2):
        index = layout.layer(*layer)
        top.shapes(index).insert(db.Box(int(x1 * um), int(y1 * um), int(x2 * um), int(y2 * um)))

    driver_x, load_x = 0.0, 20.16
    for x in (driver_x, load_x):
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(int(x * um), 0)))

    # Driver output Y (Metal1 0.855..1.085) up to Metal3
    box(VIA1, driver_x + 0.875, 2.50, driver_x + 1.065, 2.69)
    box(METAL2, driver_x + 0.80, 2.40, driver_x + 1.20, 2.80)
    box(VIA2, driver_x + 0.875, 2.50, driver_x + 1.065, 2.69)
    box(METAL3, driver_x + 0.80, 2.40, driver_x + 1.20, 100.40)
    box(METAL3, driver_x + 0.80, 100.00, load_x + 1.40, 100.40)

    # Load input A (Metal1 0.31..0.625, 1.52..1.85) onto the Metal2 plate
    box(VIA1, load_x + 0.375, 1.59, load_x + 0.565, 1.78)
    box(METAL2, load_x + 0.20, 1.40, load_x + 2.20, 121.40)
    box(VIA2, load_x + 1.00, 100.10, load_x + 1.19, 100.29)

    layout.write(out_gds)
    print(f"make_gds: wrote {out_gds}")


if __name__ == "__main__":
    main()
