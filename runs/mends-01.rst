Mends of release 1.3, and one new layout of both products
=========================================================

Release 1.3 (aa0417a) broke six rules at its ports or in its checks, in both products alike. This
record gives each fault, its cause, the mend and the test that fails before and passes after it,
then the new layout of both levels of both products that carries all of them, and its sign-off.
The mends are in ``rtl/`` (both products), so the layout is a new run of every level from
synthesis on; functional ECO 1's registers, which release 1.2 added by a scripted stage on
release 1.1's database, are ordinary RTL in it (commit b4d76f3), and the ECO's patches, steps and
configuration stay in the tree, outside the build, and run at aa0417a.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Test, before and after
   * - After ``rst_n``, pilots of windows started before the reset reached the loops: reports
       compared old windows, measured against the cleared NCO word, and the first new window with
       the last old one, and a stale symbol took a new window's queue entry
     - the reset cleared the pilot unit's queue and banks, while the FFT still held windows
     - each branch drains the FFT by time after its reset: for 294,912 ``clk_half`` cycles (four
       windows of 8K with G = N/4 at the slowest resampling step, 4.6 ms) it sends samples but no
       ``fft_start``, queues nothing and ignores every pilot
     - ``late_pilots`` (top bench) and ``reset_drain`` (partition bench), ``branch_reset_tb``
       (unit): fail before (stale reports used, 175 to 178 errors at the partition), pass after
   * - A symbol without its last pilot overflowed the move queue, and every later symbol took the
       next window's entry until ``rst_n``
     - four entries, while such a symbol can still be open at the fourth following start
     - five entries; a push into a full queue (only an FFT that breaks the latency rule) removes
       the oldest entry; pushes come from ``fft_start``
     - ``missing_last`` (partition bench), ``late_pilots`` (top bench), ``pilot_tb`` (unit): fail
       before (7 errors at the partition, 27 of 69 move flags wrong in the unit), pass after
   * - The same fault cost two reports: the symbol after the partial one was flagged too
     - flag 1 compared it with the partial symbol, and its last ordinal read a phase that the
       partial symbol never wrote
     - flag 1 compares with the last symbol closed at its own last pilot, a pilot takes a previous
       phase only at an ordinal that the symbol last closed in the other bank reached, and the
       pilots that both symbols have are compared by count and checksum
     - ``missing_last``, ``late_pilots``, ``pilot_tb``: fail before (report 8 flagged; no update
       from window 5; 33 errors), pass after
   * - A MODE write just after a window start reached the top and the branches at different
       starts (STATUS read 0x2 where both legal outcomes read 0x0)
     - the top loaded its mode on the ``clk_qtr`` edge of the start, each branch when the start
       reached it, about 26 core cycles later
     - the window counter copies every field of MODE and PILOT on its edge, and a ``clk_core``
       copy of that shadow drives the partitions' ``conf_*`` pins and the peak search
     - ``status`` (top bench), ``mode_shadow_tb`` (unit): fail before (writes from -8 to +16 core
       cycles; 76 errors), pass after
   * - STATUS could mix two combinations (0x10 between 0xF0 and 0x14)
     - LAST_USED loaded in the cycle of the event, LAST_SKIPPED one core cycle later
     - both load on one edge in the combiner
     - ``status`` (top bench), ``status_tb`` (unit): fail before (0x10 and 0xF4; 23 errors), pass
       after
   * - ``rst_n`` could lock the register port until ``rst_cfg_n``
     - the host side's done synchronizer was cleared by the core reset as ``rst_n`` fell, and it
       fed the next state of flip-flops that only ``rst_cfg_n`` clears
     - the host side sees the core side only through its done and ready levels, each through a
       two-stage synchronizer; the core side is ready after a reset once it has seen the request
       low, and the host side raises its request only while it sees it ready
     - ``register_port_tb`` (unit): fails before (71 errors, "rst_n changed the host side's next
       state before its next clk_cfg edge"), passes after; ``reset_transfer`` (top bench) drops
       ``rst_n`` at 48 more offsets around ``clk_cfg`` edges
   * - The utilization checks passed 64%
     - the floorplan check accepted 66 +/- 2% of the placed levels and the final check 64%
     - both fail below 66%; the outlines give the area back (below)
     - the placed levels measured 64.6% (8-tap) and 64.3% (T4) and now fail; the cases that the
       checks must fail still do

The first version of the register port's mend let the host side act for two ``clk_cfg`` edges on a
done level from before a short ``rst_n``, while the core side, out of reset within a few core
cycles, ran a standing read again and changed the read data about 2 ns before the host side took
it (top bench, ``reset_transfer``); the ready level closes that. The sign-off crossing check's
``rst_n`` waiver now names only the reset synchronizers. Run on the layout of the register port
before its mend (commit fa198ad) it passed as well: in functional mode it takes a reset
synchronizer's output as synchronous to its clock, and on the layout netlists it does not search
shift mode, so it does not see the path, and the unit bench stands in for it.

Counting cannot tell a stale symbol from a new window's after a reset, since the reset clears every
count and the FFT's latency may differ from window to window, and a register that kept its count
through ``rst_n`` would be unknown after power-on. The drain rests instead on the latency below
three symbols that the specification states. Its cost is 4.6 ms without windows after each reset,
and in simulation about 590,000 core cycles for every reset of a bench run: the top bench's ten
earlier runs went from 25 s to 88 s.

With the drain the window is already placed when the loops start, so their first updates come back
to back without the skip that the first placement used to cause, and they settle about three
updates later. The figures of "Pull-in and lock" were derived again from the model at seeds 1 to
50 and judged on 51 to 70 (``python3 -m model.seed_statistics``): frequency within 10 Hz from the
eighth update (fifth before), rate within 1.5 ppm from the sixth (2.5 ppm from the fifth), the
alias run's second update within 0.035 spacing (0.04), a deciding frame within 14 samples (15) and
a placed window within 14 (11, since the longer run adds frames up to 13 samples off).

Outlines
--------

The placed levels must fill at least 66% of the top's core. The 8-tap partition is 86.40 um
narrower (2476.80 um, its east column 63.36 um), so the die is 2843.52 x 2426.76 um (1.17:1);
T4's partition loses three rows (529.20 um) and its top's channels two (49.14 um), so its die is
2807.52 x 2351.16 um (1.19:1), with the TopMetal2 straps re-pitched to 48.195 um so that one still
runs along each channel's middle.

Where the placed levels stand after the change (floorplan check; final utilization check):

.. list-table::
   :header-rows: 1

   * - Product
     - Die
     - Placed, before
     - Placed, after
     - Routed, after
   * - 8 taps
     - 2929.92 x 2426.76 um -> 2843.52 x 2426.76 um (1.17:1)
     - 64.6%
     - 67.1%
     - 69.7%
   * - T4
     - 2807.52 x 2426.76 um -> 2807.52 x 2351.16 um (1.19:1)
     - 64.3%
     - 66.7%
     - 69.6%

The price is congestion where the area came from. Global routing ends (router's last report) with
1 track over on 1 gcell edge at the 8-tap top, as in release 1.3, but 21 tracks on 20 edges at the
8-tap partition (2 before), whose east column is narrower, and 298 tracks on 294 edges at T4's top,
in the narrower channels at their east ends where the 126 nets of each partition's north pins turn
into the strip; T4's partition ends with 3 on 3. Detailed routing is clean at every level (0 router
violations, sign-off's routing and DRC checks pass) and every slack is met, but T4's top went to
detailed routing with that overflow. The congestion maps are
``doc/images/sync_branch_congestion.png`` and ``runs/images/t4_anabatic_sync_congestion.png``.

Layout and sign-off
-------------------

Both products were laid out from commit 0ed3835 and signed off with ``SIGNOFF_RECORD=1 make
signoff`` on a fresh clone, the 8-tap product's chain and T4's side by side, while a clean-clone CI
of the same commit ran beside them. The layouts of CI and of ``make signoff`` are the same flow on
the same inputs; the slacks below are from CI's layout checks.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, worst
     - Hold, worst
     - IR drop
     - Coverage, lines and branches
     - Mutants of 30 (control of 20)
     - Sign-off
   * - ``sync_branch``
     - +0.995 ns
     - +0.069 ns
     - 0.093%
     - 100%, 100%
     - 28 (18)
     - SIGNOFF PASS (5129 s)
   * - ``sync_branch_t4``
     - +0.742 ns
     - +0.069 ns
     - 0.097%
     - 100%, 100%
     - 28 (18)
     - SIGNOFF PASS
   * - ``anabatic_sync``
     - +0.378 ns
     - +0.102 ns
     - 0.199%
     - 99.4%, 99.2%
     - 26 (17)
     - SIGNOFF FAIL: electrical, one pin 303.6 fF over 300 fF
   * - ``anabatic_sync_t4``
     - +0.414 ns
     - +0.108 ns
     - 0.255%
     - 99.4%, 99.2%
     - 26 (17)
     - SIGNOFF FAIL: electrical, one pin 304.1 fF over 300 fF

The partitions' surviving mutants, at both tap counts: a clock gate's test enable stuck at 1 and,
new with the mends, bit 0 of the CORDIC's first phase register stuck at 0 (a constant phase offset,
which no report shows now that the first report after a reset carries phase sums of 0), the
correlator's ``clear_sum`` inverted in the sum's load, and the Farrow's first-cycle select stuck
at 1. By its design bench alone the partition catches 27 of 30 and 17 of 20.

The tops' surviving mutants, at both tap counts: bit 3 of the pilot unit's symbol count stuck at
1, the peak search's ``after_move`` inverted, the input stage's ``sample_flag`` and the update
counter's carry without reset, the host side's ``ready_seen`` stuck at 1 in its done term, the
combiner's first-window select stuck at 1 and the correlator's ``cp_valid`` without reset.

The seed sweep of the same ``make signoff`` (840 runs at seeds 1 to 20) failed 11 runs: late_pilots
at 7 seeds, where window 5 had started moved and its update was rightly skipped, mended in the
bench by commit 12a7d37 (those seeds now pass), and reset at seed 4 and 20 and traffic at seed 20
and 5, not yet diagnosed. Every own check passed in that run for both products: scan flush, four-state
run, utilization, T4's equivalence, clock trees, flat timing in both modes and corners and the
crossing report (``make signoff``: 3 failed, the two tops and the sweep, in 138 minutes beside a CI
run). Their figures were not copied into this record.

What was not run or not met
---------------------------

- Both tops fail sign-off's electrical check on one pin each over 300 fF (above), so the present
  layout is not signed off.
- Four seed-sweep runs (above).

- The bench time is far above the 40 s that sign-off advises (about 140 to 200 s for the top
  bench's thirteen runs), from the drain in every run.
- The crossing check cannot see the register port's old fault (above); the unit bench stands in.
- Global routing ends over capacity at T4's top (294 edges) and at the 8-tap partition (20
  edges), above.
