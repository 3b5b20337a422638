First placement of the top
==========================

This is the first run of the top's layout stages on its synthesized netlist
(7,743 cells with the four partitions as boxes), placing the partitions from
the abstract views of the partition's first placement (see
``runs/partition_placement.rst``). It ran at the slow corner with the
functional constraints.

Commands
--------

::

   make flow-top flow-check-top flow-pictures
   signoff run signoff/eoc_top.toml --early build/eoc_top/place.def

Outline
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Partition, from its LEF
     - 1,460.64 x 1,001.70 um
   * - Channel, 83 sites of 0.48 um
     - 39.84 um
   * - Die width, 4 x 1,460.64 + 3 x 39.84
     - 5,962.08 um
   * - Die height, 5,962.08 / 3 rounded up to 526 rows of 3.78 um
     - 1,988.28 um
   * - Keep-out, 15% x 40% of the die, centred on the south edge
     - 894.32 x 795.32 um, from x = 2,533.88 um
   * - Strip between the keep-out and the partitions
     - 191.27 um

The partitions sit flush with the north edge in column order, so the strip
under them is 191 um tall where the plan expected about 380 um from an 815 um
partition. Each matrix port is placed on the north edge over its partition's
pin on the same layer (3,300 ports). Commands, clocks, resets and test pins
sit on the south edge, ending 20 um west of the keep-out, and the link's 24
pins start 20 um east of it. The derandomizer's SRAMs sit side by side at the
east end of the south edge, mirrored so that their pins face north.

The keep-out is a placement blockage with a routing blockage on every routing
and cut layer, and the rows within 2.4 um of it are removed, so that no rail
reaches it. A first try, on a development netlist with the same ports before
synthesis landed, cut the rows exactly at the keep-out's top rounded to a
row: the rail above it was then trimmed at the blockage's edge, and the
placement stage stopped on five cut-off buffers::

   [WARNING PSM-0039] Unconnected instance rebuffer589/VDD at location (2777.740um, 798.071um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Power grid
----------

TopMetal2 straps (4 um every 50.4 um) cross the whole die and drop onto the
partitions' TopMetal1 supply pins. Vertical TopMetal1 straps (4 um, in VDD and
VSS pairs 8 um apart) repeat every 62.52 um, a 24th of the partition pitch,
so that a pair runs up the middle of each channel. Metal5 straps cross the
derandomizer SRAMs' Metal4 bars. The grid builder left 4 TopMetal1 to
TopMetal2 vias out where a TopMetal2 strap meets the end of a partition's
TopMetal1 pin (PDN-0110); with the previous partition height a strap
straddled the partitions' south edge and 76 were left out. ``check_power_grid`` found every shape of VDD and VSS connected, and the
floorplan check found no strap, cell or pin in the keep-out.

Bands
-----

The plan puts the clock, reset, command and crossing logic in the west band
and the frame builder, derandomizer and link in the east band. Regions for
the two groups of modules made timing-driven global placement stop with an
internal error (an index out of bounds), for both inclusive and suggested
regions.

Without timing-driven placement the regions placed, but setup fell to
-12.97 ns, so they were dropped. Without them, 1,621 cells landed in the strip
above the keep-out, among them the command decoder, the crossing counter and
the crossing FIFO. A placement blockage over the strip alone left the crossing
counter and FIFO east of the keep-out, so the strip's rows are now removed as
well as the keep-out's.

.. list-table::
   :header-rows: 1

   * - Cells
     - West of the keep-out
     - East of the keep-out
     - Over the keep-out's width
   * - Without a strip blockage
     - 494
     - 8,207
     - 1,621
   * - Blockage over the strip
     - 1,103
     - 9,210
     - 117
   * - Blockage and no rows in the strip
     - 1,695
     - 8,752
     - 66

The cells over the keep-out's width in the last two runs sit in the channel
between partitions 1 and 2, above the strip. The command decoder, the
crossing counter, the crossing FIFO and most of the configuration registers
now sit west, and the frame builder, derandomizer and link east. The figures
of the first two rows come from the netlist before the last synthesis.

Placement and timing
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Overflow at the end of global placement
     - 0.0993
   * - Buffers inserted by ``repair_design``
     - 191
   * - Placed standard cells
     - 10,513
   * - Cell area
     - 205,909 um2
   * - Largest legalization move
     - 437 um

Timing at the slow corner, with ideal clocks and the partitions' slow models:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack
     - Path
   * - Setup
     - +1.765 ns
     - ``u_derandomizer.write_ready`` to itself, on ``clk_ro``
   * - Setup, link
     - +2.30 ns
     - ``u_link_tx`` to ``link_check[2]`` against ``link_clk``
   * - Hold
     - -0.355 ns
     - into the derandomizer SRAM's ``B_ADDR[3]``

TNS is 0. The largest legalization moves (up to 437 um) are buffers that
timing repair inside global placement put into the keep-out and the strip,
which legalization then moved out. Eight ``hit_word`` pins of the partition's model have no timing arc,
since the partition ties them to constants, and the registers behind them at
the top are listed but not failed by the flow's constraint check.

Checks
------

``scripts/check_floorplan.tcl`` passed all 16 items on ``place.def``: outline
ratio 3.00, partitions flush and in order, widest channel 39.84 um, keep-out
clear and blocked on every layer, pins by side, SRAMs mirrored, 2,071 scan
flops with their enables on ``scan_en``, and every layer within its range.
The early sign-off run on ``place.def`` ended ``SIGNOFF PARTIAL`` with
``sdc``, ``constrained`` and ``exceptions`` passed in all three modes.

Not checked
-----------

The band logic is not fenced, so only the pins and the removed rows keep it
in its bands. The top's supply pins are the TopMetal2 straps' ends on the west
and east edges; the plan feeds the grid from the south edge, which sign-off
is to get as ``power.sources``. The partitions' views come from a placement
with ideal clocks.
