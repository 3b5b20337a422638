Partition grid: Metal5 straps over the rows
===========================================

The requirements put the partition's grid on Metal5 and TopMetal1, but the
partition had no Metal5 strap over its standard cells. Its core grid was the
Metal1 rails and the TopMetal1 straps (2.2 um every 75.6 um for each net),
and Metal5 carried supply only over the two SRAMs. The first grid had
horizontal Metal5 straps over the rows, which run parallel to the rails, and
the grid builder stopped with PDN-0179 (``partition_placement.rst``), so
they were dropped. The floorplan check did not notice, because its item
``settings:grid`` only looked for Metal5 in the settings' ``grid_layers``,
which no stage reads.

Check
-----

``settings:grid`` is replaced by ``grid:straps``, which reads the placed
database. On each grid layer of the target (Metal5 and TopMetal1 at the
partition, TopMetal2 at the top) every row outside the macros and placement
blockages must lie within 80 um of a ``VDD`` and a ``VSS`` strap. Rails, via
pads and the ends of the SRAM grids' straps do not count. On the partition
placed by the present flow (release 1.0's netlist) it fails::

   FAIL grid:straps: rows within 80.00 um of a strap: Metal5 VDD 0 straps 0.0%,
     Metal5 VSS 0 straps 0.0%, TopMetal1 VDD 19 straps 100.0%, TopMetal1 VSS 22
     straps 100.0%; rows out of reach: Metal5 VDD first at (700.32 9.45),
     Metal5 VSS first at (700.32 9.45)
   partition: 13 passed, 1 failed

With the new grid it passes::

   PASS grid:straps: rows within 80.00 um of a strap: Metal5 VDD 19 straps 100.0%,
     Metal5 VSS 21 straps 100.0%, TopMetal1 VDD 19 straps 100.0%, TopMetal1 VSS 22
     straps 100.0%; rows out of reach:
   partition: 14 passed, 0 failed

``make flow-check-bad`` now also removes the vertical Metal5 straps from the
placed DEF (``tests/cases/drop_metal5_straps.tcl``), and the check rejects
that case with the first message above. The top, placed over the new
partition, passes all 16 items, with TopMetal2 in reach of every row. The
grade's placed partition passes all 14.

Fix
---

The grid builder draws straps in the layer's preferred direction, which is
horizontal for Metal5. ``flow/partition/pdn.tcl`` sets Metal5 vertical while
the core's Metal5 straps are defined and horizontal again before the SRAM
grids, so the SRAMs keep their horizontal straps across their Metal4 bars.
Each Metal5 strap lies under a TopMetal1 strap of its net, at the same width,
pitch and offset. The rails join Metal5 at every crossing, and Metal5 joins
TopMetal1 along the whole pair.

The first build with this grid left the rows of the gap between the SRAMs
with a ``VDD`` strap alone. The grid builder repaired the channel with a
227 um ``VSS`` strap on Metal5 that reached TopMetal1 only through the rails
above the SRAMs, and sign-off's IR check found the cells in the gap far from
any feed::

   Net              : VSS
   Worstcase IR drop: 1.26e-02 V
   Percentage drop  : 1.05 %

The worst cell was at (753.36, 94.50) um, next to ``clkbuf_0_clk_ro``. A
``VSS`` pair on Metal5 and TopMetal1 now runs down the gap at x = 717.7 um,
halfway between the ``VSS`` strap at the gap's west edge and the ``VDD``
strap, placed by query from the SRAMs. No channel is left to repair, and
OpenROAD builds the same grid from the same script. The partition gets one
more ``VSS`` supply pin, so the top has a band strap and a feed pad more for
each partition (160 pads with 320 vias in the top's grid stage).

We also tried Metal5 under every other TopMetal1 pair at global route. It
kept more of Metal5 for signals (6.9% usage against 3.5%) but left the gap's
rows out of the check's reach of a ``VDD`` strap on Metal5 (99.3%), so we
kept a Metal5 strap under every TopMetal1 strap.

Figures
-------

Both layouts were built from release 1.0's netlist on four threads with
``make layout-partition``. The global route figures come from a global route
alone on each clock-tree database, with the route stage's layer adjustments.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Metal5 straps in the core outside the SRAMs
     - none
     - 40 (19 ``VDD``, 21 ``VSS``)
   * - Global route usage, Metal3 / Metal5
     - 34.97% / 10.78%
     - 50.35% / 3.50%
   * - Global route wire on Metal5
     - 292 mm (17%)
     - 76 mm (4%)
   * - Global route edges over the adjusted capacity
     - none
     - 55 on Metal3 (71 tracks), all with free tracks
   * - Detailed route violations, wire length
     - 0, 1,716,891 um
     - 0, 1,721,052 um
   * - Setup / hold after detailed route (flow's estimate, slow)
     - +1.655 / +0.096 ns
     - +1.680 / +0.095 ns
   * - Static IR drop, sign-off ``ir`` (VDD / VSS)
     - 0.10% / 0.10% (release 1.1)
     - 0.097% / 0.065% (1.16 / 0.78 mV)
   * - Utilization after finishing
     - not run
     - 51.94%

The congestion report at global route::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          110704         47033           42.49%             0 /  1 /  1
   Metal3          195356         98360           50.35%             3 /  0 / 70
   Metal4          270439         79764           29.49%             0 /  0 /  0
   Metal5          315054         11015            3.50%             0 /  0 /  0

Every vertical Metal5 strap cuts the horizontal Metal5 tracks where it
stands, so most horizontal wiring moves to Metal3. Detailed routing still
ended without violations, and setup slack did not change.

Not run
-------

The IR figure before the change is release 1.1's, since the present flow's
layout was not taken to sign-off. Only sign-off's ``ir`` check and its
power run were made on the new partition, not a whole sign-off. The top was
placed over the new partition and checked, not routed or signed off. The
releases built on release 1.0's routed databases (1.1 and 1.2) and the
grade's layouts keep their old grids until they are laid out again.
