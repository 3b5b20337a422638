Grayling-EOC integration notes
==============================

Grayling-EOC is delivered to the chip as one hard block, ``eoc_top``, about
5960 x 1990 um, which holds four hardened ``eoc_partition`` instances and
ten 512 x 32 two-port SRAMs. It sits directly under the pixel matrix. These
notes give what the chip team needs to place it, feed it and time it. Port
functions, words, commands and registers are in "Grayling-EOC interface",
and the design itself in the plan.

Hand-off views
--------------

The Makefile builds every view from the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Contents
   * - GDS
     - ``eoc_top``
     - full layout with the partitions and SRAMs merged in
   * - LEF
     - ``eoc_top``, ``eoc_partition``
     - abstract with pins, supply pins and obstructions, including the
       monitor keep-out
   * - Liberty
     - ``eoc_top``
     - timing model at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -40 C)
   * - Verilog netlist
     - ``eoc_top``, ``eoc_partition``
     - the routed netlist, scan chains included
   * - SPEF
     - ``eoc_top``, ``eoc_partition``
     - extracted parasitics, with maximum RC for slow and minimum RC for
       fast
   * - SDC
     - ``eoc_top``, ``eoc_partition``
     - one file per mode: ``func``, ``shift``, ``capture``

The SRAMs' fast view in the PDK is characterized at -55 C and is used with
the standard cells' -40 C view at the fast corner.

Placement on the chip
---------------------

The block is placed with its north edge against the matrix. The four
partitions sit flush with that edge in column order, 1460 um wide at a
1500 um pitch, and the block's matrix ports lie on the partitions' own pins.
Double column d of partition P has its 51 pins (16 requests, 16
acknowledges, 19 bus bits) in the d-th sixteenth of the partition's north
edge, 91.25 um wide, west to east. The matrix's outputs for that double
column must come down over that group. The LEF gives the exact pin
positions, and ``pP_mx_clk`` and ``pP_mx_ts`` are on the same edge.

A keep-out of 894 x 795 um is centred on the south edge for the chip's
process and temperature monitor. The block places no cell, wire or strap
there on any layer. The rest of the block uses every layer up to
TopMetal2, so no chip wiring can cross it.

The south edge also carries the other pins. ``cmd`` lies west of the
keep-out, the link lanes and ``link_clk`` east of it, and the clock, reset
and test pins along the rest of the edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Use
   * - ``clk_bx``
     - 25 ns (40 MHz)
     - crossing clock, one cycle per crossing
   * - ``clk_ro``
     - 8.474 ns (118 MHz)
     - readout clock of the partitions and the frame builder
   * - ``clk_link``
     - 10 ns (100 MHz)
     - link clock
   * - ``clk_scan``
     - 50 ns (20 MHz)
     - test clock, used only while ``test_mode`` is high

Each clock comes from its own pad. The three functional clocks need no
phase or frequency relation to each other, and every path between them is
synchronized inside the block. Inside the block the insertion delay is at
most 5.1 ns for ``clk_ro`` and 2.7 ns for ``clk_bx`` and ``clk_link``. The
Liberty model carries these delays for the chip's own timing.

The SDC takes ``clk_link`` at a 50% duty cycle. ``link_clk`` is
``clk_link`` inverted, so its rising edge is the falling edge of
``clk_link``, and a duty-cycle error moves that edge within the eye one for
one. The chip should keep ``clk_link`` within 45% to 55%.

Resets
------

``rst_bx_n``, ``rst_ro_n`` and ``rst_link_n`` are active low and
asynchronous. The chip can assert each one at any time, and the block
synchronizes its release to the reset's own clock. Each reset must be held
low for at least 100 ns with all three functional clocks running, so that
the crossing structures are reset on both sides. The resets can be
released in any order, and each one alone has the outcome given in
"Grayling-EOC interface", section "Resets of one domain".

After power-up the chip asserts all three resets, releases them, and sends
only idle commands for at least 4 crossings after the last release.

Matrix timing
-------------

The matrix ports are timed against each partition's forwarded clock
``pP_mx_clk`` at its pin. The matrix must meet the figures below at the
block's pins, and wiring between the matrix and those pins counts against
the matrix.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Reference
     - Timing
   * - ``pP_mx_req``, ``pP_mx_bus``
     - in
     - rising edge of ``pP_mx_clk`` at its pin
     - change no earlier than 0.8 ns and settle no later than 4.2 ns
       after the edge
   * - ``pP_mx_ack``
     - out
     - rising edge of ``pP_mx_clk`` at its pin
     - change no earlier than the edge and valid at most 3.8 ns after
       it (zero hold at the matrix)
   * - ``pP_mx_ts``
     - out
     - ``clk_bx``
     - valid at most 10 ns after the edge

The block's timing assumes that the matrix drives each input like a
``sg13g2_buf_2`` and loads each output with 20 fF. ``pP_mx_ts`` and
``cmd`` are counted from the mean arrival of ``clk_bx`` at the block's own
registers, which the Liberty model includes. The handshake itself is in
"Grayling-EOC interface", section "Matrix handshake".

Command and link timing
-----------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Reference
     - Timing
   * - ``cmd[3:0]``
     - in
     - rising edge of ``clk_bx``
     - change no earlier than 2.0 ns and settle no later than 13.75 ns
       after the edge
   * - ``link_data``, ``link_check``, ``link_frame``
     - out
     - rising edge of ``link_clk`` at its pin
     - valid from 2.0 ns before to 1.0 ns after every edge

The link is single data rate at 100 MHz, and each lane carries a 20 fF
load in the block's timing. The window holds at the block's pins, so the
chip must route the 23 lanes and ``link_clk`` to their pads with matched
delay to keep it.

Power
-----

The supply enters at the south edge, west and east of the keep-out, and
these feed points are the only connection the chip makes to the block's
grid. The block's static IR drop budget is 3% per rail from the feed
points to any cell, split as 1.5% in the top's grid and 1.5% in each
partition's grid. The chip's own drop up to the feed points is outside that
budget and must be allowed for by the chip.

Test mode
---------

``test_mode`` high replaces the three functional clocks by ``clk_scan`` at
their roots and passes the three resets straight to the registers. The
clock muxes are glitch-free only while ``test_mode`` is static, so it is
changed only with the clocks stopped. In functional operation
``test_mode`` and ``scan_en`` are tied low.

In test, ``scan_en`` high shifts and low captures, with ``clk_scan`` at
50 ns. There are 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``.
Chains 0 to 15 run through the partitions (partition P has 4P to 4P + 3)
and chains 16 to 19 through the top. A partition chain holds about 1,100
flops in the estimate, so a load takes about 55 us. The final lengths come
with the netlist. The resets are held high while shifting, because in test
mode they reach the registers directly.

The SRAMs are not covered by scan, and their BIST ports are tied off
inside the block. They can only be tested functionally, through the hit
path.

Configuration after reset
-------------------------

The configuration registers come out of ``rst_ro_n`` with legal values, so
the block reads out and triggers without any write. Reset values and legal
ranges are in "Grayling-EOC interface", section "Configuration registers".
A write is a configuration packet on ``cmd[2:0]`` (13 crossings), while the
trigger bit on ``cmd[3]`` keeps working. Settings should be changed only
while no trigger is open. A write takes effect
within 8 ``clk_ro`` cycles, less than 3 crossings, so the chip waits 3
crossings after the last data symbol before it sends the next trigger that
should see the new value. The registers keep their values through
``rst_bx_n`` and ``rst_link_n``.

Status
------

The block is not yet signed off. The figures in these notes are the
specification's targets, not measurements. The table in the README lists
the targets against the measured figures.
