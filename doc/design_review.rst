Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan,
each working concrete cases through it. A second reading of the plan and the requirements added
six more cases. The floorplan at 1.21:1, which moved the pilot SRAM to each partition's corner,
was read the same way (rows 22 to 24), and so were functional ECO 1 after release 1.1 (rows 25
to 30) and derivative T4 after release 1.2 (rows 31 to 35), each with the released design in hand. Every case below held for the plan as it was read, and the
specification now carries its fix. The last column names the testbench run (``+test=NAME``), the unit test or the
flow check that shows the case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Each correlator drove its own ``fft_start``. A one-sample move between symbols adds
       2 pi (k - kc)/N to every pilot step, about 98 ppm of false sampling error in 8K, and
       branches one sample apart report 14 core cycles apart (loop delay 41 cycles)
     - serious
     - One window for all branches, chosen at the top from the sum of the four metrics, sent as
       ``ctl_start``. A move flags its own symbol's reports and the update is skipped
     - ``window``: a move in mid-traffic, all ``fft<b>_start`` in one cycle, the skipped update and the loop delay figure
   * - 2
     - With odd pilot counts and back-to-back pilots, the unpaired last read shifts the read and
       write parity, and the next symbol's first read meets the previous symbol's last write
     - serious
     - Reads take priority, writes wait in a queue of four, and the FFT leaves eight idle cycles
       between symbols. A phase still waiting for its partner is written alone in the first
       cycle without a new phase, so that a symbol closed by the next symbol's first pilot is
       written before the next symbol reads it (found by the partition bench, runs/signoff-01)
     - ``traffic``: back-to-back symbols; pilot unit test at 45, 89 and 177 pilots back to back;
       partition bench vectors ``pilot_short`` and ``pilot_double`` (symbols of 1 to 9 pilots
       closed by the next symbol's first pilot)
   * - 3
     - Partitions counted core cycles from their own reset release, and a stretching
       ``div_sync`` moves the divided clocks by an odd number of core cycles, so a strobe was
       launched in the wrong phase
     - serious
     - ``slot_phase`` from the divider state, sent to all partitions; every schedule derives from
       it
     - ``traffic``: ``div_sync`` in and out of phase in mid-traffic; divider unit test at every phase
   * - 4
     - The slope sum with raw indices leaks the common phase step: 10 Hz of frequency lag reads
       as 2.2 ppm of sampling error
     - serious
     - Weight by (2k - K0), twice the distance from the pilots' mean index
     - model test: a pure frequency offset gives a slope sum of zero within rounding;
       ``workload`` sampling-loop check
   * - 5
     - The derotator used the slot's phase, leaving 7.4 mrad of error at 50 kHz offset
     - minor
     - Rotate by the slot phase less ``mu`` times the frequency word
     - derotator unit test against the reference model
   * - 6
     - After reset the delay line and the other pilot bank hold unknown data, which reach the
       sums and both loops
     - serious
     - Fill count in the correlator, valid bit per pilot bank, flag 0 on the first report
     - ``reset`` and the four-state simulation after reset; correlator unit test
   * - 7
     - Pilots are paired by arrival order, so a missing pilot shifts every later comparison, and a
       missing last pilot gave no report
     - serious
     - Pilot count and index checksum per symbol flag a mismatch; the symbol closes at the last
       index or at the next symbol's first pilot
     - ``traffic``: a dropped first and a dropped last pilot, and a lone last pilot after an open
       symbol, whose pilot unit makes a double report
   * - 8
     - Writing G = 256 while G = 2048 runs leaves 1,791 terms in the moving sum
     - serious
     - ``conf_*`` shadowed in the branch and loaded at a window start; a change clears the sum, the
       fill count and the bank valid bits
     - ``mode``: FFT size and guard written in mid-symbol
   * - 9
     - With all pilot powers at zero the division is 0/0 and both integrators step by full scale
     - serious
     - Zero weight for flagged or weak branches, no update under the total threshold, saturating
       integrators, a clamped resampling step
     - ``traffic``: one branch faded, all branches without valid for a symbol
   * - 10
     - A reset of this block alone started the divider one cycle off the neighbours', leaving
       0.9 ns for the FFT samples
     - serious
     - ``rst_n`` holds the divider until the first ``div_sync``; the divided resets release a
       fixed number of divided cycles later; every reset stage has an asynchronous clear
     - ``reset`` and ``traffic`` (``div_sync`` in and out of phase); ``reset`` also offers samples,
       pilots and register writes while each reset is applied, and ``testmode`` takes every reset
       straight from its pin
   * - 11
     - The first outline gave 62% utilization, not 66%
     - serious
     - Partitions of 2.90 x 0.60 mm at about 70% local, a 0.24 mm strip, a core of
       3.16 x 2.56 mm
     - floorplan check on every placed top
   * - 12
     - The partitions touched the west edge, leaving no room for the front-end input buffers
     - serious
     - A 20 um core margin and a 20 um column of input buffers
     - floorplan check in CI
   * - 13
     - Top registers at 2.0 ns against partition registers at 4.6 ns give 2.6 ns of skew on every
       report, ``conf_*``, ``ctl_*`` and reset path
     - serious
     - The top's leaves hang below about 2.4 ns of balanced delay and meet 4.6 ns within 0.4 ns
     - flat timing and crossing report at both corners (after clock tree synthesis)
   * - 14
     - The 8-tap Farrow (over 22,000 cells) does not fit above one SRAM
     - serious
     - The Farrow and derotator take the west part of the partition above the delay-line SRAMs
       (2.0 to 2.2 mm of the first 2.90 mm outline, 1.4 mm of the 2.56 mm outline at 1.21:1)
     - placed partition's density map and picture
   * - 15
     - The loop delay left out the half to core step and the capture register (33 cycles)
     - minor
     - Every crossing counted, the NCO frequency register as the end point, three sums in
       parallel
     - loop delay figure in every run that completes a symbol
   * - 16
     - The correlator's sum subtracts terms that it never added when the first stored sample is a
       guard start, and keeps an offset of -P until the next reset
     - serious
     - Add p(n) once N samples are stored, subtract p(n - G) only once N + G are stored
     - model test at every start offset; correlator unit test at a guard start; ``reset`` (guard-start case)
   * - 17
     - In 2K with G = 64 the next window starts 448 ``clk_half`` cycles after the last sample, before
       an FFT can return the last pilot, so closing at the window start splits normal symbols
     - serious
     - A symbol closes at the last index or when a pilot's index is not above the previous one,
       never at the window start
     - ``window``: FFT latency above the guard interval; ``traffic``: dropped last pilot
   * - 18
     - With an FFT latency above 28 us in 8K, a window move flags the wrong symbol's report, and
       the moved one reads as 118 ppm of sampling error
     - serious
     - A queue of four {move, reference} entries, pushed at each window start and taken at each
       symbol close; FFT latency below three symbols
     - ``window``: a window move with an FFT latency above the guard interval
   * - 19
     - In 8K with G = 2048 the pilot step is unambiguous only within 446 Hz; a 500 Hz offset
       drives the loop to 893 Hz
     - serious
     - The combined CP angle, scaled by (N + G)/N, chooses the turn of every pilot step before
       the sums
     - ``alias``: 0.45 carrier spacing in 2K with G = N/4, where the pilot step is ambiguous as in 8K; ``fft8k``: 8K with G = N/4; model test of the unwrap
   * - 20
     - The rising edges of the divided clocks relative to ``div_sync`` were not defined, and a
       plain up counter raises ``clk_qtr`` as ``clk_half`` falls
     - serious
     - Both rise on edge E + 2 after the edge E that samples ``div_sync``; the divider steps
       (1, 1), (0, 1), (1, 0), (0, 0)
     - every run: outputs change only on the bench's own divided-clock edges; divider unit test;
       generated clocks in the constraints
   * - 21
     - The top cannot form the sum of the four metrics from per-branch peaks
     - serious
     - Each branch sends its running complex metric at the OFDM rate; the top sums the magnitudes
       and runs one peak search
     - ``workload`` (window placed from the summed metric); peak search unit test
   * - 22
     - The top's TopMetal1 straps at the 50 um pitch leave the 20 um input column beside each
       partition without a strap of its own, so a front-end buffer placed there would sit on a
       rail that reaches no supply
     - minor
     - The plan did not name the column; the layout holds, since the grid generator adds a VDD and a VSS TopMetal1 strap inside the
       column (at 26.54 and 33.38 um) with vias to every rail there; the specification now names
       the column in the power grid, and the column is 23.04 um since runs/congestion-02
     - the grid generator's connectivity check (every shape on VDD and VSS connected); sign-off's
       ``grid`` and ``lvs`` on the routed top
   * - 23
     - The channel height was said to follow from the 126 nets to a partition's north pins, but
       126 nets need only 11 rows at the kept routing capacity; the 15 rows give 182 tracks
     - minor
     - The specification gives the channel as the tallest whole-row height under the 60 um
       limit, 182 tracks for the 126 nets, about 70% as in the strip
     - global routing of the top (runs/floorplan-01, and runs/congestion-01 and congestion-02
       since the via stacks under the straps were narrowed and the partitions' edges put on the
       gcell grid)
   * - 24
     - The correlator's reads from delay-line SRAM 0 were said to cross less than 2 mm, but the
       correlator takes the east end, up to 2.55 mm from SRAM 0's data pins
     - minor
     - The specification states the reach as at most 2.55 mm, within the ``clk_half`` cycle
       after the SRAM's 6.73 ns access at slow; the floorplan is unchanged
     - sign-off's setup at slow on the routed partition
   * - 25
     - The counts were to reach the register file's read multiplexer straight from branch 3's
       ``rpt_count`` pins, about 1.5 mm and the multiplexer in one core cycle, where the
       partition's report budget gives the top 4 ns to a register near the pin
     - serious
     - The counts land in registers in the strip beside each branch's report pins and reach the
       read data register from there in a full core cycle
     - the ECO's sign-off timing at both corners and the flat timing of the ECO'd top
       (runs/eco-01)
   * - 26
     - "No register is added" does not hold: about 64 flip-flops need scan, clock tree sinks and
       hold repair
     - serious
     - 64 scan flip-flops stitched into the top's clk_core chains and 8 clock gates hung on the
       released tree, listed under the ECO's frozen exceptions
     - scan flush of the ECO'd top with the new chain lengths, and the clock tree check
       (runs/eco-01)
   * - 27
     - The new nets start in the strip's first column and cross the top's last overflowed edge;
       an incremental reroute once left 67 edges over where a full route left 4
     - serious
     - Routing is judged at a global route of every net; the ECO's cells keep out of the
       strip's first 48 um, and the released wires are kept so that only the ECO's nets are
       routed again in detail
     - the ECO's global route and detailed route record (runs/eco-01)
   * - 28
     - PILOT_COUNT alone cannot show a branch whose FFT stops, since that branch keeps its last
       count and the window start never closes a symbol
     - serious
     - The REPORTS register, whose field stands still for such a branch
     - the ECO bench: a branch whose pilots stop in mid-run, read twice
   * - 29
     - Addresses 0x11 and 0x12 put data where the read value was zero, so resynthesis rebuilds
       the read multiplexer, and each replaced gate is a removed start cell
     - serious
     - The new fields join the register file's read value by one OR a bit ahead of the read
       data register, in a module of their own; the released multiplexer is untouched
     - the ECO's frozen check: no start cell removed, resized or moved (runs/eco-01)
   * - 30
     - CI takes 25 minutes and a third configuration's bench, coverage and mutants take about 7
       minutes; the released bench tests 0x11 as an unlisted address
     - minor
     - CI's run of the ECO's bench, coverage and mutants goes beside the layout steps; the ECO's
       bench patch tests 0x11 and 0x12 as registers and 0x13 as the first unlisted address
     - the clean-checkout CI record (runs.csv) and the ECO bench's ``regs`` run
   * - 31
     - At 1.2:1 the T4 partitions would be 2.44 x 0.52 mm, which leaves 110 um (15 global-routing
       rows) between the SRAM row's keep-out and the pilot SRAM, where release 1.2 has 138 um (19
       rows) with up to 367 nets and the partition's last overflow; T4 also moves the FFT output
       stage, the pilot inputs and the 211 east pins into that strip
     - serious
     - The released height is kept and only the width narrows, to 2440.80 um (die 2807.52 x
       2426.76 um, 1.16:1, 66.7% routed). The east pins take a stated span above the SRAM row on
       Metal3 and Metal5, chosen from three arrangements judged at global route
     - T4's partition global route and congestion maps (runs/outline-t4) and its routed pass
       (runs/t4-01)
   * - 32
     - T4 ran only through placement in CI, where every level must be routed with ``--early`` and
       an equivalence check, and two more levels in series would take CI from 33 to about 55
       minutes
     - serious
     - CI runs T4's levels through detailed routing, their layout checks, ``--early``, the
       floorplan and scan check, the equivalence of the routed netlists and the bench, coverage
       and mutants, in a chain beside the released levels
     - the clean-checkout CI record (runs.csv)
   * - 33
     - A top parameter for the tap count breaks the hardened level: the partition must be
       instantiated without an override, the bench fixes its own constant at 8, and the partition's
       design file lists RTL whose default is 8, so the RTL-to-netlist check would compare 8-tap RTL
       with a 4-tap netlist
     - serious
     - T4 is a patch set in ``t4/`` applied to a copy under ``build/`` after ECO 1's patches,
       setting the partition's default and the bench's constant to 4; T4's design files list that
       copy, and ``rtl/``, ``tb/``, ``constraints/`` and ``flow/`` stay as released
     - sign-off's design, equiv and rtl checks of both T4 configurations and the equivalence of
       T4's routed netlists with its RTL (runs/t4-01)
   * - 34
     - With the module names shared, the hand-off and the top's macro entry would find the
       partition by level name and take release 1.2's views, and the integration notes carried
       only release 1.2's figures
     - serious
     - T4 builds under ``build/t4/`` in flow variant ``t4``, and its top configuration names the
       T4 partition's LEF, GDS, Liberty views and sign-off report; the integration notes have a T4
       part. T4's hand-off, by product, is not built yet
     - sign-off's levels and macros checks of ``anabatic_sync_t4`` (runs/t4-01), and the
       read-back of T4's hand-off (runs/t4-02)
   * - 35
     - The Farrow is not on the loop-delay path, so T4 does not shorten it; the size estimate mixed
       a kept-hierarchy count with a flat total, and the die-area goal can only follow a routed
       pass
     - minor
     - The specification keeps the 32-cycle bound and records T4's measured count (23,403 a
       partition, 118,661 in all) as its planned size; the routed pass gives the die area for the
       goal
     - the bench's loop-delay figure at four taps, runs/cell-count and runs/outline-t4
   * - 36
     - T4's top misses setup by 0.012 ns from the register file to ``u_branch3/conf_guard[1]``:
       the top's repairs leave the long ``conf_*`` and ``ctl_*`` wires on the smallest cells,
       since placement's repair cuts only at the 2.5 ns slew limit, the repair after the tree sees
       placement's +1.7 ns and rebuilds paths that meet for area, and global routing's repair cuts
       at 0.7 mm with the smallest buffer
     - serious
     - T4's hook after the tree buffers every net to those pins again for 0.5 ns of slew and
       400 um of wire, without the two smallest buffers and inverters, and holds the chains
     - sign-off's slack check of ``anabatic_sync_t4`` (runs/t4-02: +0.761 ns on the class)
   * - 37
     - T4's top registers on ``clk_qtr`` arrive 0.397 ns after ``u_branch0``'s against 0.4 ns: the
       trunk script aims at the partitions' pins' late arrival, which carries the 5% derate, and
       measures the top's registers before legalization (0.28 ns late once legalized)
     - serious
     - T4's hook measures both sides without derates after legalization and moves root delay
       buffers until they meet
     - the clock tree check at both corners (runs/t4-02: within 0.11 ns)
   * - 38
     - Once the top's trees meet the partitions' at slow, they are 0.03 to 0.06 ns early at fast,
       and the estimate outputs, whose budgets count from the block's mean arrival, miss flat hold
       by 0.005 ns although the top's own timing gives +0.155 ns
     - serious
     - a delay cell before each ``est_*`` output
     - flat timing in both modes at fast (runs/t4-02: +0.077 ns at those ports, +0.067 ns worst)
