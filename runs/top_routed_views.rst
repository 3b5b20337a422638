Top on the routed partition, core margin and scan pins
======================================================

The top was floorplanned and placed against the abstract of the
partition's first placement and timed from the clock tree on against the
routed partition's views. It is now floorplanned, placed and timed against
the routed partition's views alone (``build/eoc_partition/views``), so the
partition is finished before the top starts. The placement-stage abstract
is gone. The partition's LEF from its routed database is 975.24 um tall,
where the placed abstract was 1,001.70 um.

Commands
--------

::

   rm -rf build/eoc_partition build/eoc_top
   make layout
   make build/eoc_top/stitch.odb
   make flow-check flow-pictures
   signoff run signoff/eoc_top.toml --only timing,layout,logic

Core margin
-----------

The top's core filled the die, so its Metal1 rails and the grid's via
stacks reached past the die's edges in the GDS. The core now keeps
4.80 um (10 sites) at the sides and 3.78 um (one row) at the top and
bottom, as in the partition. The partitions keep to the die's north edge,
and the outer two to its west and east edges, so they reach over the core's
margins. ``place_macro`` refuses that, so they are placed in the database
directly. The derandomizer's SRAMs now sit on the core's south edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Core
     - the die, 5,962.08 x 1,988.28 um
     - (4.80, 3.78) to (5,957.28, 1,984.50) um
   * - Bounding box of ``final.gds``
     - (-0.24, -0.63) to (5,962.32, 1,988.91) um
     - (0, 0) to (5,962.08, 1,988.28) um

``scripts/check_floorplan.tcl`` passed all 16 items on the top's
``place.def``, partitions flush with the north edge among them.

Scan pins and chains
--------------------

With the partitions' chains now stitched, each partition's ``scan_out``
carries a timing arc, and the functional budget of 3.0 ns on ``scan_out``
could not be met from the east partition to the west pin group, over 3 mm
away (ideal clocks at placement)::

   u_partition_3/scan_out[3] to scan_out[15]   -1.677 ns (VIOLATED)

Each partition's four chains now leave on the south edge straight below
that partition's own scan pins. The top's own chains 16 to 19 and the test
controls stay in the west group. Setup at placement, with ideal clocks,
was +0.552 ns in the final run, and +0.853 ns at sign-off.

The scan stitcher's walk behind a tied ``scan_out`` is now 64 levels deep,
and the top's stitching found its four free chains::

   scan chain 16: 518 flops, 2 lockup latches, clk_bx>clk_link>clk_ro
   scan chain 17: 518 flops, 0 lockup latches, clk_ro
   scan chain 18: 518 flops, 0 lockup latches, clk_ro
   scan chain 19: 517 flops, 1 lockup latches, clk_link>clk_ro
   scan chains: 4, 2071 flops, 38 synchronizer first stages kept off chain ends

SRAM clock taps
---------------

Sign-off's first top run could not read the SPEF: the nets made for the
derandomizer's SRAM clock taps took their names from the database's
instance names, escapes included (``u_derandomizer_g_memory\_0\__...``).
The escapes are now dropped from these names.

The next run failed equivalence with the synthesized netlist and the RTL::

   fail macros: 1 of 3176 macro inputs differ from the synthesised netlist:
   u_derandomizer.g_memory[0].u_sram.u_macro/B_CLK

The tap search had walked the clk_link tree from the port, and the tree
builder had put a buffer on the port's net ahead of the clock mux. The
read clock of SRAM 0 was hung there (``clknet_leaf_0_clk_link``), so it
no longer took ``clk_scan`` in test mode. Taps are now taken only from the
nets behind each clock mux, and both checks passed. The read clocks now
lead the clk_link registers by 0.53 and 0.44 ns at the slow corner, short
of the 0.8 ns aimed at, and hold repair pads their inputs.
