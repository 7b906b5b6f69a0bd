# -----------------------------------------------------------------------------
# make_case.py    Antenna check case: gates on long Metal2
# -----------------------------------------------------------------------------

# Usage: klayout -b -r make_case.py -rd output=case.gds
#
# Three gates of 0.065 um2, each joined through a contact and Metal1 to a
# Metal2 strip. The first strip is 60 um2 (ratio near 920), the second
# 13.65 um2 (ratio near 210, inside the 220 that may stand), and the third is
# 60 um2 again with an n+ diffusion of 0.5 um2 on its Metal1. The strict deck
# must report the first gate alone.

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("csd_decoder")

layers = {name: layout.layer(number, 0) for name, number in
          (("Activ", 1), ("GatPoly", 5), ("Cont", 6), ("Metal1", 8), ("Metal2", 10), ("Via1", 19))}


def box(layer, x1, y1, x2, y2):
    top.shapes(layers[layer]).insert(pya.DBox(x1, y1, x2, y2))


def gate_with_strip(x, strip_length, diode):
    # Transistor channel: poly 0.13 um across 0.5 um of diffusion
    box("Activ", x, 0.0, x + 0.5, 1.0)
    box("GatPoly", x - 0.2, 0.4, x + 0.7, 0.53)
    box("GatPoly", x + 0.7, 0.4, x + 1.2, 1.6)
    box("Cont", x + 0.86, 1.3, x + 1.02, 1.46)
    box("Metal1", x + 0.75, 1.2, x + 1.15, 2.4)
    box("Via1", x + 0.86, 2.1, x + 1.05, 2.29)
    box("Metal2", x + 0.75, 2.0, x + 0.75 + 0.2, 2.0 + strip_length / 0.2)
    if diode:
        box("Activ", x + 2.0, 1.8, x + 2.5, 2.8)
        box("Cont", x + 2.17, 2.22, x + 2.33, 2.38)
        box("Metal1", x + 1.1, 2.1, x + 2.45, 2.5)


gate_with_strip(0.0, 60.0, False)
gate_with_strip(20.0, 13.65, False)
gate_with_strip(40.0, 60.0, True)

layout.write(output)
