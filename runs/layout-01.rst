Partition clock trees and first routing
=======================================

The partition was taken from its placement through the clock trees, timing repair, global and
detailed routing, fill and GDS at commit c798f22, and signed off whole on the routed layout.

Clock trees
-----------

The tree builder balances each clock on its own. With 1,934 sinks on ``clk_half`` and 110 on
``clk_qtr`` the trees came out far apart, mean register arrival at slow with estimated wires:

.. code-block:: text

   clk_core  1.365 ns
   clk_half  1.458 ns
   clk_qtr   0.684 ns

``clk_qtr`` into ``clk_half`` registers then spread by 0.82 ns, over the 0.8 ns limit, and the top
would have had to bring ``clk_qtr`` to the pin 0.8 ns later than the others. The specification
wants one insertion target for the three trees, so after the trees are built each early tree gets a
chain of buffers at its root until its mean arrival meets the latest tree's (``flow/cts/balance.tcl``):
one buffer on ``clk_core`` and six on ``clk_qtr``. The balance holds at every corner, since the
chains are made of the same kind of cells as the trees.

.. list-table:: Mean register arrival (ns), sign-off extraction
   :header-rows: 1

   * - Corner
     - clk_core
     - clk_half
     - clk_qtr
   * - slow
     - 1.518
     - 1.512
     - 1.435
   * - typical
     - 0.970
     - 0.967
     - 0.913
   * - fast
     - 0.670
     - 0.667
     - 0.636

Routing
-------

Global routing ended with 4 tracks over the adjusted capacity on 4 gcell edges, all with free
tracks, and detailed routing with no violation. Antenna repair put in 4 diodes and left none.

Sign-off
--------

The whole run (``build/signoff/sync_branch_full``) passed every layout, timing and deck check:
placement, grid, routing, antenna, power, IR drop, DRC (main rules), LVS, slack, clocks,
electrical, SDC, constrained, exceptions. It failed on checks outside the layout:

- crossings: the three clock pins were taken as unrelated; the configuration now declares them
  related, since the top's divider keeps them in phase, and the check passes
  (``build/signoff/sync_branch_crossings``);
- gatesim: the bench runs through the top, whose ``est_valid`` is not low in reset from an
  all-ones start;
- mutants: 17 of 30 caught (56.7%, at least 85%);
- record: no row in ``runs/signoff.csv`` yet.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow / fast
     - 0.556 / 3.030 ns
   * - hold slack, slow / fast
     - 0.203 / 0.078 ns
   * - clock latency, skew (sign-off)
     - 1.518 ns, 0.195 ns
   * - largest clock slew
     - 52 ps
   * - cell area, local utilization
     - 490,668 um2, 74.5%
   * - IR drop
     - 0.04%
   * - power
     - 14.45 mW

Each stage took seconds: clock tree and repair 18 s, global routing 3 s, detailed routing 3 s,
fill and final report 2 s, GDS 7 s. The whole sign-off run took 33 minutes.
