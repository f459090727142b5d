First clean-checkout CI run
===========================

The whole CI sequence (``make ci``) ran on a fresh clone at commit 9cbee75 with an empty home
folder, in 36 minutes: 23 steps passed and one failed. The failure was a pending row under which
nothing failed any more, since the bench's bit-exact models had raised the top's mutant score
over its bar; the row was removed in the next commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sync_branch``
     - ``anabatic_sync``
   * - placed setup slack, clk_core, slow
     - +0.777 ns
     - +0.427 ns
   * - routed setup slack, worst mode and corner
     - +0.657 ns
     - +0.281 ns
   * - routed hold slack, worst mode and corner
     - +0.065 ns
     - -0.084 ns (shift mode, cfg read data)
   * - router violations, unrouted nets
     - 0
     - 0
   * - antenna
     - clean
     - 9 nets at the partitions' ``scan_in`` pins
   * - mutants caught (all, of 30)
     - 23 (bar 26)
     - at least 26 (pass)
   * - bench runs, all together
     - 46 s
     - 48 s

Sign-off's layout checks (macros, grid, routing, antenna, constrained, exceptions, SDC, slack)
ran on the routed DEFs; the slack of the top is timed with the partition's Liberty views, not
flat. Overall utilization of the placed levels was 64.6% by the floorplan check, inside its
66 +- 2% band.

The step times: unit benches 4 minutes, bench and mutants 7 minutes a level, layout through
routing 5 minutes, layout sign-off checks 6 minutes, own checks 3 minutes.

Not run in CI: gate-level simulation, coverage, the power and IR checks, DRC and LVS.
