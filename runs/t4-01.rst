T4, first full pass of both levels
==================================

Derivative T4 is release 1.2 at four Farrow taps, on the outline that runs/outline-t4.rst derives.
This pass took both levels from the patched copy (``make t4-apply``: ECO 1's patches, then
``t4/rtl.patch`` and ``t4/tb.patch``) through synthesis, scan swap and stitch, clock trees,
routing, fill and GDS in flow variant ``t4`` (``make t4-final-sync_branch t4-abstract-sync_branch
t4-final-anabatic_sync``, commit 27fa127, the layout unchanged since), then ran ``signoff run``
whole on ``signoff/sync_branch_t4.toml`` and ``signoff/anabatic_sync_t4.toml`` and T4's own checks
(``make t4-scan-flush t4-four-state t4-check-utilization t4-equivalence t4-check-clocks
t4-flat-timing t4-crossing-report``). The sign-off figures are those of the runs with the bench
patch of ca36910, recorded in runs/signoff.csv.

.. image:: images/t4_anabatic_sync_routed.png
   :alt: routed T4 top with its four partitions

.. image:: images/t4_sync_branch_routed.png
   :alt: routed T4 partition

With four threads each stage took seconds to minutes: the partition from netlist to GDS about one
minute (clock tree 18 s, detailed routing 3 s), the top about five (placement 30 s, clock tree
with trunks and repair 3 min 41 s, global routing 14 s, detailed routing with the routed repair
15 s).

Bench
-----

The first bench run at four taps stopped in ``regs``: "no pilot value within 1 of the target
phase". The run places two pilots just inside half a turn from the reference step, so that an
error of 4 in the reference moves one of them by a whole turn. The pilot unit's vectoring CORDIC
returns only odd phases, since its angles add up to an odd number, and about a fifth of the odd
phases from no 12-bit input at all. Release 1.2's reference step in that window is 180, so the
target is even and an odd neighbour within 1 always exists, but T4's is 293 and the target must be
met exactly. The bench now searches along the target's ray and moves on to the next pilot where a
target cannot be reached. A second window places pilots against a reference step of the other sign
(-327), because two stuck reference bits that release 1.2's step exposes by chance (bit 4 of the
partition's window copy, bit 7 of the top's capture) survived T4's first patch. With the second
window both are caught. The patch is ``t4/tb.patch``; the bench also passes with it at eight taps.

Every check whose bound rests on the interpolation error keeps its released bound at four taps.
For the run that sign-off makes (seed 1), the frequency loop's lock error is at most 5,102 against
5,992 (8 taps: 4,915), the rate loop's at most 2,824 against 7,363 (5,838), and the window
position within 1.36 samples against 10 (0.92).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sync_branch_t4``
     - ``anabatic_sync_t4``
   * - sign-off verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 29 checks pass and slack is open (signoff/pending)
   * - setup slack, worst mode and corner
     - +0.866 ns
     - -0.012 ns (``func``, slow), on the partitions' views
   * - hold slack
     - +0.067 ns
     - +0.087 ns
   * - flat setup (func, slow) and hold (shift, fast)
     - 
     - +0.004 and +0.015 ns
   * - global routing, tracks over the adjusted capacity
     - 4 on 4 edges
     - 1 on 1 edge
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - cells at synthesis (sign-off's count), placed
     - 24,022, 29,012
     - 25,613, 33,640
   * - utilization
     - 75.0% local
     - 66.7% overall, routed
   * - clock insertion, slow, latest register
     - 1.47 ns (``clk_half``), limit 2.6
     - 4.10 ns (``clk_qtr``), flat, limit 5.1
   * - skew within a clock, slow
     - 0.23 ns (``clk_half``)
     - 0.43 ns (``clk_qtr``), flat
   * - top's registers against the partitions'
     - 
     - at most 0.397 ns (``clk_qtr``, ``u_branch0``), limit 0.4
   * - crossing groups, worst spread
     - 
     - 0.415 ns (``clk_core`` to ``clk_half``, slow), every group closed
   * - static IR drop, worst rail
     - 0.094%
     - 0.134%
   * - power, workload, typical
     - 10.72 mW
     - 14.94 mW (block 57.82 mW)
   * - coverage, lines and branches
     - 100% and 100%
     - 99.1% and 98.5%
   * - mutants caught of 30 (control of 20)
     - 28 (18)
     - 28 (17)
   * - bench simulation in sign-off (advised 40 s)
     - 27 s
     - 34 s

Own checks: the scan flush passes through every chain (8 partition chains and 40 at the top,
3,423 flip-flops at the top), the four-state run passes on the RTL, the synthesized and the
routed netlists, the equivalence of both routed netlists with T4's RTL passes (7 s at the
top), and the clock tree check passes at both corners.

The miss
--------

Sign-off's one failing item at the top:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.011977 ns (at least 0), u_register_file.mode_register[3]$_DFF_PP0_/Q
        to u_branch3/conf_guard[1]; 1 of 7554 endpoints miss, by 0.01198 ns in all

The path carries a configuration bit from the register file at the strip's north end down the
strip and along branch 3's channel. The register drives 293 fF, and the repair of the routed
layout left the wire on a chain of four cells of the smallest size (two ``sg13g2_inv_1`` and two
``sg13g2_buf_1``), each driving 80 to 167 fF with slews up to 1.06 ns, so the wire takes 4.0 ns.
The flow's own extraction gave this layout +0.276 ns, and its routed repair undid its one round
for too little gain. Flat timing with the partitions' own netlists gives +0.004 ns on the same
kind of path, so the miss is within the difference between the partitions' timing views and
their netlists. Release 1.2's top had +0.449 ns on this class of path in release 1.1. The miss
stands in signoff/pending and is left to T4's closure, where a scripted ECO can size that chain.

The top's ``clk_qtr`` registers arrive 0.397 ns after those of ``u_branch0``, against the
0.4 ns that the clock tree check allows, so that margin is nearly spent. The mutants that survive
are those of release 1.2: at the partition a clock gate's test enable stuck at 1 and the
correlator's command valid without reset, at the top the input stage's ``sample_flag`` and the
update counter's carry without reset.

An earlier whole run of the top (before the bench patch was final) stopped at LVS and DRC: the
partition's own run had not passed on the GDS that the top took in, because the partition's
final GDS had been copied from an earlier, identical run of the flow (the same layout, dates
aside). Sign-off then checked the partition inside the top in full, and the kit's SRAM views gave
14,336 off-grid markers there. Both runs were made again on one copy, and pass.

A clean clone of 487f49e then ran ``make signoff`` whole in 57.6 minutes: release 1.2's three
configurations gave SIGNOFF PASS (the ECO's frozen check included), ``sync_branch_t4`` SIGNOFF
PASS and ``anabatic_sync_t4`` SIGNOFF OPEN on the same listed path with the same figures
(+0.866 and -0.012 ns), and every own check of the three tops passed ("0 failed, 1 open").

Not run: the kit's extra DRC rules on T4's GDS, T4's hand-off and its read-back, and
``signoff run --release``.
