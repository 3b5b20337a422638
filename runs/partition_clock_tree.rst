Partition clock tree: early SRAM clocks and the matrix clock
===========================================================

The first synthesized partition (32,082 cells, 5,784 registers) was placed,
stitched and taken through the clock tree stage, then routed to the final
database. The tree builder alone balanced the SRAM clock pins with the
registers and left two problems that the Grayling-EOC plan rules out
(sections "SRAM clocks" and "Forwarded clocks"). This run decided how the
stage treats both.

Commands
--------

The stage rules are in ``flow/backend.mk``, run on four threads::

   make layout-partition
   signoff run signoff/eoc_partition.toml --only timing,routing,antenna
   signoff run signoff/eoc_partition.toml --only clocks

SRAM clocks
-----------

With the SRAMs balanced, hold into their inputs failed by 0.29 ns at the
fast corner on the data pins, and the read path had no time to spare. We
now take the four SRAM clock pins off the tree before it is built and hang
each SRAM's pair on a buffer of its own, fed from the tree net that puts it
0.8 ns ahead of the registers' mean at the slow corner. Each candidate tap
is timed in place, with the buffer at the pins and at the tap. A tap that
moves its other loads by 0.05 ns or more is refused, and so is one that
makes the pins later than the registers at the fast corner, because a long
wire hardly speeds up there while the tree's cells take half the time.

An early trial netlist had a tree of only 1.0 ns, too short for the lead,
so the stage also puts a buffer at the clk_ro pin (which drives the long
wires to both SRAMs) and delays the register tree at its root by one buffer
at a time until the lead is reached. On the real netlist no delay was
needed.

Matrix clock
------------

The placer left the always-enabled gate u_mx_clk_gate beside the south
pins, 775 um from the mx_clk pin on the north edge::

    mx_clk at 2.636 ns, matrix registers at 1.712 ns

The gate is now moved next to the mx_clk pin before the tree is built, and
its clock pin is then hung on the tap that brings the gate's output level
with the matrix port registers. It is timed at the gate's output on clk_ro,
not at the port, because the generated clock there mixes the corners of a
two-corner session.

Results
-------

Latencies are the midpoint of early and late arrival, on estimated wires
after the tree and timing repair.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Tree builder alone
     - Stage as written
   * - clk_ro registers, slow
     - 1.64 to 1.77 ns
     - 1.73 to 1.88 ns, mean 1.80 ns
   * - SRAM clock pins ahead of the mean, slow / fast
     - none
     - 0.82 ns / 0.36 ns
   * - mx_clk against the matrix registers, slow / fast
     - +0.92 ns / not measured
     - -0.002 ns / +0.015 ns
   * - Clock buffers, levels
     - 954, 9
     - 954, 9, plus 4 tap and root buffers
   * - clk_bx (11 registers)
     - no tree, fanout 11 on the port
     - two leaf buffers

The tree builder left clk_bx without a tree, so its 11 registers hung on
the port, over the fanout limit of 8. The stage splits such registers by
place into groups of at most 8, each behind a buffer.

A buffer distance of 200 um on the tree made it 1,095 buffers and 13 levels
deep and 0.3 ns later, with the same 0.15 ns spread of the registers after
repair, so no distance is given. The non-default rule on the upper levels
routed clean and is kept.

Sign-off on the routed partition (timing, clocks, routing and antenna
groups only) passed the clocks check with a latency of 1.68 ns and a
clock-pin slew of 129 ps at the typical corner. Its first run failed the
parasitics check on the three nets made by hand for the taps::

    fail slow_1p08V_125C: 3 of 37256 loaded nets have no or partial parasitics
    (unrouted or open?): g_half_0__u_buffer_u_sram_u_macro_clock, ...

Each of these nets had the name of its buffer. They now take a name of
their own, and the check passes.

Open
----

Slack still fails on two kinds of path that the stage cannot mend. In
functional mode the two scan lockup latches on clk_bx are timed into the
SCD pins of clk_ro flops (hold -1.03 ns at slow), which no crossing
constraint covers yet. In shift and capture the mx_ts outputs miss hold by
up to 0.70 ns, because their budget counts from the mean of all clk_scan
registers, 1.5 ns after the clk_bx tree. Electrical failed on 747 ports
without a buffer. The full sign-off was not run.

Hold cells came to 365 (3,453 um2, 0.56% of the standard cells) after the
ECO stage, which added 146 of them to bring endpoints up to the 0.1 ns
margin on extracted wires.
