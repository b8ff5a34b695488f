"""Write a small GDS that the strict antenna check must judge case by case.

Four gates of 0.13 x 0.50 um (0.065 um2), each joined up to a Metal4 wire
0.20 um wide:

  bare     100 um of Metal4 (ratio about 310), no diode: must fail
  diode    the same, with a diode joined on Metal1 beside the gate: passes
  late     the same, with a diode joined only on Metal5, above the wire:
           must fail (the kit's own deck counts that diode and passes it)
  short    40 um of Metal4 (ratio about 125), no diode: passes

Usage: klayout -b -r antenna_bad.py -rd out=OUT.gds (KLayout's own
Python), or python antenna_bad.py OUT.gds where the klayout module is
installed. The cases of make check-antenna-strict-bad; nothing of the kit
is copied.
"""

import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
    "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0),
}
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]


def main(out):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")
    index = {name: layout.layer(*ln) for name, ln in LAYERS.items()}

    def box(name, x0, y0, x1, y1):
        top.shapes(index[name]).insert(db.DBox(x0, y0, x1, y1))

    def stack(x, y, layers):
        """A contact-sized stack at (x, y): square metal, smaller cuts."""
        for name in layers:
            half = 0.10 if name.startswith("Via") or name == "Cont" else 0.20
            box(name, x - half, y - half, x + half, y + half)

    def gate(x, y):
        """A gate on n-diffusion, its poly led to a contact at (x, y+1.0)."""
        box("Activ", x - 0.5, y, x + 0.5, y + 0.5)
        box("GatPoly", x - 0.065, y - 0.2, x + 0.065, y + 0.8)
        box("GatPoly", x - 0.2, y + 0.8, x + 0.2, y + 1.2)
        box("Cont", x - 0.08, y + 0.92, x + 0.08, y + 1.08)
        return x, y + 1.0

    def diode(x, y):
        """A 1 x 1 um n-diffusion with a contact at its middle."""
        box("Activ", x - 0.5, y - 0.5, x + 0.5, y + 0.5)
        box("Cont", x - 0.08, y - 0.08, x + 0.08, y + 0.08)

    cases = {"bare": (0, 100.0), "diode": (20, 100.0), "late": (40, 100.0), "short": (60, 40.0)}
    for name, (x, length) in cases.items():
        gx, gy = gate(x, 0.0)
        stack(gx, gy, STACK)
        box("Metal4", gx - 0.10, gy, gx + 0.10, gy + length)
        top.shapes(layout.layer(63, 0)).insert(db.DText(name, db.DTrans(db.DVector(gx, gy))))
        if name == "diode":
            diode(gx + 3.0, gy)
            box("Metal1", gx - 0.2, gy - 0.2, gx + 3.2, gy + 0.2)
        if name == "late":
            # The diode's stack reaches Metal5, which lands on the wire's end.
            dx, dy = gx + 3.0, gy + length - 0.2
            diode(dx, dy)
            stack(dx, dy, STACK + ["Via4", "Metal5"])
            stack(gx, dy, ["Via4", "Metal5"])
            box("Metal5", gx - 0.2, dy - 0.2, dx + 0.2, dy + 0.2)
    layout.write(out)


if "out" in globals():
    main(globals()["out"])
elif __name__ == "__main__":
    main(sys.argv[1])
