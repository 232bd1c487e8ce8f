"""Writes the bad input of the GDS antenna check (generated; run by make gds-antenna-test).

A cell 'macro' stands in for a partition: three gates, each behind its own met3 wire to
the macro's edge, where the wire ends in a pin shape on the pin purpose only. The top
places the macro and continues each wire on met3.

  net A: 20 um inside the macro and 100 um at the top, no diffusion: about 1,970 against
         400 on met3, a miss that only the metal inside the macro and the gate inside it
         make.
  net B: as A, but a driver's diffusion joins the wire through met4 only: on met3 still
         a miss against 400; on met4 the driver counts and the net passes.
  net C: as B, but the driver joins through met3 and below: the limit rises with the
         diffusion, and the net passes.

usage: gds_antenna_case.py OUT.gds
"""
import sys

import klayout.db as kdb

LAYERS = {
    "diff": (65, 20), "poly": (66, 20), "licon1": (66, 44), "li1": (67, 20),
    "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20),
    "via2": (69, 44), "met3": (70, 20), "met3_pin": (70, 16), "via3": (70, 44),
    "met4": (71, 20),
}


def box(cell, layout, name, x0, y0, x1, y1):
    layer = layout.layer(*LAYERS[name])
    cell.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))


def stack(cell, layout, x, y, top):
    """Contacts and pads from li1 up to the named metal at (x, y)."""
    order = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"]
    for name in order[:order.index(top) + 1]:
        size = 0.17 if name in ("mcon", "via", "via2", "via3") else 0.4
        box(cell, layout, name, x - size / 2, y - size / 2, x + size / 2, y + size / 2)


def gate(cell, layout, x, y):
    """A transistor whose poly is contacted at (x, y + 1): gate area 0.15 x 0.65."""
    box(cell, layout, "diff", x - 0.5, y - 0.325, x + 0.5, y + 0.325)
    box(cell, layout, "poly", x - 0.075, y - 0.5, x + 0.075, y + 1.2)
    box(cell, layout, "poly", x - 0.2, y + 0.8, x + 0.2, y + 1.2)
    box(cell, layout, "licon1", x - 0.085, y + 0.915, x + 0.085, y + 1.085)


def driver(cell, layout, x, y):
    """A source or drain diffusion of 0.5 x 0.9, contacted at (x, y)."""
    box(cell, layout, "diff", x - 0.25, y - 0.45, x + 0.25, y + 0.45)
    box(cell, layout, "licon1", x - 0.085, y - 0.085, x + 0.085, y + 0.085)


def main():
    layout = kdb.Layout()
    layout.dbu = 0.001
    macro = layout.create_cell("macro")
    top = layout.create_cell("top")
    for row, (name, join) in enumerate([("A", None), ("B", "met4"), ("C", "met3")]):
        y = 10.0 * row
        gate(macro, layout, 2.0, y)
        stack(macro, layout, 2.0, y + 1.0, "met3")
        # met3 from the gate's contact to the macro's edge at x = 22, the last
        # micrometre on the pin purpose only
        box(macro, layout, "met3", 2.0, y + 0.85, 21.0, y + 1.15)
        box(macro, layout, "met3_pin", 21.0, y + 0.85, 22.0, y + 1.15)
        if join:
            driver(macro, layout, 10.0, y + 4.0)
            stack(macro, layout, 10.0, y + 4.0, join)
            if join == "met4":
                # up to met4 beside the wire, across on met4, down onto the wire
                box(macro, layout, "met4", 9.8, y + 0.85, 10.2, y + 4.2)
                box(macro, layout, "via3", 9.915, y + 0.915, 10.085, y + 1.085)
            else:
                box(macro, layout, "met3", 9.85, y + 0.85, 10.15, y + 4.2)
        box(top, layout, "met3", 22.0, y + 0.85, 122.0, y + 1.15)
    top.insert(kdb.DCellInstArray(macro.cell_index(), kdb.DTrans(0, 0)))
    layout.write(sys.argv[1])
    print(f"gds_antenna_case: wrote {sys.argv[1]}")


if __name__ == "__main__":
    main()
