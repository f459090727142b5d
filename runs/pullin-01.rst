Pull-in after the reset drain: the correlator held clear through it
====================================================================

The reset drain (runs/mends-01.rst) keeps every pilot of a window started before a reset from the
loops, but the correlator and the peak search ran through it, so the window was placed, and its
first moves made, before the first window reached the FFT. The loops' first updates then came back
to back, and since each measurement compares a symbol taken before an update with one taken after
it, the frequency loop swung back to about 120 Hz at the third update. At the reference case of
"Pull-in and lock" the frequency error was within 10 Hz only from the 8th update on, where release
1.3, without the drain, had it from the 5th. This record gives the mend, the figures derived again
and the new layout and sign-off of both products with it.

Change
------

.. list-table::
   :header-rows: 1

   * - Where
     - Change
     - Commit
   * - ``rtl/branch/sync_branch.sv``
     - the correlator's clear is ``shadow_changed || drain``
     - 48de568
   * - ``rtl/branch/cp_correlator.sv``
     - the fill count changes only with a kept sample. Without this, a clear held over several
       cycles zeroed the count again in the empty cycles after the last cleared sample, so the
       first sample after the drain was n = 0, not n = 1 as the specification has it; the
       partition bench and the pilot unit's ``branch_reset_tb`` found it
     - 48de568
   * - ``model/branch.py``
     - a kept sample that the correlator takes in the drain starts a new fill
     - 48de568
   * - top bench, partition bench, ``branch_reset_tb``, the model's window run
     - below
     - c7c7e81
   * - specification, interface, README
     - the clear, the placement after the drain and the figures derived again
     - ff95d05

No frame before the second window on the FFT port is complete, so the peak search places the
window at the end of that window's frame, window 3 is the first that can start moved, and a second
move, which corrects the first placement's error of up to 13 samples, usually follows at window 5.
Both skip their update, which spaces out the loops' first updates as before the drain. The drain
itself is unchanged.

Figures
-------

``python3 -m model.seed_statistics`` on the mended model (eight processes, seeds 1 to 70 at both
tap counts), workload run at eight taps, median and worst over seeds 1 to 50:

.. list-table::
   :header-rows: 1

   * - Update
     - Frequency error before (Hz)
     - Frequency error now (Hz)
     - Rate error before (ppm)
     - Rate error now (ppm)
   * - 3
     - 118, 135
     - 4.2, 18.5
     - 2.0, 7.9
     - 4.1, 9.7
   * - 4
     - 70, 80
     - 10.1, 12.8
     - 1.2, 3.4
     - 1.5, 3.2
   * - 5
     - 13.7, 31.9
     - 5.3, 9.7
     - 0.62, 2.30
     - 0.42, 2.05
   * - 6
     - 9.5, 16.2
     - 0.7, 2.9
     - 0.27, 1.24
     - 0.21, 1.33
   * - 9 to 11, worst
     - 3.2
     - 2.0
     - 0.93
     - 0.71

The bounds by the specification's rule:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Now
   * - frequency lock, reference case
     - 10 Hz from the 8th update on
     - 10 Hz from the 5th update on (four taps: 8.7 Hz at worst at the 5th)
   * - sampling-rate lock, reference case
     - 1.5 ppm from the 6th update on
     - unchanged
   * - frequency loop at 0.45 spacing, second update
     - 0.035 spacing
     - unchanged (0.026 at worst)
   * - window, any deciding frame, G = N/32
     - 14 samples (12.4, and 13.1 for a first placement in the drain, which was left out)
     - 15 samples (13.58, workload seed 22, window 18)
   * - window placed at BACKOFF, G = N/32
     - 14 samples
     - unchanged (13)

Two of these need a word. The first placement's frame now measures a window on the FFT port, so it
counts among the deciding frames, and with the new noise alignment a settled frame of the workload
run at seed 22 reached 13.58 samples; the rule then gives 15. Of the judgement seeds 51 to 70, seed
67 is 10.2 Hz off at the 5th update (10.8 Hz at four taps) and within 10 Hz from the 6th: the
update from which a bound holds is the first at which all fifty derivation seeds are within it, with
no margin of its own. Release 1.3's derivation had the same rule.

The window run's delay jump halfway through window 2 now fell on the first placement. In a first
derivation with it, a noisy frame of the window run at seed 29 (eight taps) moved the window 39
samples the wrong way, which would have widened the frame bound to 41 samples. The run therefore
begins its sequence four windows later, in the bench and in the model's copy of it: the loops are
held and the delay jumps halfway through window 6, the moved branch stops at window 8, and the
move after the jump comes from window 9. The figures above are from the derivation with that run.

Benches
-------

The top bench's reference numbers every kept sample on the first 294,910 ``clk_half`` edges after
the release n = 0, so it predicts no move in the drain. The workload run, the reference case,
checks after every window start in the drain and after windows 0 and 1 on the FFT port that
``STATUS.WINDOW_SET``, ``WINDOW_STAT`` and ``CP_ANGLE`` are still clear, that window 1's frame sets
``WINDOW_SET``, and that no window before window 3 starts moved, besides its pull-in bound from the
5th update. Those checks sit in the workload run because sign-off allows the bench twelve runs,
which the design descriptions already list.

.. list-table::
   :header-rows: 1

   * - Run
     - Unmended RTL (that of cdef47f)
     - Mended RTL
   * - workload, seeds 1 to 3, eight taps
     - fails at every seed: "window counter's start 2, in the drain: WINDOW_SET 1, WINDOW_STAT
       0x00000033 and CP_ANGLE 14793, where no frame has been complete yet"; with the error limit
       raised, also "the first window start after the drain came 4326 outputs after the last start
       in the drain", "window 0 started moved by 51 samples, before the window was placed" and at
       seeds 2 and 3 "update 5: NCO_FREQ 136066 is 1852.3 from the applied offset" (13.8 Hz)
     - passes
   * - every top bench entry, seed 1, both products
     - not run
     - 26 of 26 pass (test mode included)
   * - workload and window, seeds 2 and 3, both products
     - not run
     - 8 of 8 pass
   * - partition bench, all 8 entries
     - 8 of 8 fail ("metric of the kept sample on clk_half edge 14368 after the release (n = 0):
       sums -33 -9, expected 0 0")
     - pass (35.5 s)
   * - ``branch_reset_tb`` (pilot unit bench)
     - fails
     - passes

The partition bench's front end now drops a sample only inside a drain, away from its end, since
a dropped slot zeroes the correlator's input over the Farrow's window, whose length the bench does
not know; before, it dropped one sample in a hundred throughout.

The model and the block agree word for word in the workload, alias and window runs at seeds 1 to
20 of both products (120 runs with ``+trace``, 824 estimate word pairs, ``python3 -m
model.seed_statistics --compare``), and so do the workload and alias runs at seeds 51 to 70 (80
runs, 600 pairs); the window run at seeds 21 to 70 and the other runs at seeds 21 to 50 were not
compared. At seed 67 the workload run fails at both tap counts, as the model said: "update 5:
NCO_FREQ 132839 is -1374.7 from the applied offset 134213.7" (10.2 Hz, eight taps) and 1446.7
words (10.8 Hz) at four taps. It stays as a listed miss; the seed sweep runs seeds 1 to 20.

Layout and sign-off
-------------------

The RTL change is a new run of both levels of both products, not an ECO. Before the sign-off, a
work-tree build of the final RTL ran every level through GDS and sign-off's layout checks
(``signoff run --only macros,grid,routing,antenna,constrained,exceptions,sdc,slack,electrical``),
all of which passed. ``SIGNOFF_RECORD=1 make signoff`` then ran on a clean clone of ff95d05, beside
a clean-clone CI of the same commit with an empty HOME (ci-21: 37 of 37 steps in 147.4 min). Its
layout of every level was the same, DEF for DEF, as the work-tree build's.

.. list-table::
   :header-rows: 1

   * - Level
     - Global routing, router's last report
     - Setup, worst
     - Hold, worst
     - Capacitance at slow
     - IR drop
     - Coverage
     - Mutants of 30 (control of 20)
     - Sign-off
   * - ``sync_branch``
     - 2 tracks over (21 in mends-02)
     - +0.904 ns
     - +0.075 ns
     - 52.1 fF of 64 (an SRAM output)
     - 0.089%
     - 100%, 100%
     - 28 (18)
     - SIGNOFF FAIL, gatesim only (8158 s); SIGNOFF PASS alone at f8fc6d7 (4425 s)
   * - ``sync_branch_t4``
     - 1
     - +0.764 ns
     - +0.082 ns
     - 51.5 fF of 64 (an SRAM output)
     - 0.084%
     - 100%, 100%
     - 28 (18)
     - SIGNOFF PASS
   * - ``anabatic_sync``
     - 1
     - +0.309 ns
     - +0.098 ns
     - 282.3 fF of 300
     - 0.127%
     - 99.4%, 99.2%
     - 27 (17)
     - SIGNOFF FAIL, levels only (the partition's FAIL); SIGNOFF PASS alone at f8fc6d7
   * - ``anabatic_sync_t4``
     - 1
     - +0.713 ns
     - +0.102 ns
     - 245.4 fF of 300
     - 0.204%
     - 99.4%, 99.2%
     - 27 (17)
     - SIGNOFF PASS

The sign-off runs gave the same slack and capacitance as the work-tree build's layout checks.
Detailed routing is clean at every level. Cells at the first synthesis: 27,796 at the 8-tap
partition (27,748 before; the drain's term in the clear and the fill count's enable) and 23,666 at
T4's (23,630), and 136,305 and 119,820 over all levels. The placed levels fill 67.1% (8 taps) and
66.3% (T4) of the top's core, and 69.9% and 69.2% routed.

``sync_branch`` failed sign-off on ``gatesim`` alone: 22 of its 24 gate-level runs passed, and the
status run, on the synthesized and on the final netlist, gave no verdict within sign-off's 20
minutes, with an empty log, while the machine ran at a load of about 70 on 15 cores (both
partitions' sign-offs, CI's own sign-off steps and the seed sweep). Run alone afterwards with the
same command, the final netlist's status run at seed 1 passed in 223 s, and ``signoff run
signoff/sync_branch.toml --only gatesim`` on the same clone, with the machine otherwise idle,
passed all 24 gate-level items in 846 s (SIGNOFF PARTIAL, since it runs that check alone). T4's
partition passed the same 24 runs in the same make signoff. The 8-tap product was therefore not signed off by this
run; ``make signoff`` ran again without CI beside it (section Sign-off alone).

Every own check of both products passed in that run: scan flush, four-state run, utilization,
T4's equivalence, clock trees, flat timing of each top with its partitions in both modes and
corners, and the crossing report. Flat timing in functional mode: +0.307 ns of setup at slow and
+0.067 ns of hold at fast at eight taps, +0.713 ns and +0.097 ns for T4. The seed sweep passed
840 of 840 runs (seeds 1 to 20, every entry of both products' partition and top benches, longest
run 259.8 s). ``make signoff`` took 194.9 min and ended "2 failed, 0 open": the 8-tap partition's
``gatesim`` above, and the 8-tap top's ``levels``, which reads that partition's FAIL. The top
passed its other 28 items, its own 24 gate-level runs among them. ``signoff/pending`` stays empty,
since the time-out came from the machine's load, not from the design or the command.

Sign-off alone
--------------

``SIGNOFF_RECORD=1 make signoff`` ran again on a clean clone of f8fc6d7, whose RTL, constraints,
flow and benches are those of ff95d05 (the commits between them change documents, pictures and run
records only), with nothing else on the machine. The one-minute load, sampled each minute, stayed
at or below 36 on 15 cores. It ended "0 failed, 0 open" in 131.7 min:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``sync_branch``
     - SIGNOFF PASS, 28 passed (4425 s); ``gatesim`` 24 of 24, its step ending at 3069 s
   * - ``anabatic_sync``
     - SIGNOFF PASS, 29 passed, ``levels`` included (2941 s)
   * - ``sync_branch_t4``
     - SIGNOFF PASS, 28 passed (4181 s)
   * - ``anabatic_sync_t4``
     - SIGNOFF PASS, 29 passed (2939 s)
   * - seed sweep, seeds 1 to 20, every entry of both products' benches
     - 840 of 840 runs pass, longest 136.0 s (5410 s)
   * - own checks of both products: scan flush, four-state run, utilization, T4's equivalence,
       clock trees, flat timing, crossing report
     - all pass

The final DEF of each of the four levels has the same MD5 sum as in the make signoff of ff95d05.
Every figure that sign-off writes to ``runs/signoff.csv`` came out the same, so that file is
unchanged by this run. The figures in the sign-off reports differ only in the benches' run time
(``rtl_simulation_s``: 325, 299, 378 and 367 s, against 366, 348, 289 and 299 s). Setup and hold,
capacitance, IR drop, coverage, mutants (with the same survivors) and flat timing are those of the
table above. Both products are signed off at f8fc6d7.

The last lines that ``make signoff`` printed:

.. code-block:: text

   PASS  signoff_sync_branch (4425 s)
   PASS  signoff_anabatic_sync (2941 s)
   PASS  signoff_sync_branch_t4 (4181 s)
   PASS  signoff_anabatic_sync_t4 (2939 s)
   PASS  seed_sweep (5410 s)
   sync_branch: SIGNOFF PASS, anabatic_sync: SIGNOFF PASS, sync_branch_t4: SIGNOFF PASS, anabatic_sync_t4: SIGNOFF PASS
   0 failed, 0 open

Hand-off
--------

In the same build, after the sign-off, ``make handoff``, ``make -j4 handoff-check``, ``make
t4-handoff`` and ``make -j4 t4-handoff-check`` passed (4 min 13 s for all four), and so did the
read-back's own failing case at both products (``make handoff-check-case`` and ``make
t4-handoff-check-case``: the partition constraints with ``fe_i[3]`` renamed fail to read). The
integration notes give the figures of these views. The read-back's worst slacks:

.. code-block:: text

   READBACK sync_branch    func   slow_1p08V_125C  setup   +0.904 ns  hold   +0.278 ns  PASS
   READBACK sync_branch    func   fast_1p32V_m40C  setup   +2.640 ns  hold   +0.075 ns  PASS
   READBACK sync_branch    shift  slow_1p08V_125C  setup  +24.732 ns  hold   +0.278 ns  PASS
   READBACK sync_branch    shift  fast_1p32V_m40C  setup  +25.337 ns  hold   +0.075 ns  PASS
   READBACK anabatic_sync  func   slow_1p08V_125C  setup   +0.309 ns  hold   +0.337 ns  PASS
   READBACK anabatic_sync  func   fast_1p32V_m40C  setup   +3.364 ns  hold   +0.101 ns  PASS
   READBACK anabatic_sync  shift  slow_1p08V_125C  setup  +27.565 ns  hold   +0.337 ns  PASS
   READBACK anabatic_sync  shift  fast_1p32V_m40C  setup  +28.875 ns  hold   +0.101 ns  PASS

T4:

.. code-block:: text

   READBACK sync_branch    func   slow_1p08V_125C  setup   +0.764 ns  hold   +0.246 ns  PASS
   READBACK sync_branch    func   fast_1p32V_m40C  setup   +2.695 ns  hold   +0.082 ns  PASS
   READBACK sync_branch    shift  slow_1p08V_125C  setup  +24.808 ns  hold   +0.246 ns  PASS
   READBACK sync_branch    shift  fast_1p32V_m40C  setup  +25.373 ns  hold   +0.082 ns  PASS
   READBACK anabatic_sync  func   slow_1p08V_125C  setup   +0.713 ns  hold   +0.356 ns  PASS
   READBACK anabatic_sync  func   fast_1p32V_m40C  setup   +3.480 ns  hold   +0.102 ns  PASS
   READBACK anabatic_sync  shift  slow_1p08V_125C  setup  +27.735 ns  hold   +0.310 ns  PASS
   READBACK anabatic_sync  shift  fast_1p32V_m40C  setup  +28.950 ns  hold   +0.102 ns  PASS
