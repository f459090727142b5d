Sign-off on a clean clone after the congestion work
===================================================

``SIGNOFF_RECORD=1 make signoff`` ran on a fresh clone of commit b137f1c with an empty build
folder: both levels from synthesis to GDS, ``signoff run --record`` whole at the partition and then
at the top, and the own checks. Both levels gave SIGNOFF PASS and every own check passed, in about
33 minutes on this machine while other sign-off runs and the kit's extra DRC rules shared it. ``make handoff`` and ``make -j4 handoff-check`` followed in the same clone. The run's
figures went to ``runs/signoff.csv``.

Since signoff-02 the power grid joins the rails to the TopMetal1 straps through via stacks two
cuts wide, the top routes every net again after its repairs on the global routes, and its routed
repair keeps 0.8 ns of setup in hand (runs/congestion-01.rst). The top bench checks every port
while each reset is applied, has a test-mode run (an extra bench, built with ``scan_mode``
driven), and its ``traffic`` run ends with a lone last pilot after an open symbol, so that a pilot
unit makes its double report; the ``workload`` run ends after the first placed window, so the
bench runs 119,219 cycles in place of 148,787. The RTL is unchanged since its freeze at 23e29be.

.. code-block:: text

   PASS  layout (271 s)
   PASS  scan_flush (109 s)
   PASS  four_state (5 s)
   PASS  utilization (12 s)
   PASS  signoff_sync_branch (730 s)
   PASS  signoff_anabatic_sync (804 s)
   PASS  flat_timing (97 s)
   PASS  clock_tree (163 s)
   PASS  crossing_report (1 s)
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
     - 2929.92 x 2426.76 um (1.21:1, 7,110,210 um2, goal at most 7,230,000)
   * - setup slack, slow (sign-off, the top on the partition's views)
     - +0.803 ns
     - +0.298 ns
   * - hold slack, worst mode and corner
     - +0.046 ns (``scan_in[3]`` into a correlator register, fast)
     - +0.090 ns
   * - flat setup / hold, functional mode, slow
     -
     - +0.361 / +0.252 ns
   * - flat setup / hold, functional mode, fast
     -
     - +3.345 / +0.072 ns
   * - flat hold, shift mode, slow / fast
     -
     - +0.211 / +0.025 ns
   * - insertion, slow, latest register (own check)
     - 2.00 ns
     - 4.45 ns (``clk_half``, flat)
   * - skew within a clock, slow (own check, flat at the top)
     - 0.32 ns (``clk_half``)
     - 0.41 ns (``clk_half``)
   * - top's own registers against each partition's, slow
     -
     - 0.09 to 0.29 ns later (at most 0.4)
   * - widest launch-capture spread on a crossing
     -
     - 0.196 ns (``clk_half`` to ``clk_core``, slow)
   * - utilization over the top's core (own check)
     -
     - 67.2%
   * - static IR drop, worst rail
     - 0.093% (at most 1.5%)
     - 0.168% (at most 1.0%)
   * - coverage, lines / branches, all runs
     - 100% / 100%
     - 99.1% / 98.5%
   * - coverage, lines / branches, the design's own bench alone (the release bar)
     - 99.3% / 98.5%
     - 99.0% / 97.6%
   * - mutants caught, all / control
     - 28 of 30 / 18 of 20 (26 of 30 by the own bench alone)
     - 28 of 30 / 17 of 20
   * - bench runs together, under sign-off
     - 40 s
     - 47 s
   * - cell area, power (typical, workload)
     - 503,091 um2, 14.44 mW
     - 506,296 um2, 72.77 mW with the partitions

Both sign-off runs were repeated in the working build with ``--release`` before this clone ran,
and passed every check but the record, whose figures this run renewed.

The static IR drop rose with the narrower via stacks (0.029% and 0.075% before), and stays a
tenth of its limits. The partition's hold slack fell from +0.061 to +0.046 ns, on a scan input's
port budget at the fast corner. The bench runs took 40 and 47 s together on the loaded machine,
still around the 40 s that sign-off advises.

Survivors
---------

At the partition, four of the thirty drawn over all modules survive: a clock gate's test enable
stuck at 1 and the correlator's command valid without reset change no output that a run sees, as
in signoff-02; two more are caught only by the extra benches (the partition bench's pilot vectors and the
test-mode run), which count for the checks but not at a release, so the top bench alone catches
26 of 30, the release bar. In the control draw the
correlator's ``clear_sum`` term and the Farrow's first-cycle test survive, as before. At the top,
the input stage's ``sample_flag`` without reset and the update counter's carry without reset
survive over all modules, and the combiner's ``window_second`` term, a correlator's ``cp_valid``
and a configuration shadow's ``changed`` flag without reset in the control draw.

Not run
-------

``signoff run --release`` ran in the working build, not in this clone. The kit's extra DRC rules
ran beside it, outside this run (runs/release-1.0.rst gives their result).
