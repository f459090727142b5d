Outline from the first synthesis
================================

The first synthesis of the real partition RTL (``FARROW_TAPS`` = 8) gave 27,455 cells without
buffers and ties and 3,233 flip-flops, at about 12 um2 a cell rather than the 24 um2 of the plan.
On the planned 2.90 x 0.60 mm outline the placed partition reached only 57% local utilization.

.. code-block:: text

   Design area 990662 um^2 57% utilization.
   FAIL  partition utilization 57.4% within 60 to 80%

The placed standard cells take 460,500 um2 (scan flip-flops and placement repair included), and
with the SRAMs' 530,027 um2 a partition holds 990,500 um2. The top's own cells, placed, take about
410,000 um2. With the channels and the input column nearly empty, the 66% overall figure needs
the partitions at about 72% local and the strip at about 70%, so the outlines became:

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Set
   * - partition
     - 2900 x 600 um
     - 2900.16 x 472.50 um (125 rows)
   * - top strip
     - 240 um
     - 285.12 um
   * - core
     - 3160 x 2560 um
     - 3205.44 x 2056.32 um
   * - die
     - 3200 x 2600 um
     - 3245.76 x 2094.12 um

The die is now 1.55:1 rather than the 1.2:1 of the requirements. A squarer die at this cell area
needs taller partitions, and then the overall utilization falls to about 52% at 0.60 mm. This is
left open for a decision.

Unchecked: the figures hold at placement only; the clock trees and timing repair will add area.
