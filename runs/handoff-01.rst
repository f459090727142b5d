The partition's fast setup in the hand-off read-back
====================================================

In release 1.0 and 1.1 the read-back of the handed-over views gave the partition's functional
setup at fast as +2.651 ns, where sign-off gave +2.661 ns, and every other slack agreed to 2 ps.
Both report the same path, from the input port ``conf_last_index[7]`` to
``u_conf_shadow.incoming[7]`` on ``clk_half``. We read both reports of release 1.1 (the clean
clone of cdf229f) and timed the path again from the hand-off views alone.

Cause
-----

The port's budget is 4.0 ns after the ``clk_core`` arrival at a reference register, and the two
runs take different registers:

.. code-block:: text

   sign-off, fast session      u_report_output.rpt_phase[24]$_DFF_PN0_/CLK   0.8274 ns
   hand-off SDC, both corners  u_farrow.window_q[2][4]$_DFF_PN0_/CLK         0.8369 ns at fast

Sign-off evaluates the constraints once for each corner, so each corner gets its own reference
(``u_farrow.tap[4].product_q[15]`` at slow). The hand-off constraints are one file for both
corners, written from a session with both parasitics loaded, and name the register nearest the
clock's mean arrival at both corners together. At fast that register's clock comes 9.5 ps later,
the budget's external delay starts 9.5 ps later, and the slack is that much smaller:

.. code-block:: text

   sign-off     input external delay 12.6399 ns   slack 2.6606 ns
   read-back    input external delay 12.6494 ns   slack 2.6511 ns

The slow corner's worst path does not start at a ``clk_core`` input, so its slack agrees. The
difference is the expected result of one reference pin for two corners: at fast it moves every
``clk_core`` budget of the partition by 9.5 ps, the inputs tighter and the outputs looser than
sign-off's. Nothing was changed. The integration notes now say so.

Not run
-------

No other reference was checked path by path; the read-back's ``references.txt`` lists every one.
