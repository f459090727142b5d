Scan data ports in functional mode
==================================

After the first placement the top's worst functional paths, once the RTL's reset path had moved,
ran between the partitions' scan pins and the top's scan ports:

.. code-block:: text

   -1.964  u_branch2/scan_out[0] -> scan_out[16]
   -1.299  scan_in[24] -> u_branch3/scan_in[0]

A chain's last flip-flop lies wherever the stitch by location ends, up to 2.5 mm from the
partition's test pins at the north-east, and the top's scan ports are on the south edge. These
ports carry data only while the chains shift. The functional constraints now leave their setup
to the shift constraints (``set_false_path -setup`` from ``scan_in`` and to ``scan_out``, with the
reason above them), and keep their hold check. The top's shift constraints no longer bound
``clk_cfg`` against ``clk_core``, since the tester drives both from one test clock; before, the
tester's ``rst_n`` into the ``clk_cfg`` synchronizers missed that bound by 4.6 ns.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Before (WNS ns)
     - After (WNS ns)
   * - anabatic_sync
     - func
     - -1.964
     - -0.589
   * - anabatic_sync
     - shift
     - -4.564
     - 28.187
   * - sync_branch
     - func
     - 0.831
     - 0.739
   * - sync_branch
     - shift
     - not run
     - 25.265

The top's functional misses are now the reports of the north partition into the peak search and
the combiner's weighting, all under 0.6 ns before any timing repair:

.. code-block:: text

   -0.589  u_branch0/rpt_cp_valid -> u_peak_search.sample_i[3][9]$_DFFE_PP_/D
   -0.539  u_combiner_loops.g_capture[1].capture_power[19]$_DFF_P_/Q -> u_combiner_loops.weight_of[3][1]$_DFF_P_/D

The core reset to the partitions (``u_reset_control.u_core_sync.stage2`` through the AND with
``core_last`` to each ``rst_core_n``) passes in this run with 0.83 ns, against -2.1 ns in the first
one: its slack follows where placement puts the reset gates, so it stays a risk until the RTL
drives each partition's reset from a register.

The top's TopMetal2 straps were also moved to ten a band, one in the middle of each channel; the
59 warnings of vias that did not fit at the channel edges are gone.

Not run: clock tree, timing repair, routing.
