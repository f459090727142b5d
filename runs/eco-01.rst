Functional ECO 1: the PILOT_COUNT and REPORTS registers on the released top
============================================================================

ECO 1 adds two read-only registers to the top of release 1.1 (cdf229f): PILOT_COUNT (0x11), the
pilot count of each branch's last report, and REPORTS (0x12), each branch's reports since reset,
8 bits each, wrapping. The partitions stay as released, and so do rtl/, constraints/, flow/ and
tb/, which still rebuild release 1.1 first. The RTL and bench changes are the patches in
``eco/report_registers/``, and the layout change is a scripted stage on the released top's final
database (``make eco-final``). The figures below come from the build of 51e956d and the whole
sign-off run of ``signoff/anabatic_sync_eco1.toml`` on it, which gave SIGNOFF PASS.

What changed
------------

The RTL patch adds ``report_registers`` and ``read_join`` to the top and moves the register
file's read value through them to the read data register. Each branch's ``rpt_valid`` and
``rpt_count`` land in 16 flip-flops behind two clock gates that open on ``rpt_valid``. An address
decode and a per-branch select pick the two registers, and one OR a bit joins them to the
register file's read value, which is zero at both addresses, so the released read multiplexer is
untouched. Synthesis of the patched top keeps both modules whole (``tools/synth_eco.tcl``), and
that netlist holds 246 cells in them: 64 flip-flops, 8 clock gates, 32 ORs and 142 others.

The ECO stage runs six steps of its own, a database saved after each, then the flow's own
detailed routing, fill, final report and GDS in a variant of their own:

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
   * - 1 netlist
     - copies the 246 cells by name into the released ``6_final.odb``; flip-flops go in as their
       scan twins; the ports of the patch go onto the released nets found by query (partition pins,
       held address registers, the read data register's D nets); every start cell is then
       dont_touch and locked
   * - 2 place
     - puts each branch's registers in the nearest 60 um square of the strip with room for half of
       them, at least 48 um from the partitions' edge (103 to 131 um from the report pins, since
       no nearer square of the strip has that room); the decode beside the held address
       registers, each read select in the strip's east quarter at its branch's height, each OR beside
       the multiplexer gate whose output it takes; legalizes around the locked cells; moves the new
       reset and scan enable pins to the nearest net of their released trees; stitches each branch's
       16 flip-flops into the nearest clk_core chain
   * - 3 clock
     - puts a leaf buffer behind each gate and hangs the gate on the released clk_core tree net whose
       arrival, with the gate and buffer, comes nearest the released registers around it
   * - 4 repair
     - marks the 34,087 nets that no ECO cell touches dont_touch, puts a delay cell before each
       estimate output's port buffer, repairs slew, capacitance and wire length, and setup with
       0.3 ns in hand
   * - 5 global route
     - routes every net again on the gcell grid, as the release's last global routing did, for the
       judgement and the congestion map
   * - 6 route guides
     - takes the wires off the nets of the ECO's cells and routes those again, incrementally,
       around the released wires, which stay

The flow's detailed routing then wires only those nets, with its repair of the routed layout on
the ECO's cells and nets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-04)
     - ECO 1 (51e956d)
   * - sign-off setup, worst mode and corner
     - +0.449 ns
     - +0.132 ns (held address to ``read_data[2]``, through the new read select)
   * - sign-off hold
     - +0.114 ns
     - +0.113 ns
   * - flat setup (func, slow) and hold (shift, fast)
     - +0.448 and +0.024 ns
     - +0.132 and +0.071 ns
   * - global routing, edges over the adjusted capacity
     - 1
     - 1 (step 5, every net routed again by congestion alone; the released layout judged the same
       way also gives 1)
   * - router violations
     - 0
     - 0
   * - cells added, removed, resized, moved (sign-off's frozen check)
     - 
     - 435, 0, 0, 0 (goal: at most 492 added, twice the patch's 246)
   * - nets rerouted
     - 
     - 2,906 of 34,639
   * - clk_core insertion and skew, slow, flat
     - 4.60 ns, 0.41 ns
     - 4.86 ns, 0.67 ns (the latest are branch 2's REPORTS flip-flops; limits 5.1 and 0.8 ns)
   * - widest crossing spread
     - 0.451 ns
     - 0.470 ns (``clk_core`` to ``clk_half``, slow)
   * - static IR drop, top
     - 0.243%
     - 0.243%
   * - utilization over the core
     - 67.2%
     - 67.3%
   * - clk_core scan chains
     - 587, 587, 587, 587, 584
     - 587, 635, 603, 587, 584

The frozen check against the released DEF keeps ports, pins, pin order, outline, placement and
clock tree; it lists the 72 new clock tree sinks under ``u_report_registers.*`` as its only
changes. The ECO'd top passes every own check: scan flush of all 40 chains, four-state run on
the patched RTL, its synthesis and the layout netlist, utilization, clock trees at both corners,
flat timing in both modes and corners, the crossing report, and the equivalence of the layout
netlist with the patched RTL (7 s).

.. image:: images/eco-01_top.png
   :alt: the ECO'd top with its new cells highlighted in the east strip

.. image:: images/eco-01_strip.png
   :alt: the strip alone, with the new cells highlighted

How it got there
----------------

Each row is a run of the stage with the changes named, from the same released database.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Outcome
   * - 1
     - registers 12 um from the report pins, other cells at the mean of their pins, repairs on every
       net
     - 9 edges
     - 148 repair cells, 40 of them on released nets; the cells spread up to 294 um in the full
       strip
   * - 2
     - registers 48 um in, selects in the east quarter, reset and scan enable on the nearest net of
       their trees, released nets kept from the repairs
     - 2 to 4
     - the join, synthesized into two gates on some bits and pulled east, cost the released read
       paths 1 ns at global routing
   * - 3
     - one OR a bit (``read_join``) beside the multiplexer's last gate, every net routed again in
       detail
     - 3
     - sign-off setup -0.005 ns on the release's own worst path (register file to
       ``u_branch3/conf_k0[11]``, released cells and nets only) and 415 ps of clock slew at the new
       flip-flops, against 150
   * - 4
     - leaf buffers, arrival-matched tree nets, registers in the nearest square with room, released
       wires kept
     - 5
     - clocks pass; setup -0.088 ns from the held address through the new decode, placed between
       the north end and the branches, whose selects arrived 4.5 ns after the address
   * - 5
     - decode beside the held address registers, setup repair with 0.3 ns in hand
     - 8
     - sign-off setup +0.175 ns
   * - 6
     - global routing by congestion alone
     - 1
     - setup +0.194 ns; flat hold of 18 estimate outputs in shift mode at fast -0.015 ns, since the
       new sinks moved the register that the port budgets count from
   * - 7
     - delay cells before the estimate outputs
     - 1
     - SIGNOFF PASS, every own check passes

The global route figure moved with the timing-driven order of the router: the ECO's read paths
from the held address, the latest at global routing, took the shortest tracks across the strip
between ``u_branch1`` and ``u_branch0``. About 820 vertical nets cross that band at y = 1760 um,
and the ECO must add at least the 24 read bits of branches 1 to 3; in run 6 the ECO's 38 crossing
nets lay at x = 2692 to 2916 um, and the overflow stayed at the release's edge beside
``u_branch1``'s north-east corner. The incremental routing that step 6 does on the released global
routes ends with 14 edges over, against 8 tracks already over in those routes, and detailed
routing is clean.

The bench patch
---------------

Every run reads both registers and compares them with the bench's own count of the reports that
its pilots close (a symbol closes at its last index or at the next symbol's first pilot, flagged
or not). A read that can meet a report in flight passes with the word before or after it, all
branches alike. The ``window`` run stops branch 2's pilots in mid-run: REPORTS reads 0x05040505
and then 0x06040606. The ``reset`` run drives 360 short symbols so that every field wraps and all
four differ (0x3d362e22) before the next ``rst_n``, checks that ``rst_cfg_n`` alone keeps them, and
sweeps a read across a symbol's last pilot one core cycle at a time at both ``clk_half`` capture
phases. The ``regs`` run reads 0x11 and 0x12 as read-only registers and 0x13 as the first unlisted
address. Sign-off on the ECO's configuration: bench PASS (nine runs 25 s), lines 99.1% and branches
98.5%, mutants 28 of 30 and 17 of 20 control. Without the patch the released bench reached 27 of
30; the survivor in the new logic (bit 3 of REPORTS' adder stuck at 0) is caught by the reset
run. The survivors left are the released top's: 22 and 25, and 93, 98 and 109 in control
(runs/mutants-01, runs/signoff-04).

The new checks were seen to fail on two changed copies of the patched RTL, kept out of the
patch: with branches 0 and 1 swapped in PILOT_COUNT, the ``traffic`` run stops on "PILOT_COUNT
reads 0x58595859, expected 0x58595958"; with REPORTS' reset removed, the ``reset`` run stops on
"REPORTS reads 0x02020202, expected 0x00000000".

What is not covered
-------------------

- In test mode ``rst_n`` reaches the registers straight from the pin. Released on the very core
  edge, as the test-mode run's first reset is, it lets REPORTS count that edge (0x01010101), since
  the gates are open during reset; released 1 ns after an edge, as the run's last reset is, REPORTS
  reads 0, and that is where the run checks it. A release on the edge breaks the reset's recovery
  and removal times.
- The interface leaves free which side of a report a read meets. At the ports a read executes in
  a core cycle of slot phase 0 and a report arrives in phase 1 or 3, so a read and a report in the
  same core cycle were not reached.
- With ``TB_START=random`` the released bench's test-mode run also fails ("a read raised in rst_n
  returned 0x4 8.5 cycles after the release"), with or without the patch. Sign-off runs the bench
  from Verilator's zero start.
