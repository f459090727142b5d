Release 1.3
===========

Release 1.3 is commit f4fe5a4: release 1.2 unchanged (the partition of release 1.1 and its top
with ECO 1) plus derivative T4 signed off at both levels. ``make release`` ran on a fresh clone of
that commit with an empty build folder, in 94.6 minutes on this machine (15 threads, other work
idle). It rebuilt release 1.1's levels, ECO 1 and T4's two levels, ran every bench at seeds 1 to
20, signed off all five configurations with every own check, ran ``signoff run --release`` on
each and built and read back both products' hand-off. Every step passed:

.. code-block:: text

   PASS  signoff (3325 s)
   PASS  release_sync_branch (748 s)
   PASS  release_anabatic_sync (799 s)
   PASS  release_anabatic_sync_eco1 (639 s)
   PASS  release_sync_branch_t4 (663 s)
   PASS  release_anabatic_sync_t4 (828 s)
   PASS  handoff (57 s)
   PASS  handoff_check (20 s)
   PASS  handoff_check_case (9 s)
   PASS  t4_handoff (56 s)
   PASS  t4_handoff_check (18 s)
   PASS  t4_handoff_check_case (6 s)
   0 failed

The 29 steps of ``make signoff`` inside it (``0 failed, 0 open``):

.. code-block:: text

   PASS  apply (0 s)                         PASS  eco_crossing_report (0 s)
   PASS  layout (241 s)                      PASS  t4_layout (190 s)
   PASS  scan_flush (63 s)                   PASS  t4_scan_flush (55 s)
   PASS  four_state (3 s)                    PASS  t4_four_state (4 s)
   PASS  utilization (7 s)                   PASS  t4_utilization (4 s)
   PASS  eco_scan_flush (30 s)               PASS  t4_equivalence (53 s)
   PASS  eco_four_state (3 s)                PASS  signoff_sync_branch_t4 (498 s)
   PASS  eco_utilization (5 s)               PASS  signoff_anabatic_sync_t4 (600 s)
   PASS  eco_equivalence (14 s)              PASS  t4_flat_timing (66 s)
   PASS  signoff_sync_branch (571 s)         PASS  t4_clock_tree (112 s)
   PASS  signoff_anabatic_sync (840 s)       PASS  t4_crossing_report (0 s)
   PASS  flat_timing (75 s)                  PASS  seed_sweep (505 s)
   PASS  clock_tree (128 s)
   PASS  crossing_report (0 s)
   PASS  signoff_anabatic_sync_eco1 (921 s)
   PASS  eco_flat_timing (72 s)
   PASS  eco_clock_tree (119 s)

The seed sweep inside it ran 900 runs (partition and top benches of the five configurations at
seeds 1 to 20, four threads), none failed, the longest 6.1 s. The last line of each release run:

.. code-block:: text

   SIGNOFF PASS sync_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS anabatic_sync: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS anabatic_sync_eco1: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS sync_branch_t4: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS anabatic_sync_t4: 30 passed; not applicable: lock, frozen, rebuilt, faults

The clone's layouts are those of the working build: the DEFs of release 1.1's two levels, ECO 1's
top and T4's two levels have the same checksums as the working build's (T4's partition md5
278e983c, top 271a7e3e, as in runs/t4-02.rst), so the kit's extra DRC rules, run on that layout's
GDS (0 markers at both T4 levels, runs/t4-02.rst; 0 on ECO 1's top, runs/eco-01.rst), hold for
it; they were not run in this clone. After the release, the strict antenna check
(runs/antenna-01.rst, commit ed8331a) ran in this clone on the handed-over GDS of both tops and on
release 1.1's top, and found no marker. T4's clock tree reports at both corners and its hand-off
read-back (``readback.txt``, ``references.txt``) are identical to the working build's.

Figures
-------

From the sign-off runs in this clone: ``make signoff``'s runs, and in brackets where the release
run differs. With ``--release`` coverage and mutants count the design's own bench alone, without
the extra benches (test mode, partition benches in the top's run), so they read lower.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sync_branch``
     - ``anabatic_sync_eco1``
     - ``sync_branch_t4``
     - ``anabatic_sync_t4``
   * - setup slack
     - +0.803 ns
     - +0.132 ns
     - +0.866 ns
     - +0.379 ns (flat +0.378 ns)
   * - hold slack
     - +0.046 ns
     - +0.113 ns
     - +0.067 ns
     - +0.104 ns (flat +0.067 ns, shift mode, fast)
   * - static drop, worst rail
     - 0.094%
     - 0.243%
     - 0.094%
     - 0.141%
   * - power, workload, typical
     - 14.51 mW
     - 72.97 mW
     - 10.78 mW
     - 58.04 mW
   * - coverage, lines and branches
     - 100%, 100% (99.3%, 98.5%)
     - 99.1%, 98.5% (99.0%, 97.6%)
     - 100%, 100% (99.3%, 98.5%)
     - 99.1%, 98.5% (99.0%, 97.6%)
   * - mutants caught of 30 (control of 20)
     - 28 (18) (26 (18))
     - 28 (17)
     - 28 (18) (27 (18))
     - 28 (17)
   * - bench simulation, seed 1 (design files allow 40 s)
     - 29.5 s (30.2 s)
     - 30.3 s (31.4 s)
     - 29.8 s (32.2 s)
     - 31.7 s (34.6 s)

Release 1.1's top, which ``make signoff`` still rebuilds first, gave +0.449 ns and +0.114 ns
(0.242% drop, 72.91 mW). At ``--release`` the partition's design bench (the top bench) leaves two
more mutants than with the partition bench beside it (runs/mutants-01.rst): mutant 7, a bit of
the partition's pilot count, which nothing at release 1.1's top reads (T4's top bench reads it
through ECO 1's PILOT_COUNT register and catches it, hence 27 at T4), and mutant 24, bit 0 of the
pilot CORDIC's first angle stage, which cancels in every phase step that the combiner uses; both
are listed in the README with the other survivors. T4's top: insertion 3.96 ns at slow (latest
register), skew 0.35 ns (``clk_half``), the top's ``clk_qtr`` registers within 0.102 ns of each
partition's at slow, crossing spread at most 0.328 ns, every group closed. T4's read-back gives
the figures of the integration notes (``anabatic_sync`` +0.379 / +3.455 ns setup, +0.333 /
+0.103 ns hold; ``sync_branch`` +0.866 / +2.716 ns and +0.155 / +0.067 ns), and release 1.2's
read-back those of release 1.2 (``anabatic_sync`` +0.132 / +3.400 ns setup, +0.330 / +0.113 ns
hold).

Each level's timing view is written in a timing session of its own, with only that corner's
libraries loaded, so each view keeps its own corner's delays. In the hand-off views of this clone,
the partition's ``fft_start`` clock-to-output at the smallest load and slew is 2.903 / 1.830 /
1.216 ns at slow / typical / fast (release 1.2) and 2.341 / 1.495 / 1.003 ns (T4).

CI on a clean checkout of this record's commit, bcc843c, passed 41 of 41 steps in 32.7 minutes
with an empty HOME (runs.csv, ci-16; 29.2 minutes in ci-14); its build folder took 11 GB.

First run, not cut
------------------

The first ``make release``, on a clean clone of 4a267a0 (88.7 minutes), gave SIGNOFF PASS with
``--release`` at all five configurations and release 1.2's hand-off, but one step of ``make
signoff`` failed before it ran, and T4's hand-off, which needs that step's report, failed with it:

.. code-block:: text

   FAIL  signoff (3168 s)
   PASS  release_sync_branch (702 s)
   PASS  release_anabatic_sync (687 s)
   PASS  release_anabatic_sync_eco1 (686 s)
   PASS  release_sync_branch_t4 (592 s)
   PASS  release_anabatic_sync_t4 (691 s)
   PASS  handoff (54 s)
   PASS  handoff_check (19 s)
   PASS  handoff_check_case (8 s)
   FAIL  t4_handoff (0 s)
   FAIL  t4_handoff_check (0 s)
   FAIL  t4_handoff_check_case (0 s)
   4 failed

The failing step of ``make signoff``:

.. code-block:: text

   FAIL  t4_clock_tree (0 s), last lines of build/make_signoff/t4_clock_tree.log:
         rm: cannot remove 'build/t4/stamps/apply.new': No such file or directory
         make[2]: *** [Makefile:64: build/t4/stamps/apply] Error 1

T4's clock tree check runs in the background beside T4's flat timing, and both ``make t4-...``
calls check the stamp of T4's patched copy. The stamp was written through one fixed temporary
file, so one call removed the other's. With the copy current, four ``make t4-apply`` calls side
by side failed in 5 of 5 rounds. Commit a54a0f9 gives each call its own temporary file, after
which the same test failed in 0 of 5 rounds. In this clone, ``make t4-check-clocks``, ``make
t4-handoff``, ``make -j4 t4-handoff-check`` and ``make t4-handoff-check-case`` were then run one
after another and passed (3.7 minutes). The other 28 steps of ``make signoff`` passed:

.. code-block:: text

   PASS  apply (0 s)                         PASS  eco_crossing_report (0 s)
   PASS  layout (216 s)                      PASS  t4_layout (201 s)
   PASS  scan_flush (57 s)                   PASS  t4_scan_flush (47 s)
   PASS  four_state (4 s)                    PASS  t4_four_state (3 s)
   PASS  utilization (7 s)                   PASS  t4_utilization (4 s)
   PASS  eco_scan_flush (31 s)               PASS  t4_equivalence (61 s)
   PASS  eco_four_state (3 s)                PASS  signoff_sync_branch_t4 (493 s)
   PASS  eco_utilization (4 s)               PASS  signoff_anabatic_sync_t4 (562 s)
   PASS  eco_equivalence (17 s)              PASS  t4_flat_timing (62 s)
   PASS  signoff_sync_branch (567 s)         FAIL  t4_clock_tree (0 s)
   PASS  signoff_anabatic_sync (815 s)       PASS  t4_crossing_report (0 s)
   PASS  flat_timing (71 s)                  PASS  seed_sweep (476 s)
   PASS  clock_tree (121 s)
   PASS  crossing_report (0 s)
   PASS  signoff_anabatic_sync_eco1 (876 s)
   PASS  eco_flat_timing (72 s)
   PASS  eco_clock_tree (121 s)

The clone's layouts are those of the working build: the DEFs of release 1.1's top, ECO 1's top
and T4's two levels have the same checksums (T4's top 271a7e3e, as in runs/t4-02.rst), so the
kit's extra DRC rules, run on that layout's GDS (0 markers at both T4 levels, runs/t4-02.rst),
hold for it.

