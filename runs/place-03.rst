Report capture and combiner pipeline
====================================

After the second placement the top still missed on ``clk_core``. Rebuilt on commit 1a8f187 with
the same flow, its worst paths were:

.. code-block:: text

   -0.489  u_branch0/rpt_cp_valid -> u_peak_search.sample_q[1][8]$_DFFE_PP_/D
   -0.365  u_combiner_loops.g_capture[1].capture_slope[5]$_DFF_P_/Q -> u_combiner_loops.u_divider.slope_remainder[6]$_DFF_P_/D
   -0.289  u_combiner_loops.g_capture[1].capture_power[6]$_DFF_P_/Q -> u_combiner_loops.weight_of[0][2]$_DFF_P_/D

The first starts in the north partition. ``rpt_cp_valid`` crossed about 1.5 mm, went through the
OR of the four valids and then fanned out as the enable of 162 sample registers, so that 1.2 ns
inside the partition and 6.2 ns of wire, buffers, the OR and the enable mux ended at 7.45 ns. The
other two are the combiner's own stages. The weighting formed the used mask, the longest power, the common shift
and the shifted weights in one cycle (7.4 ns). The second pair of weighted sums selected branches 2
and 3 through a mux in front of both multipliers, added the first pair's sum and loaded the divider
in the same cycle (7.55 ns).

Fix
---

Every ``rpt_*`` and ``rpt_cp_*`` input of the top now lands in a plain register that loads on
every edge, and all logic starts after it (``rpt_count`` is not used at the top, as before). In the peak search the single metric unit takes the
branches in turn straight from the landing registers, through one picked register beside the unit,
since the partitions hold their metric outputs from one valid to the next and kept samples are at
least eight cycles apart. The held sample copy is gone, and the frame logic sees a sample seven
cycles after its valid instead of six. In the combiner each branch's flags,
POWER_MIN test and power bit length are taken on the way from the landing register into the
capture, so the weighting stage only finds the longest of four lengths, shifts and sums. The
multipliers now read registers only. Once the first pair is formed, the phase and slope registers
of branches 0 and 1 and their weights take those of branches 2 and 3.

An earlier version (commit 9add78c) formed the four peak metrics at once and kept the two pair sums
in registers of their own, added in a cycle of their own. It met timing at placement (clk_core
0.059 ns) but added 54,200 um2 of placed cells to the top, and the floorplan check failed at 68.1%
overall. The strip was already close to its placement density of 0.75, and about 250 top cells
were legalized into the west input column, up to 2.9 mm from their logic. In trial variants the
paths through such cells picked up 2 to 3 ns of wire. The version recorded here shares one metric unit again and
adds the first pair's sum into the second as the divider loads. It adds 28,900 um2 of placed cells
and 448 flip-flops, nearly all of them landing registers.

Timing
------

Slow corner after placement, estimated wires, ideal clocks, scan flip-flops, clock gates, 5%
derates and 0.25 ns setup uncertainty. Both commits were built from a clean export into a build
folder of their own, with eight threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Clock
     - 1a8f187 WNS / TNS (ns)
     - 2f9ae94 WNS / TNS (ns)
   * - anabatic_sync
     - func
     - clk_core
     - -0.489 / -12.611 (85 endpoints)
     - 0.386 / 0
   * - anabatic_sync
     - func
     - clk_half / clk_qtr / clk_cfg
     - 0.295 / 4.026 / 18.434
     - 2.145 / 3.539 / 18.316
   * - anabatic_sync
     - shift
     - clk_core / clk_cfg
     - 28.645 / 28.434
     - 28.309 / 28.316
   * - sync_branch
     - func
     - clk_core / clk_half / clk_qtr
     - 0.739 / 2.178 / 6.515
     - 0.739 / 2.178 / 6.515
   * - sync_branch
     - shift
     - clk_core / clk_half / clk_qtr
     - 36.830 / 36.552 / 25.265
     - 36.830 / 36.552 / 25.265

The partition's RTL did not change and its results are the same. Stage by stage at the top after
the change (worst path of each, arrival and slack in ns):

.. code-block:: text

   partition pin -> peak landing            4.71   2.478
   partition pin -> combiner landing        4.59   2.619
   landing -> capture (POWER_MIN, length)   6.23   0.878
   capture -> weights                       6.20   0.788
   landing -> picked branch                 4.35   2.797
   picked branch -> branch metric           6.13   1.103
   weights -> second pair and divider       6.67   0.545
   divider -> loop filter terms             6.82   0.386

Overall utilization is 67.7% (67.3% before), and the floorplan and scan check passes on both
placed levels. Hold before the clock tree is 0.288 ns at the top.

Loop delay
----------

``update`` and the new F now follow the first report by 15 core cycles instead of 14, since the
landing register adds one. With the partition's 11 cycles from the last pilot's capturing edge to
``rpt_valid`` the loop delay is 26 core cycles against the 32 of the specification ("Loop
filters"). A window that opens 2 to 7 cycles after an accepted one is still refused. The unit
benches of the combiner and loops and of the peak search replay the model's vectors with the new
latencies, and both fail when a latency is set one cycle off. The top-level testbench passes all
eight runs on 2f9ae94 and measures at most 29 core cycles from the last pilot to the first
estimate word, as it did on 1a8f187, since the word waits for an aligned edge.

Open points
-----------

About 11,800 um2 of top cells (252) are still placed in the west input column. None of them is on
a critical path in this run, but the strip is full at a placement density of 0.75. The same commit
placed with a density of 0.85, as a trial outside the flow's settings, left 20 cells there and gave
0.487 ns on clk_core at 67.5% overall. Slacks of several tenths of a nanosecond move between runs
with small RTL changes for this reason, and the reset from ``u_reset_control.core_last[3]`` to
``u_branch3/rst_core_n`` (-0.411 ns before, 0.923 ns now) depends on it too. The second pair of
weighted sums (6.7 ns) and the loop filter's term and state stages (6.6 to 6.8 ns) are now the
longest, at about 0.4 to 0.6 ns of slack.

The peak search relies on the partitions holding ``rpt_cp_i`` and ``rpt_cp_q`` from one
``rpt_cp_valid`` to the next, which their output registers do. The unit bench drives them the same
way, so it cannot catch a partition that does not.

Not run: clock tree, timing repair, routing, the fast corner and sign-off.
