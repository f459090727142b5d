The widest launch-capture spread at the top
===========================================

Since d73d7ee the crossing report's widest launch-capture spread is 0.451 ns, in the core to half
group at slow, against 0.196 ns in signoff-03 and the limit of 0.8 ns. We read it from the flat
timing of release 1.1 (the clean clone of cdf229f, sign-off's netlists and slow parasitics, no
derates):

.. code-block:: text

   u_register_file.pilot_register[25]/CLK     clk_core  4.572 ns   launch, in the top
   u_branch1/u_conf_shadow.incoming[11]/CLK   clk_half  4.121 ns   capture, in u_branch1

The launch is one of the top's latest ``clk_core`` registers and the capture one of the
partitions' earliest ``clk_half`` registers. The top's own ``clk_core`` tree ends later than it was
balanced: when the tree was built, the flow's estimate put its registers at 4.256 ns against the
partitions' 4.241 ns (``clk_half`` 4.122 against 4.167), while sign-off's extraction of the routed
top gives the top's ``clk_core`` registers a mean of 4.510 ns (the block's latest ``clk_core``
register is at 4.597 ns), and the partitions' ``clk_half`` registers means of 4.169 to 4.262 ns. The top's tree thus comes out
about 0.25 ns later once routed and extracted, and the register file, at the strip's north end,
is at its late end.

Why the figure grew from 0.196 ns with the column change was not found, since the build of
signoff-03 is no longer on this machine. Nothing was changed: the pair meets setup by 0.585 ns and
hold by 1.114 ns at slow, and the spread is within the limit.
