First partition route
=====================

The first synthesized partition (32,082 cells) was routed after its clock
tree to judge congestion and the router's run time, on four threads. The
global route used the layer adjustments that keep Metal2 two thirds free
(0.65), Metal3 half free (0.5) and the layers above 0.15. It met no
overflow at all, and detailed routing took 3 s, so detailed routing does
not shape the schedule at this size.

Commands
--------

The stage rules are in ``flow/backend.mk``, run on four threads::

   make build/eoc_partition/route.odb

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Global route
     - no overflow, 0.5 s
   * - Antenna diodes on the global routes
     - 120
   * - Detailed route
     - 219, 3, 0 violations in its first three passes, 3.1 s
   * - Antenna cure in the detailed route
     - 107 jumpers on 106 nets, 2 diodes, none left
   * - Whole route stage
     - 14 s
   * - Wire, vias
     - 1,657 mm, 280,815
   * - check_drc and check_wiring on the filled database
     - 0 violations, 0 faults

Setup slack on the platform's extraction rules moved from 0.004 ns on the
global routes to -0.052 ns after detailed routing, and -0.043 ns after the
ECO stage. Both of these worst paths run from a scan lockup latch on clk_bx
into an SCD pin on clk_ro, which the functional constraints still time.
The worst functional path that is not a scan path, SRAM 1 read data into
its register, has 1.62 ns of setup slack at the slow corner with one corner
loaded.

Sign-off's routing and antenna checks passed on this layout, with no router
violation. The global route of an earlier trial netlist had shown 364 tracks
over the adjusted capacity above the gap between the SRAMs, all with free
tracks, where the partition's top-facing pins come in. This netlist showed
none there. The global route stops the stage if real overflow is left.
