Top bench at every seed: pull-in, lock and window position
===========================================================

The top bench passed only at seed 1, the seed that sign-off runs. At other seeds the workload
run's lock check failed almost always, the alias run's now and then, and the window run's at a
few seeds. We took the cause from the model first, then fixed the checks, since the loops and
the peak search do what the specification says, word for word.

All runs below were made on a tree at ``1643eba`` (``5516958`` by the end, whose later commits
touch neither ``rtl/``, ``tb/`` nor ``model/``) with uncommitted changes: the bench, model and
specification work of this record, and another run being added to the bench (``reference``).
Release 1.2 is the bench with ECO 1's patches (eight taps) and T4 is that bench with T4's patches
(four taps), each on a copy of its patched RTL.

The model against the block
---------------------------

``model/bench_channel.py`` is a Python copy of the bench's channel and pilot FFT: the same
xorshift streams, pilot set, symbols, resampling, carrier phasor, branch gains, noise table and
DFT. ``model/bench_runs.py`` drives the model's branches and top from it with each run's mode,
offsets, gains, control writes and FFT latency. Two timing details had to be found: the
accumulators' first step takes the reset value of the loop words, so a preset reaches them one
slot later, and an update reaches them 8 slots after the slot that holds the half cycle after
the last pilot (the alias run first matched with 9, because its updates land on the other
``clk_half`` phase).

With that the model gives the block's estimate words exactly. ``python3 -m model.seed_statistics
--compare`` against the bench's ``+trace`` logs:

.. code-block:: text

   release 1.2, T4 and rtl/ with tb/ as they are; workload, alias and window, seeds 1 to 70:
   630 runs, 2940 estimate pairs compared, 0 runs with a difference

The old bench, whose runs stop at their first failure, also gave 1,120 pairs without a
difference. No design fault shows in the loops' words.

The old failures, seeds 1 to 70
-------------------------------

.. list-table::
   :header-rows: 1

   * - Run, check
     - Release 1.2, failing seeds
     - T4, failing seeds
   * - workload, rate word after the second update within 10% of 30 ppm
     - 56 of 70 (46 of seeds 1 to 50)
     - 58 of 70 (46 of seeds 1 to 50)
   * - alias, frequency word after the second update within 1% of the spacing
     - 8, 17, 19, 21, 23, 27, 28, 30, 37, 40, 43, 48, 57, 58, 59, 62, 66, 68
     - 17, 19, 21, 23, 27, 28, 37, 40, 43, 57, 58, 59, 62
   * - window, move after the jump, or WINDOW_STAT after it, within 10 samples
     - 49, 55, 64, 69 (moved by 6, 13, 9, 12 after a jump of 24)
     - 17, 38 (WINDOW_STAT 11 and -11), 49, 64 (moved by 9 and 10)
   * - regs, a pilot placed near half a turn from the reference step
     - 17 of seeds 2 to 20 (``bench: no pilot value within 1 of the target phase``)
     - none

Three more failures hid behind these, since a run stops at its first error. The workload run's
window position check failed at T4 seeds 63 and 64 where the lock check passed (``window 3
starts 6.44 samples from the useful part``), and its move count check at seed 42 once the run was
longer (``WINDOW_STAT counts 2 moves, the FFT port showed 3``).

Causes
------

``python3 -m model.seed_statistics`` runs the model at seeds 1 to 70 and both tap counts and
derives the figures from seeds 1 to 50. The workload run's errors after each update, eight taps:

.. code-block:: text

   update 2, rate        n   50  median    5.797  90%   11.353  worst   13.827 ppm
   update 3, rate        n   50  median    3.817  90%    5.995  worst    7.995 ppm
   update 4, rate        n   50  median    1.437  90%    2.376  worst    2.928 ppm
   update 5, rate        n   50  median    0.580  90%    1.257  worst    1.781 ppm
   frequency: settled worst 3.85, bound 10, within it from update 5 on at every seed 1-50
   rate: settled worst 1.79, bound 2.5, within it from update 5 on at every seed 1-50

- Workload: the check. The run checked one word after two updates (the window's first placement
  skips the third), against 10% of the applied 30 ppm. The rate loop takes 0.45 of the measured
  error per update and needs five updates to settle; after two the error is 6 ppm at the median
  and 14 ppm at worst, so seed 1 passed by chance.
- Alias: the check. After the frequency loop's second update the error is 0.005 spacing at the
  median and 0.031 at worst, against 1%. That update is also no lock: the loop swings back by up
  to 0.3 spacing at the third update, and with the window held 503 samples into the 512-sample
  guard later updates land in the cyclic-prefix correlation that sets the next reference step,
  so about a third of the seeds end 0.4 to 1 spacing off (the run stops before that).
- Window: the check. A window placed at BACKOFF gives frame offsets of up to 10 samples at eight
  taps and 11 at four, against 10. The wrong moves come from the first placement: the runs start
  with the window 55 samples into the 64-sample guard, the peak then lies 10 samples before the
  frame's end, and at some seeds the falling edge of the previous symbol's correlation at the
  frame's start wins, so the window lands 10 to 13 samples too far. The check compared the move
  after the jump with the jump itself, that is with a window assumed to sit at BACKOFF.
- Regs: the stimulus. The vectoring CORDIC returns only odd phases, and about a fifth of them
  from no input at all, so a placed pilot's target could not always be met within one. T4's bench
  already searched along the ray and moved on to the next pilot; the released bench now does the
  same.
- Move count: the check. WINDOW_STAT's count steps at the top's window start, 22 core cycles
  before the FFT port shows that start, and the read of seed 42 was in flight between the two.

Fix
---

The specification gets a subsection "Pull-in and lock" with the model's distributions and the
rule for a bound: the worst of seeds 1 to 50 rounded up to a whole step, plus one step. The
locked error comes from updates 6 to 8, where the medians no longer fall, and the pull-in is the
first update from which every derivation seed stays within it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound (release 1.2)
     - T4
   * - frequency, workload run
     - 10 Hz from the 5th update on
     - the same
   * - sampling rate, workload run
     - 2.5 ppm from the 5th update on
     - 2.5 ppm from the 6th (2.7 ppm at the 5th, seed 38)
   * - frequency loop at 0.45 spacing, second update
     - 0.04 spacing
     - the same (0.023 at worst)
   * - window, any deciding frame, G = N/32
     - 15 samples (13.1 at worst)
     - the same (11.6)
   * - window placed at BACKOFF, G = N/32
     - 11 samples (10 at worst)
     - the same (11)

The bench changes:

- ``check_pull_in`` checks every estimate word from the stated update on. The workload run now
  runs until eight updates (about eleven windows) and keeps its cold start, offsets and gains;
  the alias run checks its second update and the preset rate word.
- ``window_tolerance`` gives 15 samples at G = N/32 in 2K and ``placed_tolerance`` 11, for
  WINDOW_STAT after the window run's move; other guards keep 1.25 sqrt(G).
- The window run compares its move with the one that the window's measured start after the jump
  asks for.
- ``check_counters`` reads WINDOW_STAT away from window starts.
- The placed pilots of the regs run use T4's search, so that part left T4's patch. T4's patch
  sets its rate pull-in to the 6th update. Both patches were regenerated and apply (``make
  eco-apply t4-apply``); ECO 1's added lines are unchanged.

Results
-------

Seeds 51 to 70, which the derivation never saw, are within every bound in the model, and the
bench passes at all of them. The bench sweep, each run built as sign-off builds it:

.. list-table::
   :header-rows: 1

   * - Runs
     - Seeds
     - Release 1.2
     - T4
     - rtl/ and tb/ as they are
   * - workload, alias, window, regs
     - 1 to 70
     - pass
     - pass
     - pass
   * - traffic, mode, reset, reset_transfer, fft8k
     - 1 to 20
     - pass
     - pass
     - pass

Sign-off on the three top configurations (``signoff run ... --only
lock,design,bench,coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench, alone (s)
     - Lines, branches
     - Mutants of 30 (control of 20)
   * - anabatic_sync
     - 22
     - 99.1%, 98.5%
     - 28 (17)
   * - anabatic_sync_eco1
     - 24
     - 99.1%, 98.5%
     - 28 (17)
   * - anabatic_sync_t4
     - 23
     - 99.1%, 98.5%
     - 28 (17)

The bench times are those of ``--only lock,design,bench`` with the load of other work on the
machine; the workload run takes 2.7 s on its own where it took 1.1 s. The survivors are those of
signoff-04. In the full runs the bench took 54 to 74 s, under a load average of 14 to 18.

The checks fail where the loops do not pull in as stated. With the workload run's rate gain
written as 0.15 in place of 0.45 (a scratch copy of the bench, seed 1), the run stops at the fifth
update:

.. code-block:: text

   workload: update 5: RATE_OFFSET -45068 is 28557.5 from the applied offset -73625.5, over 6135.7

Sweep of every configuration
----------------------------

``make seed-sweep`` runs the partition and top benches of all five configurations, every entry
that sign-off runs (the new ``reference`` run and the test-mode run included), at seeds 1 to 20,
six runs side by side. On the tree committed as 64a2d18 and b787f42 it passed every run in
5.7 minutes:

.. code-block:: text

   configuration          1   2   3   4   5   6   7   8   9  10  11  12  13  14  15  16  17  18  19  20
   sync_branch           ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok
   anabatic_sync         ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok
   anabatic_sync_eco1    ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok
   sync_branch_t4        ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok
   anabatic_sync_t4      ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok
   900 runs, 0 failed, longest run 3.3 s

On the bench of 1643eba the same script failed at seed 2 of ``sync_branch_t4`` (``workload:
sampling loop not locked: RATE_OFFSET -57348``). The partition bench takes its seed through the
simulator's own seed (``+verilator+seed``), which sets its random traffic and control values. With
the longer workload run and the new run, sign-off's simulation of the top bench at seed 1 took
28.5 s for ``anabatic_sync_t4`` (24.9 s before), against the 40 s that its design file allows.

Not checked
-----------

The derivation covers G = N/32 in 2K for the window and the two runs' conditions for the loops.
Other guard lengths keep the bench's earlier 1.25 sqrt(G), and the mode and fft8k runs were swept
at seeds 1 to 20 only. The test-mode run has no seed-dependent stimulus and was not swept. The
alias case's later updates, and the first placement's error near a frame's end, are behaviours
of the design that the specification now states; the RTL is unchanged.
