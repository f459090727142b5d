Release 1.1
===========

Release 1.1 of Anabatic-SYNC is commit cdf229f. It keeps the RTL and the partition of release 1.0
and changes the top's floorplan, whose input column now puts the partitions' east edges on the
global router's gcell grid (runs/congestion-02.rst), and the top bench, whose runs take about a
third less time with the same cycles and checks. ``make release`` ran on a fresh clone of that
commit with an empty build folder: ``make signoff``, ``signoff run --release`` at the partition
and then at the top, ``make handoff`` and the read-back of the handed-over views with its case.
Every step passed, in 50 minutes on this machine.

.. code-block:: text

   PASS  signoff (1745 s)
   PASS  release_sync_branch (548 s)
   PASS  release_anabatic_sync (596 s)
   PASS  handoff (61 s)
   PASS  handoff_check (21 s)
   PASS  handoff_check_case (10 s)
   0 failed

The steps of ``make signoff`` inside it:

.. code-block:: text

   PASS  layout (249 s)
   PASS  scan_flush (72 s)
   PASS  four_state (4 s)
   PASS  utilization (8 s)
   PASS  signoff_sync_branch (663 s)
   PASS  signoff_anabatic_sync (695 s)
   PASS  flat_timing (77 s)
   PASS  clock_tree (133 s)
   PASS  crossing_report (0 s)
   sync_branch: SIGNOFF PASS, anabatic_sync: SIGNOFF PASS
   0 failed, 0 open

The release runs' verdicts:

.. code-block:: text

   SIGNOFF PASS sync_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS anabatic_sync: 30 passed; not applicable: lock, frozen, rebuilt, faults

The clone has no lock folder beside it, so the lock check had nothing to compare there. In the
working checkout ``signoff lock`` gives ``LOCK PASS`` (0 of 2 locked files missing or changed). The sign-off figures equal those of runs/signoff-04
(cc10f5f), whose layout the release commit keeps, and the record check passed against
``runs/signoff.csv``.

Figures against the specification
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Release 1.1
   * - die
     - about 1.2:1, at most 7,230,000 um2
     - 2929.92 x 2426.76 um, 1.21:1, 7,110,213 um2
   * - utilization over the top's core
     - 66%
     - 67.2%
   * - setup slack, every mode and corner
     - 0
     - partition +0.803 ns, top +0.449 ns on the partition's views, +0.448 ns flat
   * - hold slack, every mode and corner
     - 0
     - partition +0.046 ns, top +0.114 ns, +0.024 ns flat (shift mode, fast)
   * - insertion delay, slow, latest register
     - 5.1 ns
     - 4.60 ns (flat)
   * - skew within a clock, slow
     - 0.8 ns
     - 0.41 ns (flat)
   * - launch-capture spread on crossings
     - 0.8 ns
     - 0.451 ns
   * - static IR drop (1.5% partition, 1.0% top)
     - 2.5%
     - 0.093% and 0.243%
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
     - 72.84 mW, 14.44 mW of it in each partition

The bench's nine runs took these times together (sign-off's ``rtl_simulation_s``), with the
same 119,219 cycles in the workload run as before:

.. list-table::
   :header-rows: 1

   * - Run
     - Partition
     - Top
   * - release 1.0, release runs
     - 43.0 s
     - 35.8 s
   * - signoff-04, clean clone
     - 28.7 s
     - 28.2 s
   * - release 1.1, inside ``make signoff``
     - 38.9 s
     - 36.8 s
   * - release 1.1, release runs
     - 24.6 s
     - 26.6 s

Inside ``make signoff`` the partition's bench runs beside the scan flush and the four-state run,
and runs of the same bench on this machine differ by up to a half, so the bench stays below the 40 s that sign-off advises without much margin on a loaded machine.

Hand-off
--------

``build/handoff/`` holds the views listed in the integration notes, which give this run's
figures. The read-back loaded every view in a fresh timer session, one corner a session, and found
no unread file, link error or unconstrained endpoint:

.. code-block:: text

   READBACK sync_branch    func   slow_1p08V_125C  setup   +0.803 ns  hold   +0.160 ns  PASS
   READBACK sync_branch    func   fast_1p32V_m40C  setup   +2.651 ns  hold   +0.045 ns  PASS
   READBACK sync_branch    shift  slow_1p08V_125C  setup  +24.732 ns  hold   +0.160 ns  PASS
   READBACK sync_branch    shift  fast_1p32V_m40C  setup  +25.337 ns  hold   +0.045 ns  PASS
   READBACK anabatic_sync  func   slow_1p08V_125C  setup   +0.449 ns  hold   +0.339 ns  PASS
   READBACK anabatic_sync  func   fast_1p32V_m40C  setup   +3.403 ns  hold   +0.114 ns  PASS
   READBACK anabatic_sync  shift  slow_1p08V_125C  setup  +27.531 ns  hold   +0.339 ns  PASS
   READBACK anabatic_sync  shift  fast_1p32V_m40C  setup  +28.860 ns  hold   +0.114 ns  PASS

The partition's timing views are written one corner a session, from the routed partition's
parasitics and an SDC without the driving cells, so the fast view carries the fast corner's
clock-to-output (1.22 ns on the first output arc, against 2.90 ns in the slow view). As in
release 1.0, the partition's fast functional setup reads back 10 ps below sign-off's, and the
cause was not found.

The kit's extra DRC rules
-------------------------

The partition's release GDS equals that of release 1.0, dates aside (``scripts/gds_compare.py``,
3,875,683 records), whose extra rules gave 0 markers. The top's GDS is new, so
``scripts/drc_extra.sh`` ran the kit's maximal deck, with its recommended rules, on the release
clone's top GDS with four threads, after the release:

.. code-block:: text

   anabatic_sync: extra rules ran in 4588 s on bdfa736a7d9420e2
   272 rules, 0 markers

What stays open
---------------

- Global routing ends 1 edge over the adjusted capacity at the top and 2 at the partition, one
  track each, with free tracks, and detailed routing is clean (runs/congestion-02.rst). The aim
  of none is not met.
- The bench's margin to the advised 40 s is small on a loaded machine (38.9 s above).
- At the partition the design's own bench catches 26 of 30 mutants, the release bar with no
  margin, with the same survivors as in release 1.0.
- At the top the input stage's ``sample_flag`` without reset survives; it changes only the first
  sample kept after the quarter-rate reset, which reaches only frame 0 of the correlator, never
  complete.
- The test-mode run is an extra bench, which a release does not count.
- The first reset of a run never meets an estimate word; the mid-run reset of ``rst_n`` does.

Not run
-------

No chip-level integration, power-up or silicon result is behind these figures.
