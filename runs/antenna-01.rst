Strict antenna check of the tops
================================

A partition's abstract carries no antenna values, so the router cannot see the nets that cross a
partition's edge, and sign-off's antenna check does not judge them either. The kit's own antenna
deck sees the whole net in the top's GDS with the partitions merged, but it counts a diode on the
net at every layer, also where only a higher metal joins it, and then allows 20,000 (its rule for
a net with a diode) in place of 200. ``scripts/antenna_strict.sh`` writes a strict copy of the
kit's deck at run time, in which a layer's ratio counts as protected only by a diode joined at or
below that layer, runs it on one GDS and fails on any marker, on a missing report and on a kit
deck that the three changes no longer fit. ``make antenna-strict`` runs it on release 1.1's top
and the ECO'd top, ``make t4-antenna-strict`` on T4's top; each top's GDS holds its partitions'
layout in full (285,195 and 322,982 instances in ``sync_branch`` for T4 and the ECO'd top).

Run
---

Commit ed8331a, in the clean clone of release 1.3 (runs/release-1.3.rst) after its ``make
release``, on the GDS that release handed over, four threads each, two runs side by side:

.. list-table::
   :header-rows: 1

   * - GDS
     - SHA-256 (first 16)
     - Time
     - Result
   * - release 1.1's top (``build/flow/anabatic_sync/final``)
     - 7eafd12ff99e2d04
     - 818 s
     - 31 rules, 0 markers
   * - release 1.2, the ECO'd top (``build/handoff/anabatic_sync``)
     - 01205d4c1ea2788c
     - 831 s
     - 31 rules, 0 markers
   * - T4's top (``build/handoff-t4/anabatic_sync``)
     - 66b41a22f8bc9bcf
     - 762 s
     - 31 rules, 0 markers

The tops carry a diode beside every partition input (1,369, 1,411 and 1,101 ``sg13g2_antennanp``
cells at the three tops, with the router's own repairs), put there at global routing; no diode
stands beside the top gates that partitions drive, and the strict rules found none needed.

Cases
-----

``make antenna-strict-case`` (10 s, also a CI step) builds two small GDS
(``tests/cases/antenna_*``) and requires the check to fail on both with an ``Ant.b_Metal1``
marker: a gate under a 60 x 60 um Metal1 plate with no diode, and a gate under a 30 x 30 um plate
whose 1 um2 diode only Metal2 joins. The kit's deck as shipped passes the second (no marker),
which is the case that the strict copy exists for. Output of the run in the clone:

.. code-block:: text

   FAIL  Ant.b_Metal1: 1 markers        (antenna_plate)
   FAIL  Ant.b_Metal1: 1 markers        (antenna_diode_above)

Each case fails every cumulative rule from Metal1 to TopMetal2, seven markers in all.
