Outline of derivative T4
========================

T4 is release 1.2 at four Farrow taps. Its first synthesis gave 23,403 cells a partition without
buffers and ties, against 27,341 at eight taps (runs/cell-count.rst), and once placed, repaired and
routed a partition holds 446,175 um2 of standard cells beside its SRAMs' 530,027 um2, where release
1.2's holds 503,091 um2. The top's own cells come to 502,732 um2 routed. All figures on this page
are from the T4 flow at commit 27fa127 (``make t4-final-sync_branch t4-final-anabatic_sync``) and
its parent, read with the project's utilization and floorplan checks.

Choice of outline
-----------------

A partition cannot be narrower than its row of three delay-line SRAMs, which with the 10 um west
margin, the two 20 um channels and the 10 um keep-out ends at 2413.52 um. We kept release 1.2's
height of 143 rows (540.54 um), so the 19-row routing strip between that row and the pilot SRAM
stays as it is, and took the width down to 5085 sites (2440.80 um). That leaves a 27.28 um column
east of the row, and it puts the partitions' east edges at 2484.00 um in the top, on the global
router's 7.2 um gcell grid, as in release 1.2. The top keeps its 23.04 um input column, its
303.36 um strip, its four 56.70 um channels and its die margins.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - T4
   * - partition outline
     - 2563.20 x 540.54 um
     - 2440.80 x 540.54 um
   * - partition, cells and SRAMs routed, local utilization
     - 1,033,118 um2, 75.6%
     - 976,202 um2, 75.0%
   * - top core
     - 2889.60 x 2388.96 um
     - 2767.20 x 2388.96 um (6,610,730 um2)
   * - die
     - 2929.92 x 2426.76 um, 1.21:1
     - 2807.52 x 2426.76 um, 1.16:1 (6,813,227 um2)
   * - overall utilization, placed / routed
     - 64.6% / 67.3%
     - 64.3% / 66.7%

The routed levels hold 4,407,542 um2 of cells and SRAMs. At exactly 66% they would fill a core of
6,678,094 um2, which with the present 3.1% between core and die is a die of at most about
6,882,600 um2. Shrinking the height at the released width instead gives about 2.93 x 2.29 mm, which
is 1.28:1 and outside the floorplan check's 1.2:1 within 0.05, and it takes rows from the routing
strip that already carries the partition's last overflow, so it was not built.

Arrangements of the east end
----------------------------

At 2.44 mm the east column beside the SRAM row is too narrow for the FFT output stage, the pilot
inputs and the wires of 211 east pins (``fft_*``, ``pil_*``, ``rpt_*``). Each arrangement was
taken through the clock tree and global routing of the partition and judged there. Overflow is
what the global router left over the adjusted capacity; slack is the flow's worst setup slack at
global route, slow corner.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - East pins
     - Overflow
     - Setup slack
     - Map
   * - A: release 1.2's scripts on the new outline
     - east edge below the pilot SRAM's keep-out, Metal3; placed from 95 to 335 um
     - 4 tracks on 4 edges, at the west mouth of the strip under the pilot SRAM (1.99 mm, 0.21 mm)
     - +0.731 ns
     - runs/images/outline-t4_A.png
   * - B: A without the macro halos
     - as A
     - 25 tracks on 24 edges, in a column at the pilot SRAM's west keep-out (2.01 to 2.02 mm)
     - +0.460 ns
     - runs/images/outline-t4_B.png
   * - C: A with the east pins above the row, Metal3 and Metal5
     - 205.12 to 335.42 um, every second track of both layers; placed from 205 to 335 um, 119
       on Metal3 and 92 on Metal5
     - 4 tracks on 4 edges, one in the correlator's area and one at the top pin
     - +0.855 ns
     - runs/images/outline-t4_C.png

In A the macro placer turned the halos of the pilot SRAM and of delay-line SRAM 2 into soft
blockages over the whole 130 um strip between them, because the pilot SRAM now lies wholly above
the row (in release 1.2 it reached 150 um past the row's end). No cell went there, and the strip
served as a routing channel to the east pins. B took the halos away, since the macro script's
hard keep-outs already keep cells off the SRAMs. The placer then filled the strip under the pilot
SRAM with the pilot unit's sums and the report outputs, and the wires from the west crowded
through its west side. C keeps the empty strip of A as the channel and puts every east pin beside
it, so that no wire has to turn down the 27 um column to a pin beside the SRAM row. The 130 um
span holds 155 pins on Metal3 at every second track, too few for 211, so the pins take Metal5 as
well.

C was chosen. Its overflow equals A's and is half of release 1.2's partition at the same stage
(8 tracks on 8 edges, +0.686 ns, in the same flow), its setup slack is the best of the three, and the pin span and layers are stated in the partition's pin
script (``t4/flow/sync_branch/pins.tcl``). The FFT output stage and the pilot input registers are
placed by the placer between the derotator and the pilot unit: the 26 FFT output flip-flops at x
1.18 to 1.51 mm and the 45 pilot input flip-flops at x 1.55 to 1.70 mm, both above the row, 0.7 to
1.3 mm from their pins, which the 7.9 ns output and 8.8 ns input budgets of ``clk_half`` allow.

Results
-------

The full pass of both levels on outline C is recorded in runs/t4-01.rst. Its own utilization check
gives 66.7% routed (``make t4-check-utilization``), and its floorplan check passes on the placed
levels (``make t4-check-floorplan``, 64.3% placed, 1.16:1):

.. code-block:: text

   level            copies    cells_um2    srams_um2
   sync_branch           4       446175       530027
   anabatic_sync         1       502732            0
   core 6610730 um2, cells and SRAMs 4407542 um2
   pass  overall utilization 66.7%, at least 64% (target 66%)

Not tried: a pilot SRAM elsewhere than the north-east corner, and other partition heights.
