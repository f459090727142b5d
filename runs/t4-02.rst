T4, closure of the top
======================

T4's first pass (runs/t4-01.rst) left the top one setup path short in sign-off and its
``clk_qtr`` registers nearly 0.4 ns after those of ``u_branch0``. Both come from the top's steps
after the clock tree, so this pass changes only T4's hook for that stage
(``t4/flow/anabatic_sync/post_cts.tcl`` with its settings in ``t4/flow/anabatic_sync/layout.mk``)
and reruns the top from its placed database (``make t4-final-anabatic_sync``). The partition, its
abstract and the top's placement are those of t4-01, and release 1.2's scripts are unchanged.
Sign-off ran whole on ``signoff/anabatic_sync_t4.toml`` after the partition's own run on the same
GDS, then T4's own checks (``make t4-check-clocks t4-flat-timing t4-crossing-report
t4-scan-flush t4-four-state t4-check-utilization t4-equivalence``). The layout is that of commit
a7b91d3, and the bench in those runs was that of commit 1643eba.

.. image:: images/t4-02_anabatic_sync_routed.png
   :alt: routed T4 top after its closure

Configuration wires
-------------------

The failing path of t4-01 is one of about 610 nets that carry the register file's and the strip's
outputs to the partitions' 136 ``conf_*`` and 264 ``ctl_*`` pins. The register file sits at the
strip's north end, so its nets run up to 2.6 mm down the strip and along a channel. No step
of the top's flow buffers them for what they are:

- placement's repair cuts wires only for the 2.5 ns slew limit of the library,
- the timing repair after the tree sees placement's estimate, which gave the class +1.7 ns, and
  rebuilds the buffering of paths that meet for area (it removed 1,018 buffers and inserted 770),
- global routing's repair cuts what is left at 0.7 mm, with the smallest buffer that meets 2.0 ns.

So the wire to ``u_branch3/conf_guard[1]`` ended on two ``sg13g2_inv_1`` and two ``sg13g2_buf_1``
at slews up to 1.06 ns. The hook now takes every net from the last register to these pins, removes
its buffers (235), and buffers it again with every other net held, for a slew of at most 0.5 ns
and 400 um of wire. Two tries showed what else that needs:

.. list-table::
   :header-rows: 1

   * - Try
     - Worst ``conf_*`` setup in sign-off
     - What was seen
   * - t4-01
     - -0.012 ns
     - four smallest cells on 2.3 mm
   * - buffered again, chains free
     - +0.526 ns
     - the repair after the tree rebuilt much of it (2,454 buffers out, 2,695 in), and global
       routing's repair put a ``sg13g2_buf_1`` with a 1.35 ns slew back on the worst path
   * - chains held
     - -0.901 ns
     - the repair had met 0.5 ns with seven ``sg13g2_buf_1`` in a row, 0.55 ns each
   * - chains held, two smallest buffers and inverters kept out
     - +0.761 ns
     - this pass

The chains (2,345 cells with the inverters already there) are held with dont_touch, so later
repairs may add buffers to these nets but not remove or shrink them. The class now has +0.761 ns,
against +0.523 ns on this class in release 1.1's top (whose worst path, +0.449 ns, lies
elsewhere) and +0.484 ns in release 1.2's.

Clock trees
-----------

``flow/cts/trunks.tcl`` brings each of the top's trees to the partitions' registers, whose arrival
it takes as the pins' late arrival plus the partition's mean tree delay from its timing model.
The late arrival carries the 5% derate, and the top's registers are measured before the
legalization that follows, which moves the delay buffers piled at each root by up to 60 um. At
the slow corner that put the top's ``clk_qtr`` registers 0.04 ns late in the script's own
figures and 0.28 ns late after legalization (0.08 ns from the derate and 0.16 ns from
legalization), and 0.27 to 0.40 ns late in the routed layout. The hook now measures both sides
without the derates, on the legalized tree, and takes delay buffers off each tree's root or puts
them on until its registers meet the partitions':

.. code-block:: text

   post_cts: clk_core top registers 3.955 -> 3.838 ns, partitions' 3.864 ns, 1 buffers moved
   post_cts: clk_half top registers 3.777 -> 3.681 ns, partitions' 3.634 ns, 1 buffers moved
   post_cts: clk_qtr top registers 4.031 -> 3.724 ns, partitions' 3.755 ns, 3 buffers moved
   post_cts: clk_cfg top registers 3.940 -> 3.732 ns, partitions' 3.751 ns, 2 buffers moved

The trim is made at the slow corner. At the fast corner the top's ``clk_qtr`` registers then
arrive 0.03 to 0.06 ns before the partitions'. That moved the flat hold of the estimate outputs
from +0.015 ns (shift mode, t4-01) to -0.005 ns (functional mode): their budgets count from the
register nearest the clock's mean arrival, which the top's own timing picks among the top's
registers (``u_broadcast.ctl_phase[6]``, +0.155 ns) and flat timing among the partitions' too
(``u_branch1/u_input_stage.sample_flag``). A delay cell (``sg13g2_dlygate4sd1_1``) before each of
the 33 ``est_*`` outputs takes their flat hold at the fast corner to +0.077 ns (+0.242 ns in the
top's own timing), while their setup keeps 17.2 ns. The flat shift-mode hold at the fast corner
is now +0.067 ns, set inside a partition (``u_pilot_unit.write_entry`` to its SRAM's ``A_DIN``),
which is the partition's own hold figure.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, ``anabatic_sync_t4``
     - t4-01
     - this pass
   * - sign-off verdict
     - SIGNOFF OPEN (slack)
     - SIGNOFF PASS once its figures were recorded (``record`` first failed on t4-01's)
   * - setup slack, worst mode and corner
     - -0.012 ns
     - +0.379 ns (host write to the rate loop's output, ``func``, slow)
   * - ``conf_*`` and ``ctl_*`` pins, worst setup
     - -0.012 ns and +19.33 ns
     - +0.761 ns and +21.79 ns
   * - hold slack
     - +0.087 ns
     - +0.104 ns
   * - flat setup (func, slow) and hold (shift, fast)
     - +0.004 and +0.015 ns
     - +0.378 and +0.067 ns
   * - flat hold (func, fast)
     - 
     - +0.068 ns
   * - top's ``clk_qtr`` registers against the partitions', slow and fast
     - 0.27 to 0.40 ns and 0.05 to 0.09 ns later
     - 0.02 to 0.11 ns later and 0.03 to 0.06 ns earlier
   * - every clock, top against each partition, both corners
     - at most 0.397 ns
     - at most 0.110 ns
   * - skew within a clock, slow, flat
     - 0.43 ns (``clk_qtr``)
     - 0.32 ns (``clk_half``), ``clk_qtr`` 0.14 ns
   * - insertion, slow, latest register
     - 4.10 ns
     - 3.97 ns
   * - crossing groups, worst spread
     - 0.415 ns
     - 0.328 ns (``clk_core`` to ``clk_half``, slow), every group closed
   * - top's cell area, overall utilization
     - 502,732 um2, 66.7%
     - 538,937 um2, 67.2%
   * - global routing, router, DRC, LVS
     - 1 edge over, 0, clean, clean
     - 1 edge over, 0, clean, clean
   * - power, workload, typical
     - 57.82 mW
     - 57.97 mW

The closure costs 36,200 um2 of cells at the top, most of it the stronger chains on the
configuration wires, which is half a point of utilization. The scan flush, four-state run and
equivalence of the routed netlist with T4's RTL pass as before.

The same two steps would help release 1.2's top, whose ``clk_qtr`` registers arrive up to 0.30 ns
after the partitions' and whose configuration wires have +0.484 ns. Release 1.2's layout is left
as released.

Hand-off and extra DRC
----------------------

On this layout ``make t4-handoff`` collected both levels into ``build/handoff-t4/`` with their
manifest, and ``make t4-handoff-check`` read them back in all eight sessions (both levels, modes
and corners) without a warning and with the sign-off slacks; its failing case failed as it must.
The kit's extra DRC rules (``scripts/drc_extra.sh``, three threads) found no marker:

.. code-block:: text

   sync_branch: extra rules ran in 1698 s on 22c79d9589e5dabf
   272 rules, 0 markers
   anabatic_sync: extra rules ran in 4111 s on af4de66fce9638ab
   272 rules, 0 markers

A clean-clone ``SIGNOFF_RECORD=1 make signoff`` of 5516958 rebuilt both T4 levels with the same
DEFs and gave SIGNOFF PASS at all five configurations, every own check passing, in 58.3 minutes
(runs.csv, signoff-06). Sign-off with ``--release`` is part of release 1.3.
