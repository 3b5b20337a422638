Port buffers and the matrix band
================================

Sign-off's electrical check on the first routed partition failed on its
ports::

   fail port_buffers: 747 ports meet logic with no buffer or pad between:
   bx_clear, bx_gray[0], bx_gray[1], bx_gray[2], bx_gray[3] and 742 more

The placement stage of both levels now gives every port that switches a
buffer (sg13g2_buf_2) at its pin. ``buffer_ports`` places most of them.
It leaves out inputs under case analysis in the functional constraints
(``test_mode``, ``scan_en`` and the scan inputs), and these get theirs by
``insert_buffer``. The scan chains' own ports get theirs when the chains
are stitched, because their nets are empty or tied until then. Clock inputs
are left to the clock tree. At the top, ``clk_scan`` is left out as well,
and so are the 3,300 matrix nets that join a port straight to a partition's
pin, whose buffer stands inside the partition.

Commands
--------

::

   rm -rf build/eoc_partition build/eoc_top
   make layout
   signoff run signoff/eoc_partition.toml --only timing,layout,logic

Buffers that timing repair did not place itself are not safe from it. The
first run lost the four scan input buffers in the clock tree stage's setup
repair, and at the top the route stage remapped ``cmd[0]`` and ``cmd[1]``
onto the logic behind their buffers::

   fail port_buffers: 4 ports meet logic with no buffer or pad between:
   scan_in[0], scan_in[1], scan_in[2], scan_in[3]

Every port buffer is now dont_touch once it stands.

Matrix band
-----------

The placer had put the matrix port registers far from their pins, so the
0.8 ns and 4.2 ns budgets at the pins included up to half a millimetre of
wire. Each matrix port's buffer, its register and the load-enable gates
between them on the bus bits (an a22oi and an inverter) are now placed
before global placement. They fill the rows under their double column's
sixteenth of the north edge in pin order, at 70% of the row length, and
are held fixed while the placer places the rest around them. The band takes
2,240 cells in the top 20 rows.

.. list-table::
   :header-rows: 1

   * - Figure (final partition)
     - Port buffers, no band
     - With the band
   * - Request pin to its register, mean / largest
     - 241.7 / 510.4 um
     - 37.5 / 64.1 um
   * - Port buffer to the next cell, requests / bus bits, mean
     - not measured
     - 9.9 / 3.9 um
   * - Setup worst slack at the slow corner, flow's extraction
     - +1.695 ns
     - +1.575 ns

``buffer_ports`` placed 925 buffers (630 inputs, 295 outputs),
``insert_buffer`` two more (``scan_en``, ``test_mode``) and stitching eight.
Sign-off's ``electrical`` check then passed all 28 items at the partition.

The acknowledges' registers sit beside their buffers as placed, with a
hold buffer between them on 233 of 256, put in by the ECO stage's shift
hold repair. The clock tree stage balanced ``mx_clk`` with the matrix
registers as before. The port buffer on ``mx_clk`` now stands between the
always-enabled gate and the pin, and both are moved next to the pin.

Top
---

At the top ``buffer_ports`` placed 40 output buffers. The command and
reset inputs already had a single buffer from the placer's repair, which
is kept as their port buffer. ``insert_buffer`` took ``scan_en``,
``test_mode``, ``scan_in[15:0]`` and ``clk_scan``, and stitching the top's
four chains eight more. ``clk_scan`` runs to all three clock muxes: a
sg13g2_buf_2 there gave a slew of 0.91 ns at the slow corner, so it takes a
sg13g2_buf_8.

Not checked
-----------

At the top, sign-off still counts the 3,300 matrix ports as ports without a
buffer, since a partition's pin is logic to it::

   fail port_buffers: 3300 ports meet logic with no buffer or pad between:
   p0_mx_ack[0], p0_mx_ack[100], p0_mx_ack[101], p0_mx_ack[102], p0_mx_ack[103] and 3295 more

Their buffers are inside the partitions, and the top has no room at those
pins.
