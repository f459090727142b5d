Cell count and FARROW_TAPS
==========================

The Farrow's tap count is the block's size parameter. We counted cells without buffers and ties
at the first synthesis of the flow (flat netlists, ``make synth``, commit 46e962d) and set
``FARROW_TAPS`` = 8:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
   * - ``sync_branch`` (8 taps)
     - 27,341
     - 3,233
   * - ``anabatic_sync``, own cells
     - 24,658
     - 2,911
   * - whole block, 4 x partition + top
     - 134,022
     -

The target is about 134,000, so 8 taps is the nearest setting. One tap more or less moves the
block by about 2,800 cells (700 per partition), which the counts per unit below show.

Counts per unit
---------------

``make count-units`` synthesizes the partition at 7, 8 and 9 taps and the top with the partition
as a black box, keeping the hierarchy so that each unit can be counted (commit 2297508, with the
top's pipelined peak search and combiner). Kept hierarchy stops optimization across module
boundaries, so these totals are a little above the flat ones.

.. list-table::
   :header-rows: 1

   * - Unit
     - 7 taps
     - 8 taps
     - 9 taps
   * - input stage
     - 50
     - 50
     - 50
   * - Farrow
     - 10,513
     - 11,860
     - 12,526
   * - derotator
     - 5,059
     - 5,076
     - 5,126
   * - FFT output stage
     - 27
     - 27
     - 27
   * - CP correlator
     - 2,702
     - 2,716
     - 2,740
   * - pilot unit (with its CORDIC)
     - 7,525
     - 7,532
     - 7,505
   * - configuration shadow
     - 206
     - 207
     - 205
   * - report outputs
     - 149
     - 149
     - 149
   * - partition glue, clock gates and SRAM wrappers
     - 202
     - 214
     - 208
   * - ``sync_branch``
     - 26,433
     - 27,831
     - 28,536

.. list-table::
   :header-rows: 1

   * - Top unit
     - Cells
   * - combiner and loop filters (combiner 8,226, frequency loop 2,209, rate loop 3,994,
       divider 1,671)
     - 16,100
   * - peak search (with its CORDIC, 3,323)
     - 7,987
   * - register file and event counters
     - 823
   * - slot accumulators, window counter, broadcast, estimate output
     - 1,114
   * - register port, crossings, resets, divider, slot phase and glue
     - 548
   * - ``anabatic_sync``, own cells
     - 26,572

The partition's Farrow is 43% of its cells and the top's combiner and loops 61% of its own.
