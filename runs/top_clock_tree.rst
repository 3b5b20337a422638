Top clock tree and first top route
==================================

The first placed top was taken through the clock tree, route, ECO and
finish stages against the routed partition's views. The partitions are
sinks of the clk_ro and clk_bx trees with the clock latency that their
timing views give, so the tree builder balances the top's own registers
with the registers inside the partitions. This run decided how the stage
places the derandomizer's SRAM clocks and which nets repair may touch.

Commands
--------

The stage rules are in ``flow/backend.mk``, run on four threads::

   make layout-top

SRAM taps
---------

The first tap search looked only at the SRAM pin. It hung the write clock
of one SRAM on the clk_ro root net, 2.4 mm away, and the link clock on the
clk_link root::

    slow: clk_ro top registers 3.903 to 3.953 ns, mean 3.916 ns
    slow: clk_link top registers 3.234 to 3.247 ns, mean 3.234 ns

Both trees had become over 1 ns later (2.80 ns and 1.87 ns before). A tap
is now refused when the new wire delays the net's other loads by 0.05 ns or
more. The next run found taps that were early at the slow corner but late
at the fast one, because they were mostly wire::

    slow: u_derandomizer.g_memory[1].u_sram.u_macro/A_CLK 2.182 ns, clk_ro registers 2.844 ns
    fast: u_derandomizer.g_memory[1].u_sram.u_macro/A_CLK 1.511 ns, clk_ro registers 1.403 ns

A tap must now also keep the pin no later than the registers at the fast
corner. Where none does, the pin hangs on the nearest tree net like a
register and hold repair pads its inputs.

The clk_link trunk runs from the clock pins west of the monitor keep-out
to the east band, so no net near the SRAMs is early enough for the full
0.8 ns lead on the read clock. Delaying the whole clk_link tree behind its
mux did not help, because the best taps were still long wires. The stage
reports the lead that it reaches and goes on.

Nets through the partitions
---------------------------

Hold repair at the top put buffers on five nets that join a partition's
north pin straight to a matrix port (p0_mx_ack[41], p0_mx_ts[6] and
others). Their wires then had to leave the partition's footprint and come
back, and global routing stopped::

    [WARNING GRT-1285] 103 nets must cross the edge of the area from (1504.8, 993.6)
    to (3002.4, 1988.3) um, but at these settings the router counts 80 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

The 3,316 nets that run from a partition pin straight to a port are now
dont_touch from the clock tree stage on. Their timing is the partition's to
close against its own budgets.

Results
-------

Latencies are the midpoint of early and late arrival at the slow corner on
estimated wires; a partition's registers count as its pin's arrival plus
the latency in its slow view.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Limit
     - Reached
   * - clk_ro insertion, skew over both levels
     - 5.1 ns, 0.6 ns
     - 3.03 ns, 0.37 ns
   * - clk_bx insertion, skew
     - 2.7 ns, 0.5 ns
     - 1.67 ns, 0.13 ns
   * - clk_link insertion, skew
     - 2.7 ns, 0.5 ns
     - 2.16 ns, 0.08 ns
   * - SRAM write clocks ahead of clk_ro registers
     - about 0.8 ns
     - 0.95 ns, 0.83 ns
   * - SRAM read clocks ahead of clk_link registers
     - about 0.8 ns
     - 0.63 ns, 0.61 ns
   * - link_clk (inverted) against the lane registers
     - level
     - -0.10 ns
   * - Hold cells
     - under 8% of cell area
     - 106, 0.51%

The route put 440 diodes beside the partitions' pins and the gates they
drive, met no real overflow (58 gcell edges over the adjusted capacity, all
with free tracks) and routed clean in 9.3 s of detailed routing. On the
platform's extraction rules setup slack was 2.04 ns at the slow corner and
hold slack 0.097 ns at the fast one, each timed with one corner loaded.

Open
----

Sign-off was not run on the top. The top's rails and grid vias on the south
and east die edges stick out of the die by up to 0.63 um in the GDS, since
the core fills the die. The derandomizer's read clock lead stays under
0.8 ns.
