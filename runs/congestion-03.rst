Global routing residue: the straps, the corridor and the strip's first column
=============================================================================

After congestion-02 the global routes that detailed routing starts from still had one edge one
track over the adjusted capacity at the top and two at the partition, with detailed routing clean
at both levels (release 1.1, cdf229f). This round looked again at what sits at those edges and ran
seven ideas at global routing, each from the build of 05abd0b (the layout of release 1.1) with one
change, at eight threads. None removed the last edge at either level, and none was kept. The
figures below are the edges over capacity on the final global routes, after the repairs, which is
what runs.csv counts.

The partition's edge
--------------------

All of the partition's overflowed edges lie on horizontal edges in the corridor between the
delay-line SRAM row (keep-out top at 205 um) and the pilot SRAM's keep-out (343 um), at the pilot
SRAM's west end. Counted from the route guides of release 1.1, 367 nets cross x = 2145.6 um in
that corridor, in 19 gcell rows of 19 to 22 tracks each, and the count stays between 300 and 410
from x = 1900 to 2400 um. The corridor is therefore nearly full along its whole east half: the
pilot unit's write data to its SRAM, the correlator's reads, and the nets to the 211 east pins.
Over the pilot SRAM, where only Metal5 is free, 34 nets cross the same line.

Each overflowed edge in every run touched a gcell that holds a TopMetal1 strap. The rails reach
the straps through via stacks whose Metal3 and Metal5 pads take about three horizontal tracks of
such a gcell (19 against 22 beside it). With the straps 25 um apart, one always lies in the hot
part of the corridor, and the last edge follows it:

- Straps moved 10 um east (offset 30 um): the edge moved to the strap at 2155 um.
- Straps 57.6 um apart (28.8 um between supplies, every strap inside one gcell), in two
  placements, one leaving the gcells from 2138.4 to 2160.0 um free of straps: the edge
  moved to the nearest strap each time.
- Straps 72 um apart, leaving 28.8 um free round the SRAM's west end: the edge moved to the strap
  at 2161.6 um.
- Two rows taller (548.10 um, the die 30 um taller): the edge stayed at the SRAM's west end and
  rose with it, so the corridor's height is not what binds.
- Report pins moved to the east edge beside the pilot SRAM, so that their nets could cross the
  SRAM on Metal5: the pin placer packed them at the SRAM's south-east corner, in the 10 um beside
  it, and the partition ended 12 edges (30 tracks) over. The top then had 7.
- Global routing of the finished partition again with 150 rounds instead of 50: the same two
  edges.

The strap and height runs each ended with one edge at the partition, against two at release 1.1,
which is within what any change moves. The stricter straps cost grid and change the top's connections,
so they were left out.

The top's edge
--------------

The top's last edge lies in the strip's first gcell column, from 2606.4 to 2613.6 um, beside the
partitions' east edges, at the north-east corner of ``u_branch1``. The nets through it are the
repair buffers' pieces of the broadcast and configuration buses on their way from the strip's
middle to each channel. That column offered 18 vertical tracks along the whole height, against 22
in a free column, in every run here. It holds no strap after the top's straps were moved, and a
hard placement blockage over it (no cells at all) left it at 18 too, so neither the straps nor the
repair cells' pins take those four tracks. We did not find what does.

- Top straps 57.6 um apart, each inside one gcell and none in the first column: 1 edge, now in the
  strap's gcell at the corner of ``u_branch2``.
- The same with the first column blocked to placement: 1 edge, at a strap's gcell.
- The same straps with the strip 36 um wider (die 2965.92 um, 7,197,650 um2, within the outline
  goal): 2 edges, both in the first column.
- Wider strip, straps and blockage together: 8 edges.

The router's estimate of the strip's tightest area stayed at 116 to 118% of what detailed routing
can fill, with about 3% of the die above 100%, in every run, so the strip itself is full of
vertical wire whatever its width, as congestion-02 found.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run (global routing, final)
     - Partition, edges over
     - Top, edges over
   * - release 1.1 (05abd0b)
     - 2
     - 1 (column 2606.4 um, capacity 18)
   * - partition two rows taller
     - 1
     -
   * - partition straps 57.6 um apart, offset 16 um
     - 1
     -
   * - partition straps 50 um apart, offset 30 um
     - 1
     -
   * - partition straps 57.6 um apart, offset 3.6 um
     - 1
     -
   * - partition straps 72 um apart, offset 3.6 um
     - 1
     -
   * - report pins beside the pilot SRAM
     - 12
     - 7
   * - top straps 57.6 um apart, offset 19.44 um
     -
     - 1
   * - and the strip's first column blocked
     -
     - 1
   * - top straps and the strip 36 um wider
     -
     - 2
   * - top straps, wider strip and blockage
     -
     - 8

None of these runs went on to detailed routing or sign-off. The layout of release 1.1 stays as it
is, and the aim of no overflow at global routing stays unmet at both levels.
