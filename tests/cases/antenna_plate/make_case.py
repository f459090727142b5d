"""A GDS with one gate (GatPoly 0.13 x 1 um across Activ) whose poly is joined through one contact
to a 60 x 60 um Metal1 plate, with no diode: a Metal1 to gate area ratio of about 27,700, far over
the kit's limit (Ant.b)

Run inside the layout viewer, which defines `output` from its -rd option:
    klayout -b -r make_case.py -rd output=CASE.gds
"""
import pya as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_plate")


def box(layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(layer, 0)).insert(db.Box(x1, y1, x2, y2))


box(1, 0, 0, 1000, 1000)          # Activ
box(5, 435, -500, 565, 2000)      # GatPoly across it, widened to a contact landing beyond
box(5, 350, 1500, 650, 1900)
box(6, 410, 1610, 570, 1770)      # Cont on the poly landing, over field
box(8, 0, 1500, 60000, 61500)     # Metal1 plate over the contact
layout.write(output)  # noqa: F821, set by the viewer's -rd option
