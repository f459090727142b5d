Release 1.2
===========

Release 1.2 of Anabatic-SYNC is commit 6bd968d: the partition of release 1.1 and the top of
release 1.1 with functional ECO 1, which adds the PILOT_COUNT and REPORTS registers
(runs/eco-01.rst). ``make release`` ran on a fresh clone of that commit with an empty build
folder. It rebuilt both released levels, ran the ECO on the released top's database, signed off
the partition, the released top and the ECO'd top, ran ``signoff run --release`` on all three,
and handed over the partition and the ECO'd top with their read-back. Every step passed, in 71
minutes on this machine.

.. code-block:: text

   PASS  signoff (2181 s)
   PASS  release_sync_branch (575 s)
   PASS  release_anabatic_sync (701 s)
   PASS  release_anabatic_sync_eco1 (724 s)
   PASS  handoff (60 s)
   PASS  handoff_check (23 s)
   PASS  handoff_check_case (10 s)
   0 failed

The steps of ``make signoff`` inside it:

.. code-block:: text

   PASS  layout (260 s)
   PASS  scan_flush (63 s)
   PASS  four_state (4 s)
   PASS  utilization (8 s)
   PASS  eco_scan_flush (39 s)
   PASS  eco_four_state (3 s)
   PASS  eco_utilization (8 s)
   PASS  eco_equivalence (18 s)
   PASS  signoff_sync_branch (617 s)
   PASS  signoff_anabatic_sync (985 s)
   PASS  flat_timing (91 s)
   PASS  clock_tree (157 s)
   PASS  crossing_report (0 s)
   PASS  signoff_anabatic_sync_eco1 (1152 s)
   PASS  eco_flat_timing (92 s)
   PASS  eco_clock_tree (142 s)
   PASS  eco_crossing_report (0 s)
   sync_branch: SIGNOFF PASS, anabatic_sync: SIGNOFF PASS, anabatic_sync_eco1: SIGNOFF PASS
   0 failed, 0 open

The release runs' verdicts:

.. code-block:: text

   SIGNOFF PASS sync_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS anabatic_sync: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS anabatic_sync_eco1: 31 passed; not applicable: lock, rebuilt, faults

The clone has no lock folder beside it, so the lock check had nothing to compare there; in the
working checkout ``signoff lock`` gives ``LOCK PASS``. The record check passed on all three
against ``runs/signoff.csv``. The partition's and the released top's figures equal those of
release 1.1, and the ECO'd top's those of runs/eco-01. The ECO'd top's GDS equals the one of
runs/eco-01 (``scripts/gds_compare.py``, 9,584,009 records, dates aside).

Figures against the specification
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Release 1.2 (ECO'd top)
     - Release 1.1
   * - die
     - about 1.2:1, at most 7,230,000 um2
     - 2929.92 x 2426.76 um, 7,110,213 um2
     - the same
   * - utilization over the top's core
     - 66%
     - 67.3%
     - 67.2%
   * - setup slack, every mode and corner
     - 0
     - top +0.132 ns (sign-off and flat), partition +0.803 ns
     - top +0.449 ns, +0.448 ns flat
   * - hold slack, every mode and corner
     - 0
     - top +0.113 ns, +0.071 ns flat (shift mode, fast), partition +0.046 ns
     - top +0.114 ns, +0.024 ns flat
   * - insertion delay, slow, latest register
     - 5.1 ns
     - 4.86 ns (flat; branch 2's REPORTS flip-flops)
     - 4.60 ns
   * - skew within a clock, slow
     - 0.8 ns
     - 0.67 ns (``clk_core``, flat)
     - 0.41 ns
   * - top's registers against each partition's mean
     - 0.4 ns
     - at most 0.302 ns
     - 0.02 to 0.29 ns
   * - launch-capture spread on crossings
     - 0.8 ns
     - 0.470 ns
     - 0.451 ns
   * - static IR drop, top (1.0% share)
     - 2.5% with the partition's 0.093%
     - 0.243%
     - 0.243%
   * - coverage, lines and branches, the design's own bench (release)
     - 90%
     - top 99.0% and 97.6%
     - top 99.0% and 97.6%
   * - mutants caught of 30 (control of 20), the design's own bench (release)
     - 26 (14)
     - top 28 (17)
     - top 28 (17)
   * - ECO size (the configuration's own goals)
     - at most 492 cells added, none moved or removed
     - 435 added, 0 moved, 0 removed, 0 resized
     -
   * - global routing, edges over the adjusted capacity
     - no worse than release 1.1
     - 1
     - 1
   * - power at the workload, typical
     -
     - 72.90 mW
     - 72.84 mW

The bench's nine runs took 29.7 s on the ECO's configuration in its release run and 35.1 s inside
``make signoff``, where it ran beside the released top's sign-off, against the 40 s that sign-off
advises.

Hand-off
--------

``build/handoff/`` holds the partition of release 1.1 and the ECO'd top. The read-back loaded
every view in a fresh timer session, one corner a session, and found no unread file, link error
or unconstrained endpoint:

.. code-block:: text

   READBACK sync_branch    func   slow_1p08V_125C  setup   +0.803 ns  hold   +0.160 ns  PASS
   READBACK sync_branch    func   fast_1p32V_m40C  setup   +2.651 ns  hold   +0.045 ns  PASS
   READBACK sync_branch    shift  slow_1p08V_125C  setup  +24.732 ns  hold   +0.160 ns  PASS
   READBACK sync_branch    shift  fast_1p32V_m40C  setup  +25.337 ns  hold   +0.045 ns  PASS
   READBACK anabatic_sync  func   slow_1p08V_125C  setup   +0.132 ns  hold   +0.330 ns  PASS
   READBACK anabatic_sync  func   fast_1p32V_m40C  setup   +3.400 ns  hold   +0.113 ns  PASS
   READBACK anabatic_sync  shift  slow_1p08V_125C  setup  +27.518 ns  hold   +0.331 ns  PASS
   READBACK anabatic_sync  shift  fast_1p32V_m40C  setup  +28.856 ns  hold   +0.113 ns  PASS

The top's slacks agree with sign-off's to 1 ps, and the partition's are those of release 1.1,
with the same 10 ps at fast functional setup (runs/handoff-01.rst).

The kit's extra DRC rules
-------------------------

The partition's GDS is that of release 1.1, dates aside, whose extra rules gave 0 markers.
``scripts/drc_extra.sh`` ran the kit's maximal deck with its recommended rules, three threads, on
the ECO'd top's GDS of the working build of 51e956d, which equals the release clone's
(``scripts/gds_compare.py``, 9,584,009 records, dates aside):

.. code-block:: text

   anabatic_sync: extra rules ran in 5155 s on 1f1f8a10e728a1eb
   272 rules, 0 markers

What stays open
---------------

- ECO 1's own weak points, listed in runs/eco-01.rst and the README: a test-mode ``rst_n``
  released on the very clock edge lets REPORTS count that edge, and a read and a report in one
  core cycle cannot be made at the ports.
- The ECO costs the top 0.317 ns of setup (now +0.132 ns, on the read paths from the host side's
  held address through the new read select) and puts the latest ``clk_core`` registers at
  4.86 ns.
- Global routing still ends 1 edge over at the top and 2 at the partition, one track each, with
  detailed routing clean; the top's incremental routing of the ECO's nets on the released routes
  ends 14 edges over, against 8 tracks over in those routes before the ECO.
- The items of release 1.1 that concern the unchanged partition and bench stay as listed there.

Not run
-------

No chip-level integration, power-up or silicon result is behind these figures.
