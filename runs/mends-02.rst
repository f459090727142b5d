Sign-off of the mends' layout: capacitance repair, T4's channels, two bench checks
==================================================================================

The layout of the six mends (runs/mends-01.rst) left both tops one capacitance pin over the limit,
T4's top with global-routing overflow in its channels, and four seed-sweep runs failing. This
record gives the cause and the change for each, and the sign-off of both products with them. No
RTL changed; both products' RTL is that of mends-01.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Change
   * - One pin over 300 fF at slow at each top (303.6 fF on a repeater at 8 taps, 304.1 fF on
       ``u_branch2/rpt_cp_i[1]`` at T4)
     - sign-off extracts about 11% more wire capacitance at the slow corner than the flow's rules
       (the repeater's net: 272.7 fF in the flow, 303.6 fF in sign-off), and the routed repair
       calls its design repair, with its 12% margin, only where a limit is broken as the flow sees
       it, so the margin never acted
     - on the routed extraction, each driver whose load is within ``ROUTED_CAP_MARGIN_PCT`` (12)
       of its Liberty limit gets a limit that much lower before the routed repair
       (``flow/route/cap_limits.tcl``, called from the post-route hook); commits 54c040c, 0c2ba62
   * - Global routing of T4's top ended 298 tracks over, all in the channel below ``u_branch0``
       over its last 500 um before the strip
     - 13-row (49.14 um) channels; that channel carries ``u_branch1``'s north-pin nets and also
       the repair buffers of the broadcast and configuration nets to ``u_branch0`` where they leave
       the strip, up to 15 tracks over the 192 of one column across it
     - the channels keep release 1.2's 15 rows (56.70 um) and the partition gives a fourth row
       (139 rows, 525.42 um), so the band is 582.12 um and the die 2807.52 x 2366.28 um (1.19:1);
       the TopMetal2 straps are re-pitched to 48.51 um; commit d326470
   * - Traffic run at seed 20 (8 taps) and 5 (T4): "branch 2 faded: WINDOW_STAT offset 1, CP_ANGLE
       -1, the peak search gives -4, -1"
     - the bench. Its model and the design agree on every frame; the WINDOW_STAT read executed 7
       (3) core cycles before a frame's decision and the CP_ANGLE read after it, which the
       interface allows, while ``check_peak`` accepted only all three reads from one frame
     - ``check_peak`` accepts the first k of its three reads from the frame before and the rest
       from the newest, each register compared exactly; the interface document's table of
       colliding requests gains the row for these reads; commit 27c463b
   * - Reset run at seed 4 (8 taps) and 20 (T4): "the estimate word was not the one of the update
       after rst_cfg_n alone"
     - the bench. The peak search moved window 1 at those seeds, as its rules require, so window
       1's update was skipped and sent no words, and the next words were window 2's, 29,700 core
       edges later
     - the trial takes the first window from window 1 on that started in place; the check is
       unchanged; commit b0f66bb

Each bench change was run at seeds 1 to 20 of both products (traffic, window and reset: 120 runs,
all pass) and seen to fail on a broken premise (copies of the RTL with a wrong or late offset for
``check_peak``; a trial forced to window 1, a skipped estimate pair or pilots dropped in
``rst_cfg_n`` for the reset check).

Layout and sign-off
-------------------

``SIGNOFF_RECORD=1 make signoff`` ran on a fresh clone of b0f66bb, beside a clean-clone CI of the
same commit (ci-19). Its own layout of every level was the same, DEF for DEF, as that of the work
tree. Global routing's final congestion report:

.. list-table::
   :header-rows: 1

   * - Level
     - Tracks over, mends-01
     - Tracks over, now
   * - ``sync_branch``
     - 21
     - 21 (unchanged)
   * - ``anabatic_sync``
     - 1
     - 0
   * - ``sync_branch_t4``
     - 3
     - 2
   * - ``anabatic_sync_t4``
     - 298
     - 3

Detailed routing is clean at every level.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, worst
     - Hold, worst
     - Capacitance, worst against its limit at slow
     - IR drop
     - Coverage, lines and branches
     - Mutants of 30 (control of 20)
     - Sign-off
   * - ``sync_branch``
     - +0.995 ns
     - +0.069 ns
     - 47.2 fF of 64 (an SRAM output)
     - 0.093%
     - 100%, 100%
     - 28 (18)
     - SIGNOFF PASS (5822 s)
   * - ``sync_branch_t4``
     - +0.583 ns
     - +0.068 ns
     - 56.4 fF of 64 (an SRAM output)
     - 0.095%
     - 100%, 100%
     - 28 (18)
     - SIGNOFF PASS (2976 s)
   * - ``anabatic_sync``
     - +0.380 ns
     - +0.102 ns
     - 287.8 fF of 300
     - 0.172%
     - 99.4%, 99.2%
     - 26 (17)
     - SIGNOFF PASS (2873 s)
   * - ``anabatic_sync_t4``
     - +0.651 ns
     - +0.080 ns
     - 271.9 fF of 300
     - 0.170%
     - 99.4%, 99.2%
     - 26 (17)
     - SIGNOFF PASS

T4's partition is one row lower than in mends-01 and its setup slack fell from +0.742 to
+0.583 ns; its top's rose from +0.414 to +0.651 ns. T4's placed levels fill 66.2% of the top's
core (floorplan check, 66 to 68%) and 69.1% routed; the 8-tap product's stay at 67.1% and 69.7%.
Cells at the first synthesis: 136,054 at 8 taps (4 x 27,748 + 25,062) and 119,724 for T4
(4 x 23,630 + 25,204).

The seed sweep of the same run passed all 840 runs (seeds 1 to 20, every entry of both products'
partition and top benches), so its pending row is removed, and so are the two capacitance rows.

Every own check of both products passed in that run (``make signoff``: 0 failed, 0 open, in 154
minutes beside CI): scan flush, four-state run, utilization, T4's equivalence, clock trees, flat
timing of each top with its partitions in both modes and corners, and the crossing report (10
crossing groups of each product, all pass at both corners). Flat timing, worst in functional mode:

.. list-table::
   :header-rows: 1

   * - Product
     - Setup at slow
     - Hold at fast
   * - 8 taps
     - +0.379 ns (``u_port_host.held_address[2]`` to ``u_port_core.read_data[13]``)
     - +0.039 ns (``u_estimate.est_data[30]`` to its port)
   * - T4
     - +0.583 ns (inside ``u_branch3``)
     - +0.078 ns (inside ``u_branch1``)

The clock trees at the slow corner, 8 taps (``make check-clocks``; registers, mean insertion and
skew): ``clk_core`` 7,796 registers, 3.967 ns, 0.266 ns; ``clk_half`` 8,060, 3.792 ns, 0.464 ns;
``clk_qtr`` 801, 3.930 ns, 0.278 ns; ``clk_cfg`` 84, 4.063 ns, 0.008 ns.

Verdict lines of that run::

    sync_branch: SIGNOFF PASS, anabatic_sync: SIGNOFF PASS, sync_branch_t4: SIGNOFF PASS,
    anabatic_sync_t4: SIGNOFF PASS
    0 failed, 0 open
    840 runs, 0 failed, longest run 151.6 s

A first build of T4's new outline in the work tree, started from a build folder of an earlier
session, gave other figures (partition +0.789 ns, top +0.542 ns, quoted in commit d326470): its
top netlist had 25,748 cells where every later build of this commit has 25,816, so its T4 source
copy was not the present one. The figures above are the fresh clone's.

What was not run or not met
---------------------------

- The 8-tap partition still ends global routing 21 tracks over on 20 edges, under the south-west
  corner of the pilot SRAM, where its pins and the 211 east pins' wires meet; detailed routing is
  clean there. Two trials of the partition alone in a work copy after this sign-off changed only
  global placement's target density (0.72): at 0.66 the spread cells ended 83 tracks over, at 0.78
  13 tracks over with detailed routing clean. Neither is in the layout, which would need a new
  sign-off.
- The bench time stays far above the 40 s that sign-off advises, from the drain (mends-01).
- The crossing check cannot see the register port's old fault; the unit bench stands in
  (mends-01).
