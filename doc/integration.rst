Integration notes
=================

These notes are for the chip team that places Anabatic-SYNC beside the front ends, the four FFTs
and the host. The block is one hard macro with its own grid, trees and scan chains. Port timing
and register behaviour are in the Anabatic-SYNC interface document.

The figures below come from the hand-off of the present layout, runs/pullin-01.rst, commit
f8fc6d7. ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of that commit gave SIGNOFF PASS at
``sync_branch`` and ``anabatic_sync`` (and at T4's two levels) and passed every own check, and
``make handoff`` and ``make -j4 handoff-check`` then passed in the same build. Where a figure is
written to ``build/handoff/`` by ``make handoff`` or ``make handoff-check``, that file is named.
The other figures come from the sign-off reports of the same build.

Since release 1.3 both levels have new outlines, every ``rst_n`` is followed by a drain of the FFT
with the correlators held clear through it (FFT requirements below), and the PILOT_COUNT and REPORTS
registers of functional ECO 1 are ordinary RTL of the top. The present layout is not a release, and
``signoff run --release`` was not run on it. The hand-offs of release 1.2 and of release 1.3, the
last release (commit f4fe5a4), are recorded in runs/release-1.2.rst and runs/release-1.3.rst.

Hand-off views
--------------

``make handoff`` collects both levels into ``build/handoff/<level>/`` after ``make signoff`` has
run on the layout, and ``make handoff-check`` reads them back.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<level>.odb``, ``.def``, ``.gds``
     - final database, DEF and GDS of the flow
   * - ``<level>.v``
     - netlist that sign-off exported from that DEF and timed, antenna diodes included
   * - ``<level>.<corner>.spef``
     - parasitics that sign-off extracted and timed, one file a corner
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints of each mode, self-contained (see below)
   * - ``<level>.lef``, ``<level>_<slow|typ|fast>.lib``
     - abstract and timing model of the functional mode
   * - ``<level>.scan_chains.txt``
     - ``scan_in`` bit, clock and length of each chain
   * - ``crossing_report.txt``, ``clock_tree_anabatic_sync_<corner>.txt``
     - crossing groups and clock trees of the block, timed flat with the partitions' netlists
   * - ``readback/readback.txt``, ``readback/references.txt``
     - worst slacks read back from these views, the clock arrival at each budget reference and
       the slacks from ``div_sync``
   * - ``MANIFEST.sha256``
     - SHA-256 of every file that ``make handoff`` writes, the logs aside

Each timing model is written in a timing session of its own with only its corner's libraries
loaded, so no corner's delays leak into another's view. For example, the partition's rising
``fft_start`` clock-to-output at the smallest load and slew reads 3.326, 2.089 and 1.396 ns at
slow, typical and fast (``sync_branch_<corner>.lib``). The models are written from the
constraints without ``set_driving_cell``, so no driver delay on the clock ports enters their arcs.

The constraints were written by a timing session of the handed-over netlist with the slow and fast
parasitics. They need no script or environment of ours: clocks, generated clocks, case analysis,
derates and uncertainties are plain commands, every port budget is a number against the clock
arrival at a named register clock pin (``-reference_pin``), and each exception, case analysis and
clock-to-clock uncertainty carries its written reason as a comment. They are loaded in a fresh
session of the sign-off timer for each level, mode and corner, with the top's netlist on the
partition's LEF and timing model. Every read is silent and no endpoint is unconstrained.

Each budget names one reference pin per clock for both corners, the register nearest the clock's
mean arrival at both together (``readback/references.txt``), while sign-off chooses one for each
corner. A slack whose worst path starts or ends at a port can therefore read back a few
picoseconds away from sign-off's, which the table gives in brackets where the two differ. The
largest difference is the top's functional setup at fast, on the path from ``div_sync``. There the
top's ``clk_core`` reference (``u_combiner_loops.g_capture[0].capture_power[3]``) arrives 6 ps
after the one that sign-off takes (``u_peak_search.total_metric[9]``), so in functional mode at
fast every ``clk_core`` input budget of the top is 6 ps tighter in these constraints, and every
output budget 6 ps looser. The other differences come the same way from the references of
``clk_cfg`` at the top and of ``clk_core``, ``clk_half`` and ``clk_qtr`` at the partition.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup slow / fast (ns)
     - Hold slow / fast (ns)
   * - ``anabatic_sync`` functional
     - +0.309 / +3.364 (+3.370)
     - +0.337 / +0.101 (+0.098)
   * - ``anabatic_sync`` shift
     - +27.565 (+27.566) / +28.875 (+28.879)
     - +0.337 / +0.101 (+0.098)
   * - ``sync_branch`` functional
     - +0.904 / +2.640 (+2.641)
     - +0.278 (+0.281) / +0.075
   * - ``sync_branch`` shift
     - +24.732 / +25.337 (+25.334)
     - +0.278 (+0.281) / +0.075

Timing views
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Parasitics
     - Signed off for
   * - ``slow_1p08V_125C``
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - extraction with capacitance x 1.12
     - setup and hold
   * - ``typ_1p20V_25C``
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - extraction
     - power and IR drop
   * - ``fast_1p32V_m40C``
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - extraction with capacitance x 0.88
     - hold

The kit has no SRAM view at -40 C, so the fast corner uses the -55 C one. Both modes carry 5%
early and late derates on cells and nets, 0.25 ns of setup and 0.05 ns of hold uncertainty, and
the partition's functional constraints add 0.45 ns of hold uncertainty between its clocks for the
trunks above it. The timing models were written from the functional constraints, and the model
writer leaves out exceptions with ``-through`` or ``-to`` points, so a model can be tighter than
the constraints on those paths. Flat timing with the partitions' netlists (``make flat-timing``) is
the reference.

Clocks and divider alignment
----------------------------

``clk_core`` comes from the chip clock generator and is the only synchronous clock that the block
receives. The block makes ``clk_half`` and ``clk_qtr`` itself, and its neighbours (the front ends
and the FFTs) divide the same clock. All dividers are aligned by the chip-wide ``div_sync`` pulse:

- ``div_sync`` is one ``clk_core`` cycle wide and meets 3.5 ns of input delay.
- The core edge that samples ``div_sync`` high is edge E. Both divided clocks rise on edge E + 2,
  and on every fourth edge after it. A neighbour must raise its own divided clocks on the same
  edge, so a neighbour that samples ``div_sync`` directly into its counter must count one more
  cycle than one that registers it first.
- A ``div_sync`` is required after every ``rst_n``, no earlier than the third ``clk_core`` cycle
  after ``rst_n`` rises. Until it arrives the divided clocks are stopped low and no sample, pilot
  or estimate moves.
- A later ``div_sync`` that finds the dividers in phase changes nothing. One that finds them out
  of phase stretches the low phase of both divided clocks by one to three core periods and sets
  ``STATUS.RESYNC``.

Insertion delay
~~~~~~~~~~~~~~~

The chip's tree must deliver ``clk_core`` to the block early by the block's insertion delay, so
that the block's registers clock with the neighbours' registers. The table gives each clock's
arrival at the block's registers, partitions included, from its clock pin (``clk_core`` for the
divided clocks, through the divider). Each register counts at the middle of its early and late
arrival. Figures are from ``build/handoff/clock_tree_anabatic_sync_slow.txt`` and
``clock_tree_anabatic_sync_fast.txt``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Slow: earliest / mean / latest (ns)
     - Fast: earliest / mean / latest (ns)
   * - ``clk_core``
     - 7,796
     - 4.247 / 4.383 / 4.612
     - 1.805 / 1.871 / 1.925
   * - ``clk_half``
     - 8,060
     - 4.093 / 4.284 / 4.491
     - 1.717 / 1.813 / 1.891
   * - ``clk_qtr``
     - 801
     - 4.160 / 4.354 / 4.507
     - 1.779 / 1.847 / 1.902
   * - ``clk_cfg``
     - 84
     - 4.529 / 4.537 / 4.554
     - 1.912 / 1.918 / 1.923

The insertion limit is 5.1 ns at slow for the synchronous clocks, divider included. The latest
``clk_core`` registers are the FREQ_GAIN flip-flops of the top's register file, in the east strip
beside branch 0. Every crossing group closes at both corners, with at least +0.522 ns of setup and
+0.140 ns of hold, and the launch-capture spread is at most 0.361 ns against 0.8 ns
(``build/handoff/crossing_report.txt``). The widest pair launches from the top's control crossing
(``u_control_crossing.k0[7]``) beside branch 0 and captures in that branch's configuration shadow
on ``clk_half``, whose tree ends earliest of the four partitions' (4.239 ns mean at slow).

Port budgets
------------

Every budget is the delay outside the block, counted from the clock's arrival at the reference
register that the constraints name, and each port's minimum delay is 0 ns. A port on a divided
clock is timed against the block's own ``clk_half`` or ``clk_qtr``, so the neighbour's data must
be launched by its divided clock on the aligned edge. In shift mode the divided clocks are
``clk_core`` and the tester drives ``clk_core`` and ``clk_cfg`` from one 50 ns test clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Functional mode
     - Shift mode
   * - ``fe<b>_valid``, ``fe<b>_i``, ``fe<b>_q`` in
     - 14.0 ns of ``clk_qtr``
     - 14.0 ns of ``clk_core``
   * - ``pil<b>_*`` in
     - 7.8 ns of ``clk_half``
     - 7.8 ns of ``clk_core``
   * - ``fft<b>_*`` out
     - 6.9 ns of ``clk_half``
     - 6.9 ns of ``clk_core``
   * - ``est_valid``, ``est_data`` out
     - 12.5 ns of ``clk_qtr``
     - 12.5 ns of ``clk_core``
   * - ``div_sync`` in
     - 3.5 ns of ``clk_core``
     - 3.5 ns of ``clk_core``
   * - ``cfg_*`` in and out
     - 20.0 ns of ``clk_cfg``
     - 20.0 ns of ``clk_cfg``
   * - ``rst_n``, ``rst_cfg_n`` in
     - at most 7.8125 ns to the reset synchronizers, no hold check
     - 10.0 ns of ``clk_core`` and ``clk_cfg``
   * - ``scan_in``, ``scan_out``
     - hold only
     - 10.0 ns of the chain's clock
   * - ``scan_mode``, ``scan_en``
     - held at 0
     - held at 1

The reference registers' arrivals (``build/handoff/readback/references.txt``) are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Fast (ns)
   * - ``clk_core``
     - 4.499 (4.481 in shift mode)
     - 1.896 (1.891 in shift mode)
   * - ``clk_half``
     - 4.493
     - 1.890
   * - ``clk_qtr``
     - 4.481
     - 1.892
   * - ``clk_cfg``
     - 4.539
     - 1.921

For example, ``div_sync`` must reach its pin no later than 3.5 ns after the ``clk_core`` edge
arrives at the block's reference register, which is 4.499 ns after the clock pin at slow, and no
earlier than that edge. Its first register is ``u_slot_phase.sync_first``, with +2.294 ns of
setup and +0.614 ns of hold slack at slow and +3.364 ns and +0.192 ns at fast.

Resets
------

``rst_n`` (at least 4 ``clk_core`` cycles low) resets everything but the host side of the
register port, and ``rst_cfg_n`` (at least 2 ``clk_cfg`` cycles low) resets only that side. Both
may be asserted asynchronously. After ``rst_n`` rises, send ``div_sync``, and start the front-end
traffic no earlier than six quarter cycles after the first aligned edge.

FFT requirements
----------------

- The FFT takes the window that starts at ``fft<b>_start`` (all four branches start in the same
  cycle) and returns the continual pilots of that window in ascending index order, at most one per
  ``clk_half`` cycle, and at most 512 continual pilots a window.
- The four FFTs return the pilots of a window in the same ``clk_half`` cycles.
- It leaves at least eight idle ``clk_half`` cycles between the last pilot of one symbol and the
  first of the next.
- It returns the last pilot of a window before the fourth following window starts, with a
  latency below three symbols.
- It may run through the block's reset. For 4.6 ms after the half domain leaves reset (294,912
  ``clk_half`` cycles) the block sends samples but no ``fft<b>_start`` and drops every pilot, so
  that windows started before the reset are returned and dropped. The FFT and whatever follows it
  get no window in that time. The block places its window by the frame of the second window after
  the drain, so the first three windows after a reset start where the window counter left them.
- The host writes twice the mean index of the mode's continual pilots (``PILOT.K0``) and the index
  of its last continual pilot (``PILOT.LAST_INDEX``) with the mode.

Scan and test
-------------

The block has 40 chains. Each lies within one clock domain and is at most 800 flip-flops long.
``build/handoff/<level>/<level>.scan_chains.txt`` lists them:

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - Level
     - Clock in functional mode
     - Flip-flops
   * - 8b, 8b + 1, 8b + 2
     - branch b
     - ``clk_core``
     - 398, 398, 397
   * - 8b + 3 to 8b + 6
     - branch b
     - ``clk_half``
     - 502 each
   * - 8b + 7
     - branch b
     - ``clk_qtr``
     - 110
   * - 32 to 36
     - top
     - ``clk_core``
     - 606, 606, 606, 606, 605
   * - 37
     - top
     - ``clk_half``
     - 12
   * - 38
     - top
     - ``clk_qtr``
     - 361
   * - 39
     - top
     - ``clk_cfg``
     - 84

The test protocol is as follows. ``scan_mode`` is held high for the whole test. It bypasses the
dividers, so every register of the synchronous domains runs on ``clk_core``, and it bypasses the
reset synchronizers, so the registers follow ``rst_n`` and ``rst_cfg_n`` directly. The divider's
and slot phase generator's flip-flops keep no clear in test mode and are set through the chains.
Hold ``rst_n`` and ``rst_cfg_n`` high while shifting. With ``scan_en`` high the chains shift on
the test clock, 50 ns (20 MHz) on ``clk_core`` and ``clk_cfg`` together, and ``scan_en`` also
opens every clock gate. The longest chain takes 606 shift cycles, 30.3 us. A flush of every chain
in this mode passes on the layout netlists (``make scan-flush``). Only the functional and shift
modes are timed, so capture cycles (``scan_en`` low, ``scan_mode`` high) are not covered by the
handed-over constraints.

Power
-----

The chip grid feeds the block on its TopMetal2 straps, which are its VDD and VSS pins (48 of each,
6 um wide, east to west at a pitch of 49.77 um). Every strap spans the block from west to east.
Over each partition, ten VDD and eleven VSS straps join the partition's vertical TopMetal1 straps,
which are its 49 VDD and 50 VSS pins (4 um wide, at a pitch of 50 um). The static drop was computed
at 1.20 V with the workload's power and an ideal supply on every pin shape, the TopMetal2 straps at
the top and the TopMetal1 straps for a partition alone. A chip grid that feeds the straps only at
their ends was not analysed. The two drops add, and the 2.5% limit is shared as 1.5% inside a
partition and 1.0% at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD drop
     - VSS drop
     - Limit
   * - ``sync_branch``
     - 0.982 mV (0.082%)
     - 1.064 mV (0.089%)
     - 1.5%
   * - ``anabatic_sync``
     - 1.417 mV (0.118%)
     - 1.522 mV (0.127%)
     - 1.0%
   * - sum
     - 0.200%
     - 0.216%
     - 2.5%

Power is 73.52 mW at ``typ_1p20V_25C`` on the testbench's workload run (8.10 ms, 4.6 ms of it in
the drain after the reset), with the activity of a zero-delay simulation, so glitch power is left
out.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
     - Of which
   * - each ``sync_branch``
     - 14.52 mW
     - clock tree 2.63 mW, SRAMs 0.15 mW, leakage 0.008 mW
   * - top logic
     - 15.44 mW
     - clock tree 6.24 mW, leakage 0.007 mW
   * - block
     - 73.52 mW
     - four partitions 58.09 mW

Abstract
--------

The block is 2843.52 x 2426.76 um. Its LEF blocks the whole die on Metal1 to TopMetal2, so no chip
wire crosses it. The signal pins sit on the edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - Metal3
     - 100, the front-end inputs
   * - east
     - Metal3
     - 259, the FFT sample and pilot ports, and ``clk_core``, ``div_sync`` and ``rst_n`` at
       mid-height
   * - north
     - Metal2
     - 110, the register port with ``clk_cfg`` and ``rst_cfg_n``, and the estimates
   * - south
     - Metal2
     - 82, the scan ports, ``scan_en`` and ``scan_mode``

Signals use Metal1 to Metal5 inside the block, and the grid uses TopMetal1 and TopMetal2.

Derivative T4
-------------

T4 is the same block with four Farrow taps. Its ports, registers, clocks, modes, port budgets and
pin edges are those of the 8-tap block, and only the resampler's response and delay differ
(Anabatic-SYNC specification, Farrow resampler). It sits on a smaller outline. The figures here
come from the hand-off of the present layout, runs/pullin-01.rst, commit f8fc6d7. On a clean
clone of that commit, ``SIGNOFF_RECORD=1 make signoff`` gave SIGNOFF PASS at both T4 levels and
every own check of T4 passed, and ``make t4-handoff`` and ``make -j4 t4-handoff-check`` then ran
in the same build. Release 1.3 (commit f4fe5a4) handed off an earlier T4 layout, taller and
without the reset drain, and runs/release-1.3.rst records it. Everything said above for the 8-tap
block also holds for T4 unless this part says otherwise.

Hand-off views
~~~~~~~~~~~~~~

``make t4-handoff`` collects both T4 levels, as T4's own flow built them, into
``build/handoff-t4/<level>/``. It writes the same files as the 8-tap hand-off in
``build/handoff/``. ``MANIFEST.sha256`` lists the SHA-256 of the 31 views and reports, without the
logs and the read-back. ``make t4-handoff-check`` reads the views back in the same way as for the
8-tap block, and every session passes (``build/handoff-t4/readback/readback.txt``):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup slow / fast (ns)
     - Hold slow / fast (ns)
   * - ``anabatic_sync`` functional
     - +0.713 / +3.480
     - +0.356 / +0.102
   * - ``anabatic_sync`` shift
     - +27.735 / +28.950
     - +0.310 / +0.102
   * - ``sync_branch`` functional
     - +0.764 / +2.695
     - +0.246 / +0.082
   * - ``sync_branch`` shift
     - +24.808 / +25.373
     - +0.246 / +0.082

In all eight sessions these slacks agree with sign-off's to 1 ps. The reference register of each
budget arrives within 3 ps of the one that sign-off chooses for the corner. The largest difference
is the top's ``clk_qtr`` at fast, at 1.571 ns against 1.568 ns. The partition's timing models
give ``fft_start`` a clock-to-output of 3.242, 2.040 and 1.346 ns rising (3.061, 1.895 and
1.270 ns falling) at slow, typical and fast, at the smallest load and slew
(``build/handoff-t4/sync_branch/sync_branch_<corner>.lib``).

Outline and pins
~~~~~~~~~~~~~~~~

The figures below come from ``build/handoff-t4/anabatic_sync/anabatic_sync.lef`` and ``.def``. Pin
spans are measured between pin centres.

.. list-table::
   :header-rows: 1

   * - Item
     - T4
   * - block outline
     - 2807.52 x 2366.28 um (1.19:1), 6.64 mm2
   * - partition outline
     - 2440.80 x 525.42 um
   * - partitions in the block
     - x = 43.20 to 2484.00 um, south edges at y = 18.90, 601.02, 1183.14 and 1765.26 um
       (``u_branch3`` to ``u_branch0``), 56.70 um channels
   * - west pins, Metal3, y span
     - 100, 349.86 to 2205.42 um
   * - east pins, Metal3, y span
     - 259, 248.22 to 2091.18 um
   * - north pins, Metal2, x span
     - 110, 2545.44 to 2650.08 um
   * - south pins, Metal2, x span
     - 82, 2508.00 to 2698.08 um

The pins keep the edges, layers and order of the 8-tap block. ``clk_core``, ``div_sync`` and
``rst_n`` sit at mid-height on the east edge, between 1163.82 and 1202.46 um. Inside the block,
each partition's 211 ``fft_*``, ``pil_*`` and ``rpt_*`` pins sit on its east edge between 205.38
and 319.62 um above its south edge, 114 on Metal3 and 97 on Metal5. The block's VDD and VSS pins
are 48 TopMetal2 straps of each, 6 um wide, running east to west at a pitch of 48.51 um, and ten
VDD and eleven VSS straps lie wholly over each partition's band. A partition's VDD and VSS pins are 49 vertical
TopMetal1 straps of each, 4 um wide.

Clocks
~~~~~~

The ``div_sync`` requirement is the same as for the 8-tap block. The pulse is one ``clk_core``
cycle wide and meets 3.5 ns of input delay. It is required after every ``rst_n``, no earlier than
the third ``clk_core`` cycle after ``rst_n`` rises. Its first register is
``u_slot_phase.sync_first``. The table gives the arrivals at the block's registers, partitions
included, with each register counted at the middle of its early and late arrival
(``build/handoff-t4/clock_tree_anabatic_sync_<corner>.txt``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Slow: earliest / mean / latest (ns)
     - Fast: earliest / mean / latest (ns)
   * - ``clk_core``
     - 6,732
     - 3.562 / 3.654 / 3.773
     - 1.519 / 1.568 / 1.636
   * - ``clk_half``
     - 8,060
     - 3.529 / 3.739 / 3.834
     - 1.486 / 1.576 / 1.604
   * - ``clk_qtr``
     - 801
     - 3.647 / 3.717 / 3.766
     - 1.558 / 1.582 / 1.613
   * - ``clk_cfg``
     - 84
     - 3.711 / 3.735 / 3.747
     - 1.544 / 1.569 / 1.580

The latest register, a ``clk_half`` register at 3.834 ns at slow, is within the 5.1 ns insertion
limit, and the widest spread within one clock is 0.305 ns (``clk_half``, slow). The mean
``clk_core`` arrival of T4 is 0.73 ns shorter than the 8-tap block's at slow (3.654 against
4.383 ns) and 0.30 ns shorter at fast. The chip's tree must therefore deliver ``clk_core`` to T4
that much later. The top's own registers of each clock arrive within 0.084 ns of each
partition's mean at both corners.

The crossing report (``build/handoff-t4/crossing_report.txt``) closes every group at both corners.
The worst setup is +0.847 ns (``clk_core`` to ``clk_half``, slow) and the worst hold +0.168 ns
(``clk_core`` to ``clk_qtr``, fast). The widest launch-capture spread is 0.167 ns
(``clk_half`` to ``clk_core``, slow), against the limit of 0.8 ns. No path runs from ``clk_half``
to ``clk_qtr``.

The budget references (``build/handoff-t4/readback/references.txt``) are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register, functional mode
     - Slow (ns)
     - Fast (ns)
   * - ``clk_core``
     - ``u_combiner_loops.u_frequency_loop.proportional_sum[15]``
       (``u_combiner_loops.pair_slope[16]`` in shift mode)
     - 3.647 (3.656 in shift mode)
     - 1.551
   * - ``clk_half``
     - ``u_reset_control.half_pipeline[1]``
     - 3.689
     - 1.553
   * - ``clk_qtr``
     - ``u_accumulators.freq_captured[6]``
     - 3.740
     - 1.571
   * - ``clk_cfg``
     - ``u_port_host.cfg_rdata[23]``
     - 3.733
     - 1.565

Port budgets and margins
~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are those of the 8-tap block. The table gives the worst slack at each group of ports
in the functional mode, from the sign-off of T4's top with the partition's timing models:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Setup slow / fast (ns)
     - Hold slow / fast (ns)
   * - ``fe<b>_*`` in
     - 14.0 ns of ``clk_qtr``
     - +14.787 / +16.158
     - +0.593 / +0.176
   * - ``pil<b>_*`` in
     - 7.8 ns of ``clk_half``
     - +5.062 / +6.619
     - +0.487 / +0.189
   * - ``fft<b>_*`` out
     - 6.9 ns of ``clk_half``
     - +5.700 / +7.381
     - +1.018 / +0.403
   * - ``est_valid``, ``est_data`` out
     - 12.5 ns of ``clk_qtr``
     - +17.590 / +18.133
     - +0.654 / +0.246
   * - ``div_sync`` in
     - 3.5 ns of ``clk_core``
     - +2.659 / +3.481
     - +0.433 / +0.154
   * - ``cfg_*`` in
     - 20.0 ns of ``clk_cfg``
     - +17.735 / +18.950
     - +0.356 / +0.102
   * - ``cfg_*`` out
     - 20.0 ns of ``clk_cfg``
     - +19.040 / +19.466
     - +0.451 / +0.155

Flat timing of T4's top with its partitions (``make t4-flat-timing``) gives +0.713 ns of setup
at slow and +0.097 ns of hold at fast in the functional mode. Each of the 33 estimate outputs
leaves through a delay cell (``sg13g2_dlygate4sd1_1``). In flat timing their budgets count from
the block's mean clock arrival with the partitions' registers included, and the delay cell keeps
their hold positive there. At fast their worst flat hold is +0.038 ns in shift mode
(``est_data[22]``), which is the block's worst flat hold in that mode.

Scan chains
~~~~~~~~~~~

T4 has the same 40 chains on the same bits, each within one clock domain
(``build/handoff-t4/<level>/<level>.scan_chains.txt``):

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - Level
     - Clock in functional mode
     - Flip-flops
   * - 8b, 8b + 1, 8b + 2
     - branch b
     - ``clk_core``
     - 309 each
   * - 8b + 3 to 8b + 6
     - branch b
     - ``clk_half``
     - 502 each
   * - 8b + 7
     - branch b
     - ``clk_qtr``
     - 110
   * - 32 to 36
     - top
     - ``clk_core``
     - 606, 606, 606, 606, 605
   * - 37
     - top
     - ``clk_half``
     - 12
   * - 38
     - top
     - ``clk_qtr``
     - 361
   * - 39
     - top
     - ``clk_cfg``
     - 84

The longest chain takes 606 shift cycles, which is 30.3 us at the 50 ns test clock.

Power and IR drop
~~~~~~~~~~~~~~~~~

Power at ``typ_1p20V_25C`` on the testbench's workload run (7.86 ms) comes from the sign-off
of each T4 level. The block's figure counts each partition at the power of its own run.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
     - Of which
   * - each ``sync_branch``
     - 10.97 mW
     - clock tree 2.47 mW, SRAMs 0.15 mW, leakage 0.007 mW
   * - top logic
     - 15.10 mW
     - clock tree 5.98 mW, leakage 0.007 mW
   * - block
     - 58.96 mW
     - four partitions 43.86 mW

The static drop was computed in the same way as for the 8-tap block. Each partition takes an
ideal supply on its 49 VDD and 49 VSS TopMetal1 straps, and the top on its 48 VDD and 48 VSS
TopMetal2 straps:

.. list-table::
   :header-rows: 1

   * - Level
     - VDD drop
     - VSS drop
     - Limit
   * - ``sync_branch``
     - 1.01 mV (0.084%)
     - 0.946 mV (0.079%)
     - 1.5%
   * - ``anabatic_sync``
     - 1.87 mV (0.156%)
     - 2.44 mV (0.204%)
     - 1.0%
   * - sum
     - 0.240%
     - 0.283%
     - 2.5%
