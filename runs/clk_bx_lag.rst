clk_bx insertion of release 2.2
===============================

In the test modes ``clk_scan`` reaches both clock pins of the partition, so
its few ``clk_bx`` registers clock well ahead of the ``clk_ro`` registers'
mean, against the 1.5 ns port skew limit. The clock tree stage delays the
``clk_bx`` root one buffer at a time until the lead is small enough. With
the lead held to 1.0 ns, release 2.2 took six buffers and its clock tree
check across both levels failed::

   FAIL clock tree clk_bx slow: insertion 2.734 ns (limit 2.7), skew 0.223 ns (limit 0.5), 212 registers

The latest ``clk_bx`` registers are the top's own (``u_command_decoder``),
because the top balances its ``clk_bx`` tree to the partition's ``clk_bx``
latency in its timing views. So each delay buffer in the partition moves
the top's registers too.

Choice of the lead
------------------

Let L be the lead of the ``clk_ro`` mean over the ``clk_bx`` registers at
the slow corner. Sign-off's test-mode port skew follows L (1.018 ns at
L = 1.029 ns for release 1.3, 0.868 ns at 0.884 ns for 2.2). The insertion
over both levels falls by as much as L grows: for 2.2 it was 3.618 ns less
L, so it needs L of at least 0.92 ns, and the port skew needs at most 1.5
ns. One buffer (``sg13g2_buf_4``) moves L by about 0.12 ns, and the stage's
estimate of L differed from sign-off's by 0.03 to 0.05 ns. A limit of
1.25 ns leaves L between about 1.13 and 1.30 ns at sign-off, about 0.2 ns
from both limits (``bx_lag`` in the partition settings).

Runs
----

Both partitions were laid out with ``bx_lag`` = 1.25 ns and the area
changes of ``partition_area.rst`` (commits 8394ff8 and d68f572), and both
tops were laid out again over them with the unchanged top flow::

   make eco3-top g140-eco3-top FLOW_THREADS=4

The clock tree check ran on sign-off's parasitics of all four levels, each
run into a folder of its own (``signoff run ... --only parasitics --out``),
with ``make check-clock-tree`` pointed at those folders.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 before
     - 1.3 after
     - 2.2 before
     - 2.2 after
   * - Delay buffers at the ``clk_bx`` root
     - 3
     - 2
     - 6
     - 2
   * - ``clk_bx`` registers / ``clk_ro`` mean, clock tree stage (ns)
     - 0.550 / 1.525
     - 0.526 / 1.678
     - 0.913 / 1.824
     - 0.422 / 1.592
   * - Port skew, sign-off (ns)
     - 1.018
     - 1.147
     - 0.868
     - 1.123
   * - ``clk_bx`` insertion over both levels, slow (ns)
     - 2.415
     - 2.122
     - 2.734
     - 2.130
   * - ``clk_bx`` skew over both levels, slow (ns)
     - not kept
     - 0.138
     - 0.223
     - 0.163

Against the old tops, the new partitions failed the check on skew (0.752 ns
for 2.2, 0.514 ns for 1.3), since those tops still held their registers at
the old latency. The top must be laid out again whenever the partition's
clock latencies move.

Unchecked
---------

The tops' own sign-off was not run. The 2.2 top's flow reports a setup
miss of 0.758 ns in shift on the derandomizer's read data, under the 7.0 ns
bound from its SRAM, which this work did not look into.
