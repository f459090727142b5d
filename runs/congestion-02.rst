Global routing residue at the partitions' edges
===============================================

After congestion-01 the top's global routing still ended 4 tracks over the adjusted capacity and
the partition's 2, one track on each edge, with detailed routing clean (release 1.0, 3e3dc82).
This round looked at each of those edges, tried one fix for each cause that we could name, and
judged every idea at global routing. Each run started from the build of b7d272c (the layout of
00b4808) with one change at a time, at eight threads.

The top's corner edges
----------------------

Two of the top's four edges had a capacity of 5 tracks, against 18 to 29 elsewhere in the strip.
Both lay in the gcell column from 2599.2 to 2606.4 um, at the north-east corners of ``u_branch1``
and ``u_branch2``. The global router's gcells are 7.2 um square from the die's origin
(``GCELLGRID`` in the DEF), and the partitions' east edges stood at 2603.52 um, 4.32 um inside
that column. The column thus kept 2.88 um of free width beside each partition, about five
vertical tracks, for the nets that turn from a channel into the strip.

The fix widens the input column from 20.16 to 23.04 um, so that the partitions' east edges fall
on the gcell grid at 2606.40 um. The strip loses the same 2.88 um, the die is unchanged.

The partition's edges
---------------------

The two edges lie in the gcell from 2138.4 to 2145.6 um under the west end of the pilot SRAM, in
its pin-side keep-out band. A picture of the routed partition zoomed there (not kept) shows
Metal3 and Metal5 full across the band: the write data of the pilot unit to the SRAM, and the nets to the 211 east pins, which the
pin placer packs at 0.84 um from 178 to 335 um, right up to the keep-out, all run east under the
SRAM, which blocks the top 195 um of the partition's east end.

Three ideas were run at the partition:

- East pins end two gcells (14.4 um) below the keep-out. One edge remains, at the same gcell.
- The same, with a 20 um pin-side keep-out for the pilot SRAM. One edge remains, one gcell lower.
- The same pins, with the pilot SRAM's west edge put on the gcell grid (2131.2 um). One edge
  remains, at the same gcell, so the SRAM's edge is not the cause.

The first, run through detailed routing with the top rebuilt on the new abstract, gave the
partition 1 edge but the top 2, and sign-off's partition setup slack fell from +0.803 to +0.716 ns
(``--only slack,electrical,routing,ir``). The sum over both levels stayed at three edges, so the
partition's pins were left as they are.

Two more ideas at the top
-------------------------

- Pins at least three tracks apart at the partition, to spread the east pins and with them the
  strip's demand beside each partition: the partition ended with 3 edges and the top with 2.
- A strip 14.4 um wider (die 2944.32 um, within the area goal): the top ended with 4 edges, and the
  tightest area read 117% as before. The placer packs the strip's cells to the same density
  whatever the strip's width, so more width does not lower the local demand.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run (global routing, final)
     - Top, edges over
     - Partition, edges over
   * - before (b7d272c)
     - 4 (capacities 5, 5, 18, 18)
     - 2 (18, 19)
   * - column 23.04 um
     - 1 (18)
     - 2, unchanged
   * - column and east pins 14.4 um lower
     - 2 (18, 18)
     - 1 (18)
   * - and pilot SRAM keep-out 20 um on its pin side
     -
     - 1 (19)
   * - and pilot SRAM west edge on the gcell grid
     -
     - 1 (18)
   * - column, pins lower and three tracks apart
     - 2
     - 3
   * - column and strip 14.4 um wider
     - 4
     -

The column alone was also run through detailed routing and sign-off's slack, electrical, routing
and ir checks, which passed:

.. list-table::
   :header-rows: 1

   * - Top, sign-off figure
     - Before (signoff-03)
     - Column 23.04 um
   * - setup slack
     - +0.298 ns
     - +0.449 ns
   * - hold slack
     - +0.090 ns
     - +0.114 ns
   * - static IR drop
     - 0.168%
     - 0.243%
   * - router violations
     - 0
     - 0

The drop rose at the clock root's delay cells by the east edge (2.91 mV against 2.02 mV), where
the TopMetal1 straps are where they were, and it stays a quarter of the top's 1.0% share. The
column is in the flow from d73d7ee on, and the clean-clone sign-off after it gives the final
figures.

What remains
------------

The aim of no overflow is still not met. The top keeps one edge one track over in the strip
beside a partition's north-east corner, and the partition two under the pilot SRAM. All have free
tracks and detailed routing is clean at both levels. The strip is full of vertical wire across
its whole height, so the last edge moves with each change rather than going away.
