Release 1.0
===========

Release 1.0 of Anabatic-SYNC is commit 3e3dc82. ``make release`` ran on a fresh clone of that
commit with an empty build folder: ``make signoff`` (both levels from synthesis to GDS, sign-off
whole at each, the own checks), ``signoff run --release`` at the partition and then at the top,
``make handoff`` and the read-back of the handed-over views with its case. Every step passed, in
54 minutes on this machine.

.. code-block:: text

   PASS  signoff (1792 s)
   PASS  release_sync_branch (672 s)
   PASS  release_anabatic_sync (668 s)
   PASS  handoff (72 s)
   PASS  handoff_check (25 s)
   PASS  handoff_check_case (11 s)
   0 failed

The steps of ``make signoff`` inside it:

.. code-block:: text

   PASS  layout (257 s)
   PASS  scan_flush (75 s)
   PASS  four_state (4 s)
   PASS  utilization (5 s)
   PASS  signoff_sync_branch (652 s)
   PASS  signoff_anabatic_sync (699 s)
   PASS  flat_timing (102 s)
   PASS  clock_tree (172 s)
   PASS  crossing_report (0 s)
   sync_branch: SIGNOFF PASS, anabatic_sync: SIGNOFF PASS
   0 failed, 0 open

The release runs' verdicts:

.. code-block:: text

   SIGNOFF PASS sync_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS anabatic_sync: 30 passed; not applicable: lock, frozen, rebuilt, faults

The clone has no lock folder beside it, so the lock check had nothing to compare there. In the
working checkout of the same commit ``signoff lock`` gives ``LOCK PASS`` (0 of 2 locked files
missing or changed). Every figure of the release runs equals that of runs/signoff-03 (b137f1c),
whose layout the release commit keeps, and the record check passed against ``runs/signoff.csv``.

Figures against the specification
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Release 1.0
   * - die
     - about 1.2:1, at most 7,230,000 um2
     - 2929.92 x 2426.76 um, 1.21:1, 7,110,210 um2
   * - utilization over the top's core
     - 66%
     - 67.2%
   * - setup slack, every mode and corner
     - 0
     - partition +0.803 ns, top +0.298 ns on the partition's views, +0.361 ns flat
   * - hold slack, every mode and corner
     - 0
     - partition +0.046 ns, top +0.090 ns, +0.025 ns flat (shift mode, fast)
   * - insertion delay, slow, latest register
     - 5.1 ns
     - 4.45 ns (flat)
   * - skew within a clock, slow
     - 0.8 ns
     - 0.41 ns (flat)
   * - launch-capture spread on crossings
     - 0.8 ns
     - 0.196 ns
   * - static IR drop (1.5% partition, 1.0% top)
     - 2.5%
     - 0.093% and 0.168%
   * - input samples per 1000 ``clk_qtr`` cycles
     - 1000
     - 1000
   * - loop delay, last pilot to the NCO update
     - 32 core cycles
     - 29
   * - coverage, lines and branches, the design's own bench (release)
     - 90%
     - partition 99.3% and 98.5%, top 99.0% and 97.6%
   * - mutants caught of 30 (control of 20), the design's own bench (release)
     - 26 (14)
     - partition 26 (18), top 28 (17)
   * - power at the workload, typical
     -
     - 72.77 mW, 14.44 mW of it in each partition

Hand-off
--------

``build/handoff/`` holds for each level the database, DEF, GDS, the netlist and the slow, typical
and fast parasitics that sign-off timed, a self-contained SDC for the functional and the shift
mode, the LEF, a Liberty view for each corner and the scan chains, and for the block the crossing
report and the clock trees at both corners. The integration notes describe them. The read-back
loaded every view in a fresh timer session and found no unread file, link error or unconstrained
endpoint:

.. code-block:: text

   READBACK sync_branch    func   slow_1p08V_125C  setup   +0.803 ns  hold   +0.160 ns  PASS
   READBACK sync_branch    func   fast_1p32V_m40C  setup   +2.651 ns  hold   +0.045 ns  PASS
   READBACK sync_branch    shift  slow_1p08V_125C  setup  +24.732 ns  hold   +0.160 ns  PASS
   READBACK sync_branch    shift  fast_1p32V_m40C  setup  +25.337 ns  hold   +0.045 ns  PASS
   READBACK anabatic_sync  func   slow_1p08V_125C  setup   +0.298 ns  hold   +0.340 ns  PASS
   READBACK anabatic_sync  func   fast_1p32V_m40C  setup   +3.290 ns  hold   +0.114 ns  PASS
   READBACK anabatic_sync  shift  slow_1p08V_125C  setup  +27.593 ns  hold   +0.340 ns  PASS
   READBACK anabatic_sync  shift  fast_1p32V_m40C  setup  +28.889 ns  hold   +0.090 ns  PASS

The partition's fast functional setup reads back 10 ps below sign-off's (+2.651 against
+2.661 ns), on a path from the input port ``conf_last_index[7]``, and the cause was not found.
The other slacks agree with sign-off's to 2 ps.

The kit's extra DRC rules
-------------------------

``scripts/drc_extra.sh`` (``make drc-extra``) ran the kit's maximal deck, with its recommended
rules, on the final GDS of both levels in the background, beside the runs of this day. The
partition took 39 minutes with two threads and the top, with its four partitions inside, 89
minutes with three:

.. code-block:: text

   sync_branch: extra rules ran in 2356 s on ab6c3d47efa0e4c2
   272 rules, 0 markers
   anabatic_sync: extra rules ran in 5323 s on 47fd39a1bc036590
   272 rules, 0 markers

These GDS files were built in the working checkout at 00b4808. ``scripts/gds_compare.py`` finds
the release clone's GDS of both levels equal to them, dates aside (3,875,683 and 8,853,840
records), so the result holds for the release. ``make drc-extra-case`` sees the script fail on an
NWell strip 0.30 um wide (``NW.a``, 1 marker).

What stays open
---------------

- Global routing ends 4 edges over the adjusted capacity at the top and 2 at the partition, one
  track each, with free tracks, and detailed routing is clean (runs/congestion-01.rst). The aim
  of none is not met.
- The bench's runs took 43 s together in the partition's release run and 40 to 47 s in the
  other runs of this day, around the 40 s that sign-off advises; a time-out would fail sign-off.
- At the partition the design's own bench catches 26 of 30 mutants, the release bar with no
  margin. The four survivors change no output of the top: ``rpt_count`` is not read there, the
  sum gate's test enable only moves ``cp_full`` and ``cp_mark`` between the cycles where they are
  sampled, the CORDIC's first angle bit is always 1 so the mutant's offset cancels in every phase
  step, and ``command_valid`` without reset starts only a read whose data nothing uses.
- At the top the input stage's ``sample_flag`` without reset survives: it changes only the first
  sample kept after the quarter-rate reset, which reaches only frame 0 of the correlator, never
  complete. The ``reset`` run holds ``fe_valid`` high through the release and sees no change.
- The test-mode run is an extra bench, which a release does not count, so the reset
  synchronizers' bypass lines are uncovered in the release runs.
- The first reset of a run never meets an estimate word; the mid-run reset of ``rst_n`` does.

Not run
-------

The CI sequence ran on the commit that adds this record (runs/runs.csv, ci-05). No chip-level
integration, power-up or silicon result is behind these figures.
