Integration notes
=================

These notes are for the chip team that places Anabatic-SYNC beside the front ends, the four FFTs
and the host. The block is one hard macro with its own grid, trees and scan chains. Port timing
and register behaviour are in the Anabatic-SYNC interface document.

The figures below come from ``runs/release-1.2``, a ``make release`` on a clean clone of commit
6bd968d: ``make signoff`` and ``signoff run --release`` (SIGNOFF PASS at the partition, at the
top of release 1.1 and at the top after functional ECO 1), then ``make handoff`` and ``make
handoff-check`` in the same build. Release 1.2 is the partition of release 1.1 and the top with
ECO 1, which adds the PILOT_COUNT and REPORTS registers (interface document, Register map); its
ports, pins, outline and power pins are those of release 1.1. Where a figure is written to
``build/handoff/`` by ``make handoff`` or ``make handoff-check``, that file is named.

The design after release 1.3 has new outlines for both products (2843.52 x 2426.76 um at eight taps,
2807.52 x 2366.28 um for T4), a drain of the FFT after every reset (FFT requirements below) and the
other changes that the README lists; its hand-off views are built by the same targets, but their
figures have not been read back into these notes, which therefore describe the hand-off of
releases 1.2 and 1.3.

Hand-off views
--------------

``make handoff`` collects both levels into ``build/handoff/<level>/`` after ``make signoff`` has
run on the layout, the top as ECO 1 left it, and ``make handoff-check`` reads them back.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<level>.odb``, ``.def``, ``.gds``
     - final database, DEF and GDS of the flow (for the top, of the ECO's variant of it; its
       database keeps its released cells and nets marked dont_touch and locked)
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

Each timing model is written in a timing session of its own with only its corner's libraries
loaded, so no corner's delays leak into another's view: the partition's ``fft_start``
clock-to-output at the smallest load and slew reads 2.903, 1.830 and 1.216 ns at slow, typical
and fast in release 1.2's views (2.341, 1.495 and 1.003 ns in T4's), from the hand-off of
runs/release-1.3.rst. The models are written from the constraints without ``set_driving_cell``,
so no driver delay on the clock ports enters their arcs.

The constraints were written by a timing session of the handed-over netlist with the slow and fast
parasitics. They need no script or environment of ours: clocks, generated clocks, case analysis,
derates and uncertainties are plain commands, every port budget is a number against the clock
arrival at a named register clock pin (``-reference_pin``), and each exception, case analysis and
clock-to-clock uncertainty carries its written reason as a comment. They are loaded in a fresh
session of the sign-off timer for each level, mode and corner, with the top's netlist on the
partition's LEF and timing model. Every read is silent and no endpoint is unconstrained. The slacks
agree with sign-off's to 1 ps, except the partition's functional setup at fast, which reads back
as +2.651 ns against sign-off's +2.661 ns. Each budget names one reference pin for both corners,
the register nearest the clock's mean arrival at both together (``readback/references.txt``),
while sign-off chooses one for each corner. At fast the partition's ``clk_core`` reference
(``u_farrow.window_q[2][4]``) arrives 0.837 ns after the clock edge, 10 ps after the one that
sign-off takes there, so at fast every ``clk_core`` input budget of the partition is 10 ps
tighter in these constraints, and every output budget 10 ps looser:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup slow / fast (ns)
     - Hold slow / fast (ns)
   * - ``anabatic_sync`` functional
     - +0.132 / +3.400
     - +0.330 / +0.113
   * - ``anabatic_sync`` shift
     - +27.518 / +28.856
     - +0.331 / +0.113
   * - ``sync_branch`` functional
     - +0.803 / +2.651
     - +0.160 / +0.045
   * - ``sync_branch`` shift
     - +24.732 / +25.337
     - +0.160 / +0.045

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
the partition's constraints add 0.45 ns of hold uncertainty between its clocks for the trunks
above it. The
timing models were written from the functional constraints, and the model writer leaves out
exceptions with ``-through`` or ``-to`` points, so a model can be tighter than the constraints on
those paths. Flat timing with the partitions' netlists (``make flat-timing``) is the reference.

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
     - 7,763
     - 4.183 / 4.403 / 4.856
     - 1.740 / 1.859 / 2.030
   * - ``clk_half``
     - 7,836
     - 3.996 / 4.208 / 4.405
     - 1.644 / 1.740 / 1.817
   * - ``clk_qtr``
     - 771
     - 4.123 / 4.277 / 4.424
     - 1.772 / 1.810 / 1.839
   * - ``clk_cfg``
     - 84
     - 4.463 / 4.471 / 4.477
     - 1.880 / 1.884 / 1.889

The insertion limit is 5.1 ns at slow for the synchronous clocks, divider included; the latest
``clk_core`` registers are ECO 1's REPORTS flip-flops of branch 2. The launch-capture spread on
every crossing is at most 0.470 ns against 0.8 ns (``build/handoff/crossing_report.txt``). The widest pair launches from the top's register file at
the strip's north end, where the top's ``clk_core`` tree ends latest, and captures in a partition's
early ``clk_half`` register.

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
     - 4.516 (4.511 in shift mode)
     - 1.901 (1.899 in shift mode)
   * - ``clk_half``
     - 4.292
     - 1.818
   * - ``clk_qtr``
     - 4.404
     - 1.834
   * - ``clk_cfg``
     - 4.472
     - 1.883

For example, ``div_sync`` must reach its pin no later than 3.5 ns after the ``clk_core`` edge
arrives at the block's reference register, which is 4.516 ns after the clock pin at slow, and no
earlier than that edge. Its first register is ``u_slot_phase.sync_first``, with +2.423 ns of
setup and +0.499 ns of hold slack at slow and +3.400 ns and +0.163 ns at fast.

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
     - 488 each
   * - 8b + 7
     - branch b
     - ``clk_qtr``
     - 110
   * - 32 to 36
     - top
     - ``clk_core``
     - 587, 635, 603, 587, 584
   * - 37
     - top
     - ``clk_half``
     - 12
   * - 38
     - top
     - ``clk_qtr``
     - 331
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
opens every clock gate. The longest chain takes 635 shift cycles, 31.75 us. ECO 1 put its 64
flip-flops into chains 33 and 34. A flush
of every chain in this mode passes on the layout netlists (``make scan-flush``). Only the
functional and shift modes are timed, so capture cycles (``scan_en`` low, ``scan_mode`` high) are
not covered by the handed-over constraints.

Power
-----

The chip grid feeds the block on its TopMetal2 straps, which are its VDD and VSS pins (48 of each,
6 um wide, east to west at a pitch of 49.77 um, twelve to each partition's band). The top's
straps join each partition's vertical TopMetal1 straps, its 51 VDD and 51 VSS pins. The static drop
was computed at 1.20 V with the workload's power and an ideal supply on every pin shape, the
TopMetal2 straps at the top and the TopMetal1 straps for a partition alone. A chip grid that feeds
the straps only at their ends was not analysed. The two drops add, and the 2.5% limit is shared as
1.5% inside a partition and 1.0% at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD drop
     - VSS drop
     - Limit
   * - ``sync_branch``
     - 1.120 mV (0.093%)
     - 1.072 mV (0.089%)
     - 1.5%
   * - ``anabatic_sync``
     - 2.912 mV (0.243%)
     - 1.51 mV (0.126%)
     - 1.0%
   * - sum
     - 0.336%
     - 0.215%
     - 2.5%

Power is 72.90 mW at ``typ_1p20V_25C`` on the testbench's workload run (0.932 ms), with the
activity of a zero-delay simulation, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
     - Of which
   * - each ``sync_branch``
     - 14.44 mW
     - clock tree 2.68 mW, SRAMs 0.15 mW, leakage 0.008 mW
   * - top logic
     - 15.12 mW
     - clock tree 6.08 mW, leakage 0.007 mW
   * - block
     - 72.90 mW
     - four partitions 57.78 mW

Abstract
--------

The block is 2929.92 x 2426.76 um. Its LEF blocks the whole die on Metal1 to TopMetal2, so no chip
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

T4 is the same block with four Farrow taps: the same function, registers, clocks, modes, ports,
port budgets and pin edges as release 1.2, on a narrower outline. The figures here come from the
closed layout of runs/t4-02.rst (commit a7b91d3): ``signoff run`` whole at both T4 levels, T4's own
checks, then ``make t4-handoff`` and ``make t4-handoff-check`` in the same build. Release 1.3
(runs/release-1.3.rst, a ``make release`` on a clean clone of f4fe5a4) rebuilt the same layout
(identical DEFs) and gave the same read-back and clock tree reports. Everything said above for
release 1.2 holds for T4 unless this part says otherwise.

Hand-off views
~~~~~~~~~~~~~~

``make t4-handoff`` collects T4's levels into ``build/handoff-t4/<level>/``, beside release 1.2's
``build/handoff/``, with the same files, and ``MANIFEST.sha256`` lists the SHA-256 of every file.
The top's views are those of T4's own flow, since T4 builds ECO 1's registers as ordinary RTL.
``make t4-handoff-check`` reads them back as for release 1.2, and every session passes:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup slow / fast (ns)
     - Hold slow / fast (ns)
   * - ``anabatic_sync`` functional
     - +0.379 / +3.455
     - +0.333 / +0.103
   * - ``anabatic_sync`` shift
     - +27.939 / +29.034
     - +0.333 / +0.103
   * - ``sync_branch`` functional
     - +0.866 / +2.716
     - +0.155 / +0.067
   * - ``sync_branch`` shift
     - +24.795 / +25.376
     - +0.155 / +0.067

Outline and pins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - T4
   * - block outline
     - 2929.92 x 2426.76 um (1.21:1)
     - 2807.52 x 2426.76 um (1.16:1), 6.81 mm2
   * - partition outline
     - 2563.20 x 540.54 um
     - 2440.80 x 540.54 um
   * - partitions' east edges in the block
     - x = 2606.40 um
     - x = 2484.00 um
   * - west pins, Metal3, y span
     - 100, 487.62 to 2312.94 um
     - 100, 348.18 to 2212.98 um
   * - east pins, Metal3, y span
     - 259, 37.38 to 2144.94 um
     - 259, 244.02 to 2153.34 um
   * - north pins, Metal2, x span
     - 110, 2650.08 to 2760.48 um
     - 110, 2545.44 to 2650.08 um
   * - south pins, Metal2, x span
     - 82, 2629.92 to 2848.80 um
     - 82, 2508.00 to 2745.12 um

The pins keep their edges, layers and order. The north and south spans move west with the strip,
which starts 122.40 um further west, and the west and east spans follow the pin placer's rules
over the new width. Inside the block, each partition's 211 ``fft_*``, ``pil_*`` and ``rpt_*``
pins sit on its east edge between 205.12 and 335.42 um above its south edge, on Metal3 and
Metal5. The grid is release 1.2's: 48 VDD and 48 VSS TopMetal2 straps at the same pitch and
heights, since the height is unchanged, and 49 VDD and 49 VSS TopMetal1 straps in a partition.

Clocks
~~~~~~

The ``div_sync`` requirement is unchanged: one ``clk_core`` cycle wide, 3.5 ns of input delay,
after every ``rst_n`` and no earlier than its third ``clk_core`` cycle. Its first register
``u_slot_phase.sync_first`` has +2.559 ns of setup and +0.498 ns of hold slack at slow and
+3.455 ns and +0.166 ns at fast. Arrivals at the block's registers, partitions included
(``build/handoff-t4/clock_tree_anabatic_sync_<corner>.txt``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Slow: earliest / mean / latest (ns)
     - Fast: earliest / mean / latest (ns)
   * - ``clk_core``
     - 6,699
     - 3.776 / 3.856 / 3.970
     - 1.602 / 1.649 / 1.735
   * - ``clk_half``
     - 7,836
     - 3.452 / 3.682 / 3.773
     - 1.460 / 1.568 / 1.615
   * - ``clk_qtr``
     - 771
     - 3.681 / 3.767 / 3.825
     - 1.535 / 1.577 / 1.624
   * - ``clk_cfg``
     - 84
     - 3.727 / 3.734 / 3.742
     - 1.573 / 1.580 / 1.586

T4's insertion is about 0.55 ns shorter than release 1.2's (mean 3.856 against 4.403 ns at slow),
so the chip's tree delivers ``clk_core`` to T4 that much later. The top's registers arrive within 0.11 ns of each
partition's at both corners, and the launch-capture spread on every crossing is at most 0.328 ns
against 0.8 ns (``build/handoff-t4/crossing_report.txt``). The budget references
(``build/handoff-t4/readback/references.txt``) are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Fast (ns)
   * - ``clk_core``
     - 3.854 (3.849 in shift mode)
     - 1.621 (1.619 in shift mode)
   * - ``clk_half``
     - 3.691
     - 1.550
   * - ``clk_qtr``
     - 3.772
     - 1.547
   * - ``clk_cfg``
     - 3.739
     - 1.579

Port budgets and margins
~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are release 1.2's. The worst slack at each group of ports in the functional mode, from
the top's sign-off with the partitions' timing models:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Setup slow / fast (ns)
     - Hold slow / fast (ns)
   * - ``fe<b>_*`` in
     - 14.0 ns of ``clk_qtr``
     - +14.641 / +16.130
     - +0.692 / +0.186
   * - ``pil<b>_*`` in
     - 7.8 ns of ``clk_half``
     - +4.902 / +6.539
     - +0.444 / +0.153
   * - ``fft<b>_*`` out
     - 6.9 ns of ``clk_half``
     - +5.986 / +7.481
     - +1.041 / +0.409
   * - ``est_valid``, ``est_data`` out
     - 12.5 ns of ``clk_qtr``
     - +17.241 / +18.036
     - +0.652 / +0.242
   * - ``div_sync`` in
     - 3.5 ns of ``clk_core``
     - +2.558 / +3.454
     - +0.498 / +0.167
   * - ``cfg_*`` in
     - 20.0 ns of ``clk_cfg``
     - +17.939 / +19.033
     - +0.353 / +0.104
   * - ``cfg_*`` out
     - 20.0 ns of ``clk_cfg``
     - +18.981 / +19.446
     - +0.491 / +0.167

The estimate outputs each carry a delay cell, so that their hold also holds against the block's
mean ``clk_qtr`` arrival with the partitions' registers counted (+0.077 ns at fast, flat).

Scan chains
~~~~~~~~~~~

T4 has the same 40 chains on the same bits. The partition's ``clk_core`` chains hold 309
flip-flops each (398 in release 1.2) and its ``clk_half`` and ``clk_qtr`` chains are unchanged. The
top's ``clk_core`` chains hold 600, 600, 600, 600 and 596, so the longest chain takes 600 shift
cycles (30.0 us).

Power and IR drop
~~~~~~~~~~~~~~~~~

Power at ``typ_1p20V_25C`` on the workload run, and the static drop with an ideal supply on every
pin shape, as for release 1.2:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - T4
   * - each ``sync_branch``
     - 14.44 mW
     - 10.72 mW (clock tree 2.36 mW, SRAMs 0.15 mW, leakage 0.007 mW)
   * - top logic
     - 15.12 mW
     - 15.07 mW (clock tree 6.05 mW, leakage 0.007 mW)
   * - block
     - 72.90 mW
     - 57.97 mW
   * - drop in a partition, VDD / VSS
     - 0.093% / 0.089%
     - 0.094% / 0.079%
   * - drop at the top, VDD / VSS
     - 0.243% / 0.126%
     - 0.108% / 0.141%
