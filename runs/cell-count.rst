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

Derivative T4 at four taps
--------------------------

T4 is the same RTL with ``FARROW_TAPS`` = 4, and its top holds ECO 1's report registers as
ordinary RTL. Its first synthesis (``make t4-synth``, commit 27fa127) counts as follows, flat and
without buffers and ties:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
   * - ``sync_branch`` (4 taps)
     - 23,403
     - 2,989
   * - ``anabatic_sync``, own cells, with ECO 1's registers
     - 25,049
     - 3,423
   * - whole block, 4 x partition + top
     - 118,661
     -

The requirements estimate about 89,000 cells at four taps, about 17,750 a partition if the top
stays near 18,000. The measured block is 33% larger. Four taps remove 3,938 cells a partition
(984 a tap, all of it in the Farrow), and nothing else in the block depends on the tap count, so
the estimate's saving of about 45,000 cells cannot come from the Farrow alone. The top is
25,049 cells against the plan's 18,000, as it was at eight taps (24,658 before ECO 1). T4's
planned size is therefore 23,400 cells a partition and 118,700 for the block.

``make t4-count-units`` keeps the hierarchy, as above:

.. list-table::
   :header-rows: 1

   * - Unit
     - 4 taps
     - 8 taps
   * - input stage
     - 50
     - 50
   * - Farrow
     - 7,635
     - 11,860
   * - derotator
     - 5,042
     - 5,076
   * - FFT output stage
     - 27
     - 27
   * - CP correlator
     - 2,723
     - 2,716
   * - pilot unit (with its CORDIC)
     - 7,814
     - 7,532
   * - configuration shadow
     - 205
     - 207
   * - report outputs
     - 149
     - 149
   * - partition glue, clock gates and SRAM wrappers
     - 208
     - 214
   * - ``sync_branch``
     - 23,853
     - 27,831

The eight-tap column is the count above, from the older commit 2297508, so units that the tap
count does not reach (the pilot unit most) differ by up to a few hundred cells. The top with the
partition as a black box counts 25,356 cells kept whole, of which ECO 1's report registers and
read join are 230.
