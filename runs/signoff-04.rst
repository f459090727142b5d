Sign-off on a clean clone with the partitions on the gcell grid and the faster bench
==================================================================================

``SIGNOFF_RECORD=1 make signoff`` ran on a fresh clone of commit cc10f5f with an empty build
folder: both levels from synthesis to GDS, ``signoff run --record`` whole at the partition and then
at the top, and the own checks. Both levels gave SIGNOFF PASS and every own check passed, in 31
minutes; another sign-off run of the same layout shared the machine for its first ten minutes
and was then stopped. The run's figures went to
``runs/signoff.csv``.

Since signoff-03 the top's input column is 23.04 um, so that the partitions' east edges lie on
the global router's gcell grid (runs/congestion-02.rst), and the top bench runs its models in
32-bit arithmetic with its waits on one event. The bench runs the same cycles and prints the same
lines as before. The RTL is unchanged since its freeze at 23e29be.

.. code-block:: text

   PASS  layout (251 s)
   PASS  scan_flush (82 s)
   PASS  four_state (4 s)
   PASS  utilization (6 s)
   PASS  signoff_sync_branch (616 s)
   PASS  signoff_anabatic_sync (740 s)
   PASS  flat_timing (94 s)
   PASS  clock_tree (166 s)
   PASS  crossing_report (0 s)
   sync_branch: SIGNOFF PASS, anabatic_sync: SIGNOFF PASS
   0 failed, 0 open

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sync_branch``
     - ``anabatic_sync``
   * - die
     - 2563.20 x 540.54 um
     - 2929.92 x 2426.76 um (1.21:1, 7,110,213 um2, goal at most 7,230,000)
   * - setup slack, slow (sign-off, the top on the partition's views)
     - +0.803 ns
     - +0.449 ns (was +0.298)
   * - hold slack, worst mode and corner
     - +0.046 ns
     - +0.114 ns (was +0.090)
   * - flat setup / hold, functional mode, slow
     -
     - +0.448 / +0.252 ns
   * - flat setup / hold, functional mode, fast
     -
     - +3.431 / +0.040 ns
   * - flat hold, shift mode, slow / fast
     -
     - +0.122 / +0.024 ns
   * - insertion, slow, latest register (own check)
     - 2.00 ns
     - 4.60 ns (``clk_core``, flat)
   * - skew within a clock, slow (own check, flat at the top)
     - 0.32 ns (``clk_half``)
     - 0.41 ns (``clk_core``)
   * - top's own registers against each partition's, slow
     -
     - 0.02 to 0.29 ns later (at most 0.4)
   * - widest launch-capture spread on a crossing
     -
     - 0.451 ns (``clk_core`` to ``clk_half``, slow; was 0.196)
   * - utilization over the top's core (own check)
     -
     - 67.2%
   * - static IR drop, worst rail
     - 0.093% (at most 1.5%)
     - 0.243% (at most 1.0%; was 0.168%)
   * - global routing, edges one track over
     - 2
     - 1 (was 4)
   * - coverage, lines / branches, all runs
     - 100% / 100%
     - 99.1% / 98.5%
   * - mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 17 of 20
   * - bench runs together, under sign-off
     - 28.7 s (was 40)
     - 28.2 s (was 47)
   * - cell area, power (typical, workload)
     - 503,091 um2, 14.44 mW
     - 507,096 um2, 72.84 mW with the partitions

The partition's layout and figures are those of signoff-03, since nothing that it is built from
changed. The top's setup and hold slack rose, and so did its IR drop, at the clock root's delay
cells by the east edge, still a quarter of the top's share. The widest launch-capture spread is
now a configuration register's path into a partition's shadow register (0.451 ns, limit 0.8).
Its cause was not looked into.

The bench's time under sign-off fell by about a third with the same cycles. The same runs read 32 to
39 s on a machine loaded by other runs, measured with ``signoff run --only bench`` while this work
was done, against 44 to 49 s before.

Survivors
---------

The same mutants survive as in signoff-03: at the partition the clock gate's test enable stuck
at 1 and the correlator's command valid without reset, and in the control draw the correlator's
``clear_sum`` term and the Farrow's first-cycle test; at the top the input stage's
``sample_flag`` and the update counter's carry without reset, and in the control draw the
combiner's ``window_second`` term, a correlator's ``cp_valid`` and a configuration shadow's
``changed`` flag without reset.

Not run
-------

``signoff run --release``, the hand-off and the kit's extra DRC rules ran in the release run of
the next commit (runs/release-1.1.rst), not in this clone.
