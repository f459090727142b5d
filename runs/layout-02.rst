Top clock trunks and routing of both levels
===========================================

The top was taken from its placement through the clock trees, repair, routing, fill and GDS on
the routed partition's abstract, and both levels were signed off whole. This record follows the
runs that decided the top's clock structure, floorplan and routing settings.

Clock trees
-----------

The first tree, built by the tree builder alone on the placement of place-03, reached the top's
registers between 1.26 and 4.93 ns at slow, through up to 41 levels. Two things pushed it out.
Global placement had put the divider at the west edge, 3.2 mm from the ``clk_core`` pin, and 236
top registers in the input column. And the builder, which balances every sink through the divider,
pushed ``clk_core``, ``clk_half`` and ``clk_qtr`` out to the divided clocks' last register:

.. code-block:: text

   partition pins  clk_core 3.42  clk_half 4.01  clk_qtr 4.46 ns
   top registers   clk_core up to 5.90 ns, median 4.90 ns

Once the divider stood in a region beside the clock pin and the input column was kept from global
placement, the tree to ``u_branch0/clk_core`` still ran west along the middle channel and back up
the input column, 5.5 mm for a pin 2.8 mm away. The partitions' abstract blocks every routing
layer, so a wire from the root reaches a partition's clock pin only along the strip and the
channel above it, but the builder places its buffers as if the partitions were open.

The trees are now built with the divider's clock pins, the muxes' shift-mode inputs and the twelve
partition clock pins taken off their clocks (``flow/cts/clock_root.tcl``). Each partition pin then
gets a trunk of its own, buf_16 every 400 um along the strip's west side and the middle of its
channel, and the trunks, the top's own trees, ``clk_cfg`` and the shift-mode inputs are brought to
one target (``flow/cts/trunks.tcl``). Stages of 150 um of buf_8 had given 3.9 ns at the pins, the
longer ones 2.3 ns.

.. list-table:: Insertion at slow, ns
   :header-rows: 1

   * - Run
     - Partition pins
     - Top registers
     - Partition registers
   * - first tree
     - 3.42 to 4.46
     - up to 5.90
     - up to 5.9 (model)
   * - trunks, flat timing of the routed levels
     - 2.25 to 2.47 (flow estimate)
     - mean 4.43 (clk_core)
     - means 4.03 to 4.21
   * - limit
     -
     - 5.1
     - 5.1

The top's own registers come 0.31 to 0.39 ns after the partitions' in flat timing, within the
0.4 ns of the specification but near it: the targets were set on estimated wires, and the top's
trees came out later once routed.

Flat timing of the routed levels (``make check-clocks``) also showed crossings inside the
partitions missing hold: ``u_branch1/u_pilot_unit.rep_valid`` to ``u_report_output.rpt_valid``
at -0.251 ns at slow and -0.136 ns at fast, against +0.308 ns in the partition alone. The three
clocks reach a partition through separate trunks of about 2.4 ns, whose 5% derates part launch and
capture by some 0.25 ns more than the partition's own pins show. The partition's constraints now
keep 0.45 ns of hold uncertainty between its clocks, and the worst crossing hold in flat timing is
+0.83 ns at slow and +0.30 ns at fast.

Floorplan and routing
---------------------

Global routing of the first routed top overflowed the adjusted capacity by 11,864 tracks, 8,316
of them vertical in the strip, which the trees and repairs had filled to 82%. A strip of 345.60 um
brought that to 3,824, mostly across the east ends of the channels: the 126 nets to a partition's
north pins need about 130 tracks there, which a 41.58 um channel offers only in full. With 56.70 um
channels (15 rows, under the 60 um limit) and less capacity kept back at the top, where most long
routes run through nearly empty rows, global routing ends with 150 tracks over the adjusted
capacity on 150 gcell edges, all with free tracks, and detailed routing with no violation. The
overall utilization on the routed levels is 67.1%.

The partition's core had filled its outline, so its rails and straps stood 0.63 um out of it. The
abstract's blockage covered the same area and shut in every pin on the north edge (DRT-0073 at the
top's global routing). The partition's core now stops a row short of its north and south edges.

Sign-off of the routed top found what the flow had not seen:

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - Cause and fix
     - After
   * - hold, shift mode
     - -2.80 ns, ``clk_cfg`` to ``clk_core``
     - the tester runs both on one clock; ``clk_cfg``'s tree was 0.52 ns against 3.9 ns. Brought
       to the same target, and the flow now keeps the register port's hold check
     - met
   * - removal, shift mode
     - -1.05 ns, ``rst_n`` to ``u_reset_control.half_pipeline``
     - the muxes' shift-mode inputs skip the divider; each now has a chain of its delay, and the
       flow times the resets' release at the synchronizers
     - met
   * - antenna
     - 9 nets into partition inputs, ratio up to 316 (200)
     - the router's check and sign-off's read the partition pins differently; a diode now stands
       at every partition input
     - met
   * - slew, setup at slow
     - 2.85 ns (limit 2.51), -0.039 ns
     - sign-off takes 20 ohm a via from the technology LEF; one net came to 6.6 kohm there and
       1.8 kohm in the flow's extraction. The flow's estimates now use the LEF's vias, nets are cut
       at 0.7 mm, and the routed layout is repaired once more on LEF resistance
     - met

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - sync_branch
     - anabatic_sync
   * - setup slack, slow / fast
     - 0.657 / 2.679 ns
     - 0.295 / 3.419 ns
   * - hold slack, slow / fast
     - 0.275 / 0.065 ns
     - 0.358 / 0.117 ns
   * - insertion, slow (own check, mean / max)
     - 1.74 to 1.86 / 1.88 ns
     - 4.15 / 4.50 ns, flat
   * - skew within a clock, slow / fast
     - 0.312 / 0.123 ns (clk_half)
     - 0.691 / 0.297 ns (clk_core, flat)
   * - largest launch to capture spread on a crossing, slow
     - 0.13 ns
     - 0.47 ns, flat
   * - global routing, tracks over the adjusted capacity
     - 3
     - 383
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - DRC (main rules), LVS, IR drop
     - pass, pass, 0.05%
     - pass, pass, 0.09%
   * - cell area, power
     - 501,872 um2, 14.25 mW
     - 510,960 um2, 72.24 mW with the partitions

Sign-off
--------

Both levels were run whole (``build/signoff/sync_branch_full``, ``build/signoff/anabatic_sync_full``)
and their figures recorded in ``runs/signoff.csv``. The partition ends OPEN and the top OPEN: every
layout, timing and deck check passes at both. What stays open is listed in signoff/pending: the
gate-level runs from some two-state random starts at both levels, the partition's mutant score
(23 of 30 caught), the top's shift-mode port skew at the divider's flip-flops, and at the top the
check of levels, which waits for the partition to pass.

Each stage takes seconds to minutes: the partition's clock tree with its repair 34 s, global and
detailed routing 5 s each, GDS 5 s; the top's clock tree with trunks and repair 3 min 4 s, global
routing 13 s, detailed routing with the routed repair 14 s, GDS 8 s. Whole sign-off runs took
31 minutes for the partition and 37 for the top.

Not checked: the flat figures use the flow's nominal extraction at both corners; the flat timing
is not a sign-off check. The divider's flip-flops stand at the clock root and are left out of the
own skew figures, and sign-off's shift-mode port skew fails on them (signoff/pending).
