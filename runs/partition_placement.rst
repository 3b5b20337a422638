First placement of the partition
================================

This is the first run of the partition's layout stages on the synthesized
netlist (32,175 cells, 5,795 flip-flops), from the floorplan through the power
grid, the scan flop swap and global placement, at the slow corner with the
functional constraints. It fixed the partition's outline, which the top's
floorplan takes over through the partition's abstract views.

Commands
--------

The stage rules are in ``flow/flow.mk``::

   make flow-partition flow-partition-views flow-check-partition flow-check-bad
   signoff run signoff/eoc_partition.toml --early build/eoc_partition/place.def

Outline
-------

The width follows from the two SRAMs (685.49 x 219.77 um) side by side with a
gap of about 80 um for the south pins, and the height from the netlist's cell
area at 52% utilization over the core less both SRAM footprints. The scan
flops are counted before they are swapped in, since every register becomes
one.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells of the netlist
     - 507,040 um2
   * - Scan growth, 5,795 x (63.50 - 48.99 um2)
     - 84,116 um2
   * - Cells at 52%: 591,156 / 0.52
     - 1,136,838 um2
   * - Two SRAM footprints
     - 301,300 um2
   * - Core width, 2 x 685.49 + 80 rounded up to 3,023 sites of 0.48 um
     - 1,451.04 um
   * - Core height, 1,438,139 / 1,451.04 rounded up to 263 rows of 3.78 um
     - 994.14 um
   * - Die, with 4.80 um margins at the sides and 3.78 um at top and bottom
     - 1,460.64 x 1,001.70 um
   * - Gap between the SRAMs
     - 79.63 um

The plan's outline assumed about 0.46 mm2 of cells and came to about 815 um.
The measured 0.59 mm2 with scan gives 1,002 um, 23% taller.

Power grid
----------

The first grid had horizontal Metal5 straps over the whole core, as the plan
draws it, and the grid builder stopped::

   [WARNING PDN-0178] Remaining channel (4.8000, 271.9400) - (1455.8400, 287.5000) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The Metal1 rails run parallel to horizontal Metal5 straps, and the builder
cannot join them. The grid now has the rails climbing straight to vertical
TopMetal1 straps (2.2 um every 75.6 um), which are the partition's supply
pins, and Metal5 straps (2.0 um every 20 um) only over the two SRAMs, where
they cross the SRAMs' Metal4 bars. ``check_power_grid`` then found every
shape of VDD and VSS connected. The horizontal direction is left to the top's
TopMetal2 straps.

Placement
---------

Timing-driven global placement ran with the scan flops in place. It took 3 s
on 8 threads, and two runs from the same netlist wrote identical DEF files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Overflow at the end of global placement
     - 0.0997
   * - Buffers inserted by ``repair_design``
     - 427
   * - Tie cells split by ``repair_design``
     - 512
   * - Largest legalization move
     - 13.3 um
   * - Placed cells
     - 35,138
   * - Cell area (cells without fill, decap and taps)
     - 606,810 um2
   * - Utilization over the core less the SRAMs
     - 53.2%

Timing at the slow corner, with ideal clocks, 5% OCV and 0.255 ns setup
uncertainty:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack
     - Path
   * - Setup
     - +0.781 ns
     - ``bx_now_q[1]`` to ``g_half[0].u_buffer.write_pointer_q[9]``
   * - Setup, SRAM read
     - +0.99 ns
     - SRAM ``B_CLK`` to ``g_half[1].u_buffer.read_word_q[0]`` (6.895 ns clock to ``B_DOUT``)
   * - Hold
     - -0.678 ns
     - into ``g_half[1].u_buffer.u_sram.u_macro/A_DIN[26]``, whose hold is up to 1.0 ns at this corner

TNS is 0. The hold misses are the SRAM inputs that the early SRAM clock of the
plan covers, and the clock tree stage must close them.

Checks
------

``scripts/check_floorplan.tcl`` passed all 14 items on ``place.def``. On a
copy of that DEF with the west SRAM turned by 90 degrees
(``tests/cases/turn_sram.tcl``, run by ``make flow-check-bad``) it failed and
exited 1::

   FAIL sram:orientation: 2 SRAMs, wrong: {g_half\[0\].u_buffer.u_sram.u_macro R90}
   FAIL sram:south: SRAMs on the core's south edge, gap 545.35 um
   partition: 12 passed, 2 failed

The floorplan stage stopped with exit 1 on copies of the SDC made by hand
outside the project: one without the ``mx_ack`` output delay (257
unconstrained endpoints) and one with a line on a port that does not exist
(``get_ports no_such_port matches nothing``). On the placed database, the
placement stage's own checks exited 1 when an SRAM was moved onto the other
(``check_placement``: overlap check failed) and when a cell's VDD pin was
disconnected (1 unconnected supply pin).

The early sign-off run on ``place.def`` ended ``SIGNOFF PARTIAL`` with
``sdc``, ``constrained`` and ``exceptions`` passed in all three modes. It
noted the scan flops' open ``SCD`` pins, which only an early run allows.

Not checked
-----------

The scan chains are not stitched, so ``SCD`` is open and ``scan_out`` is
still tied low. No clock tree, routing or extraction has been run, so the
slack above rests on placement estimates with ideal clocks. The abstract
views (``eoc_partition.lef`` and one Liberty model per corner) were written
from this placement and are to be written again from the routed partition.
