Congestion of the top's strip
=============================

At c042dd7 the top's global routing ended 476 tracks over the adjusted capacity on 454 gcell
edges, and the partition's 4. All edges still had free tracks, and detailed routing was clean, but
the strip of the routed top was full of wire. The map before (``runs/images/congestion-01_anabatic_sync_before.png``,
drawn by ``scripts/congestion_map.py`` from that build's route guides and the last congestion
report) puts nearly every overflowed edge in the west part of the strip, along the partitions'
east edges, and on the vertical layers.

Cause
-----

We read the congestion reports edge by edge. The overflowed edges stood in columns 50 um apart,
under the TopMetal1 straps, where a gcell offered 7 to 11 vertical tracks against 22 elsewhere.
The grid joined each Metal1 rail to its strap with a via stack as wide as the 4 um strap, ten
cuts across, whose pads on Metal2 to Metal5 took about nine Metal2 and nine Metal4 tracks under
every strap. That is a sixth of the strip's vertical tracks, in the strip that carries the
partitions' report and control nets north and south to the combiner and the register file. The
report pins of each partition sit on its east edge, 211 of them over 316 um, and their loads in
the strip lie on average 40 to 140 um above or below the pin, so these nets run along the edge
in Metal2 and Metal4.

Moving these pins would shorten those runs, but the pins serve four partitions from one
abstract, and the straps took more tracks than the pins' order costs. The clock trunks and the
broadcast nets use a few tracks each. The second cause was the repairs. After the first global
route, the repairs put 184 buffers and 586 hold buffers into the strip and resized cells there,
and their nets were routed incrementally, around the routes already in place. The overflow rose from 160 tracks after
the first route to 617 after the timing repair.

Fixes
-----

- Both levels' grids join the rails to the TopMetal1 straps through via stacks two cuts wide
  (``-max_columns 2`` in ``flow/*/pdn.tcl``). The top's Metal2 and Metal4 resources grow from
  375,059 to 427,496 tracks, the partition's from 196,896 to 227,516. Sign-off's ir and drc checks
  passed on the partition with this grid before the top was rebuilt on it.
- After the repairs, the top's global routing routes every net again
  (``flow/route/reroute.tcl``), so that the repairs' nets share the strip with the others. At the
  partition the incremental route ended better (2 tracks) than a full one (5), so the partition
  keeps it.

Two other ideas were run and left out. A placement density of 0.75 at the top, in place of 0.85,
spread the strip's cells but left the same few edges over (3 tracks), with the same tightest
area. A full reroute at the partition is above.

Results
-------

.. list-table::
   :header-rows: 1

   * - Global routing, tracks over the adjusted capacity
     - Before (c042dd7)
     - After (f7adf87 and 00b4808)
   * - top, first route
     - 160 on 150 edges
     - 4 on 4 edges
   * - top, after the repairs (incremental)
     - 476 on 454 edges
     - 68 on 67 edges
   * - top, final
     - 476 on 454 edges
     - 4 on 4 edges, 1 track each
   * - partition, first route / final
     - 6 / 4
     - 8 / 2
   * - router violations, partition / top
     - 0 / 0
     - 0 / 0

Sign-off's figures of the same layouts, from the clean-clone runs before (signoff-02, ba941e5) and
after (signoff-03, b137f1c), which also carries the routed repair's larger setup margin at the top
(0.8 ns, since the full reroute left the configuration registers' chains of small buffers along a
channel at +0.110 ns in sign-off's slow extraction, where the flow saw +0.51 ns):

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Before (signoff-02)
     - After (signoff-03)
   * - setup slack, partition / top
     - +0.783 / +0.236 ns
     - +0.803 / +0.298 ns
   * - hold slack, partition / top
     - +0.061 / +0.063 ns
     - +0.046 / +0.090 ns
   * - top's wire length
     - 3,054,610 um
     - 2,955,560 um
   * - static IR drop, partition / top
     - 0.029% / 0.075%
     - 0.093% / 0.168%

The top's timing is better on both counts. The partition's hold slack is 15 ps lower, on a scan
input's port budget at the fast corner, and the IR drop rose with the fewer vias, to a tenth of
its limits (1.5% and 1.0%).

The maps after are ``doc/images/anabatic_sync_congestion.png`` and
``doc/images/sync_branch_congestion.png`` (``make pictures``). Each gcell is coloured by the use
of its global routes against the capacity that the router was given, partitions and SRAMs in
grey, the edges of the last congestion report in white. The capacity in the map takes no account
of blockages, so the strip reads red where the router still had room.

What remains
------------

Global routing still ends with a few edges one track over, so the aim of none is not met. At the
top, two are the gcells at the north-east corners of two partitions, where a gcell half over the
partition offers 5 or 6 tracks to the nets that turn from a channel into the strip, and two lie
in the strip. At the partition, two edges sit under the south-west corner of the pilot SRAM,
where the report nets leave the logic for the east pins. Each has free tracks, and detailed
routing ends without a violation at both levels. The top also gets more hold buffers than before
(800 against 586), mostly on scan data inputs in the strip, which the hold margin of 0.1 ns asks for.
