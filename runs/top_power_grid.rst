Top power grid: feeding the partitions from the south edge
==========================================================

Sign-off's static IR drop at the top failed on both rails, with the supply
fed at the 20 points per rail on the TopMetal1 straps 20 um from the south
edge::

   fail drop/VDD: 5.1226 % (at most 1.5), 61.5 mV at u_partition_3 (5238.04, 1476.3)
   fail drop/VSS: 4.8898 % (at most 1.5), 58.7 mV at u_partition_3 (5237.68, 1457.28)

Cause
-----

The voltage file shows where the drop was taken. On VDD the cells of the
bands stayed above 1.188 V up to y = 800 um, the first cells in the
channels above the partitions' south edge were at 1.150 V, and the
partitions sat at 1.139 V. Almost all of the drop was at the entry into the
partitions.

The band straps (4 um every 62.52 um) ended under the partitions, and the
partitions' own supply pins are vertical TopMetal1 straps (2.2 um every
75.6 um) that begin 3.56 um inside their outline. Only the TopMetal2 straps
over the partitions reached those pins, and they took their current from
the single VDD and VSS pair in each of the three channels. All four
partitions (36 mW each) drew through three pairs of 4 um straps and the
TopVia2 arrays at their ends.

Fix
---

The band straps now run on the partitions' own supply lines. Under each
partition, every partition strap that runs the partition's full height is
continued down to the south edge by a 12 um band strap of its net, centred
on it (39 per partition, 20 VSS and 19 VDD). Over the keep-out these exist
only in the strip above it. Each channel pair is widened to 14 um with a
4 um gap and centred in its channel. TopMetal2 straps are 8 um wide at the
same 50.4 um pitch. The band straps are read from the partition's LEF by
query, so they follow the partition if its straps move.

The router takes a partition's outline as solid TopMetal1 (its abstract is
written with ``-bloat_occupied_layers``), so TopMetal1 cannot cross the
edge. Each band strap stops TopMetal1 spacing (1.64 um) short of the
outline, and a 12 um TopMetal2 pad joins it to the partition strap above,
overlapping each by 3.9 um (up to 12 TopVia2 cuts on the band strap, 2 on
the partition strap). A second pass of the grid builder on the existing wires
places those vias, and the stage fails unless all 156 pads have both. The
TopMetal2 straps are shifted so that the gap between two of them is centred
on the pads.

The rail vias under the wider band straps keep to ten cuts, as under a
4 um strap, so that the grid closes no more of Metal2 to Metal5 to signal
wires than before.

Commands
--------

::

   make layout-top
   make flow-check-top
   signoff run signoff/eoc_top.toml --only grid,power,ir
   signoff run signoff/eoc_top.toml --only routing,drc,lvs

The band straps moved, so the feed points in ``signoff/eoc_top.toml``
moved with them. There are still 20 per rail, 20 um from the south edge,
each on the band strap of its net nearest its old place, west and east of
the keep-out as before.

Attempts
--------

The first layout ran a piece of TopMetal1 from each band strap across the
partition's edge onto its strap. The route stage then ended with 312
shorts between these pieces and the partitions' obstructions, so that
layout was not signed off and the pads replaced the pieces.

With the pads, the route stage ended with no violations, but the finish
stage's check found one TopMetal2 spacing fault at the keep-out::

   violation type: Metal Spacing
       srcs: net:VDD obstruction:
       bbox = (3428.2000, 795.3150) - (3429.1600, 797.0600) on Layer TopMetal2

The shifted TopMetal2 straps put one of them 1.745 um above the keep-out,
where the grid builder does not cut it. While the grid is built, the
keep-out's obstructions on TopMetal1 and TopMetal2 are now widened by the
layer's spacing, and the strap is cut over the keep-out. The drop did not
change.

.. list-table::
   :header-rows: 1

   * - Layout
     - IR drop VDD
     - IR drop VSS
     - Router markers at finish
   * - Before (4 um band straps, channel feed only)
     - 5.12% (61.5 mV, u_partition_3)
     - 4.89% (58.7 mV, u_partition_3)
     - not rerun
   * - TopMetal1 across the partition edge
     - not run
     - not run
     - 314
   * - Band straps on the partition straps, pads
     - 0.98% (11.8 mV, u_partition_0)
     - 0.77% (9.3 mV, u_partition_1)
     - 1
   * - The same, keep-out margin
     - 0.98% (11.8 mV, u_partition_0)
     - 0.77% (9.3 mV, u_partition_1)
     - 0

Sign-off's power was 157.1 mW before and 157.5 mW after. The four
partitions now sit within 0.06 mV of each other on VDD. The bands lose
about 4 mV from the feed points to the partitions' edge, and the rest is
taken on the way up the partitions' own 2.2 um straps, which the top's
analysis counts as far as their middle, where it draws each partition's
current. Wider partition straps would be the next step if the margin is
needed.

Checks
------

On the final layout, ``make flow-check-top`` passed all 16 items, among
them the clear keep-out and the layers of the grid and the supply pins.
Sign-off's ``routing`` (0 router violations, 0 shorts, 0 opens), ``drc``
(590 rules, no marker) and ``lvs`` (0 faults at the partitions' edges)
passed::

   pass shorts 0 shorts
   pass deck ran 590 KLayout rules
   pass macro/eoc_partition 0 faults at the macro's edge

DRC ran with the partitions as black boxes, without the kit's extra rules,
and without density. Timing and the other groups were not rerun on this
layout.
