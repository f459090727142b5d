Placement of both levels
========================

Both levels were synthesized, floorplanned, scanned and placed at full size on the RTL of commit
46e962d (with the working-tree edits of ``register_file.sv`` and ``window_counter.sv`` of that
time). Timing is the slow corner after placement with estimated wires, ideal clocks, scan
flip-flops, clock gates, 5% derates and 0.25 ns setup uncertainty. Hold is before any clock tree
and is not a result.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - WNS (ns)
     - TNS (ns)
   * - sync_branch
     - clk_core / clk_half / clk_qtr
     - 0.831 / 2.107 / 6.505
     - 0
   * - anabatic_sync
     - clk_core / clk_half / clk_qtr / clk_cfg
     - -2.112 / 1.448 / 4.543 / 18.212
     - -6.574

Cells (without buffers and ties): 27,341 per partition and 24,409 in the top, 133,773 in all.
Utilization is 73.0% in a partition and 67.1% overall. Both placed DEFs pass the floorplan and scan
check: eight chains per level, each in one domain (partition: 398 on clk_core three times, 483 on
clk_half four times, 110 on clk_qtr; top: five of 493 on clk_core, 12 on clk_half, 330 on clk_qtr,
84 on clk_cfg), none ending on a synchronizer's first stage.

Failing paths
-------------

The top's worst paths run from the core reset synchronizer to the partitions' ``rst_core_n``:

.. code-block:: text

   -2.112  u_reset_control.u_core_sync.stage2$_DFF_PN0_/Q -> u_branch0/rst_core_n
   -2.085  u_reset_control.u_core_sync.stage2$_DFF_PN0_/Q -> u_branch1/rst_core_n
   -1.751  u_reset_control.u_core_sync.stage2$_DFF_PN0_/Q -> u_branch2/rst_core_n

``reset_control`` drives each partition's reset as ``core_last & core_synced_n`` behind the shift
mux, so the synchronizer's output reaches the partitions through gates and about 3 mm of repeated
wire, and the partition's own reset tree (4.0 ns of recovery at its pin, from the abstract) leaves
the top 3.5 ns. The pipeline register ``core_last`` already clears asynchronously from
``core_synced_n``, so the AND is not needed to assert the reset, and without it the path would
start at a register that can be placed beside the channel. The rest are combiner paths of under
0.13 ns into ``u_combiner_loops.u_divider``, which timing repair after the clock tree should close.

Not run: clock tree, routing, hold repair, sign-off.
