"""A GDS with one gate (GatPoly 0.13 x 1 um across Activ) whose poly is joined through one contact
to a 30 x 30 um Metal1 plate, and a 1 x 1 um diffusion diode that only Metal2 joins to that plate:
Metal1 over the gate at a ratio of about 6,900 while Metal1 is etched, with no diode yet. The kit's
deck counts the diode at every layer and allows 20,000 with one (Ant.e), so it passes; the strict
copy counts it only from Metal2 on, and fails at 200 (Ant.b).

Run inside the layout viewer, which defines `output` from its -rd option:
    klayout -b -r make_case.py -rd output=CASE.gds
"""
import pya as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_diode_above")


def box(layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(layer, 0)).insert(db.Box(x1, y1, x2, y2))


# The gate and its Metal1 plate
box(1, 0, 0, 1000, 1000)          # Activ
box(5, 435, -500, 565, 2000)      # GatPoly across it, widened to a contact landing beyond
box(5, 350, 1500, 650, 1900)
box(6, 410, 1610, 570, 1770)      # Cont on the poly landing, over field
box(8, 0, 1500, 30000, 31500)     # Metal1 plate over the contact
# The diode, 40 um away, on a Metal1 island of its own
box(1, 70000, 0, 71000, 1000)     # Activ without GatPoly: an n+ diffusion diode of 1 um2
box(6, 70420, 420, 70580, 580)    # Cont on it
box(8, 70000, 0, 71000, 1000)     # Metal1 island
# Metal2 joins the island to the plate
box(19, 70410, 410, 70600, 600)   # Via1 on the island
box(19, 29000, 2000, 29190, 2190) # Via1 on the plate
box(10, 28900, 300, 71000, 2300)  # Metal2 strap between them
layout.write(output)  # noqa: F821, set by the viewer's -rd option
