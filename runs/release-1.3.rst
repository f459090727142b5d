Release 1.3
===========

Release 1.3 is to be release 1.2 unchanged plus derivative T4 signed off. ``make release`` ran on a
fresh clone of commit 4a267a0 with an empty build folder, in 88.7 minutes on this machine. It
rebuilt release 1.2's levels and ECO 1 and T4's two levels, ran every bench at seeds 1 to 20,
signed off all five configurations, ran ``signoff run --release`` on each and built both
products' hand-off. Every sign-off run, with and without ``--release``, gave SIGNOFF PASS, but one
step of ``make signoff`` failed before it ran, and T4's hand-off, which needs that step's report,
failed with it. So this run does not cut release 1.3; a rerun on the fixed commit must pass every
step first.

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

Figures
-------

From the sign-off runs of ``make signoff`` in this clone and T4's own checks:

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
     - 100%, 100%
     - 99.1%, 98.5%
     - 100%, 100%
     - 99.1%, 98.5%
   * - mutants caught of 30 (control of 20)
     - 28 (18)
     - 28 (17)
     - 28 (18)
     - 28 (17)
   * - bench simulation, seed 1 (design files allow 40 s)
     - 28.3 s
     - 31.7 s
     - 29.9 s
     - 28.6 s

Release 1.1's top, which ``make signoff`` still rebuilds first, gave +0.449 ns and +0.114 ns.
T4's top: insertion 3.96 ns at slow (latest register), skew 0.35 ns (``clk_half``), the top's
registers within 0.102 ns of each partition's at slow and 0.070 ns at fast, crossing spread at
most 0.328 ns, every group closed; the seed sweep passed all 900 runs. T4's read-back gives the
figures of the integration notes (``anabatic_sync`` +0.379 / +3.455 ns setup, +0.333 / +0.103 ns
hold; ``sync_branch`` +0.866 / +2.716 ns and +0.155 / +0.067 ns).

CI on a clean checkout of this record's commit, 6055eb2, passed 41 of 41 steps in 29.2 minutes
(runs.csv, ci-14). Not run: a ``make release`` that passes every step, on a54a0f9 or later.
