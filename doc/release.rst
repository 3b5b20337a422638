Grayling-EOC release 1.0
========================

Release 1.0 is commit cf37de8. It holds the RTL frozen at 7b657e4, the
testbench, the constraints of every mode, the layout flow of both levels
and the hand-off build. Every result below was made from that commit on
clean checkouts (``runs/release.rst``).

The block is not signed off. The partition passes the sign-off command's
release bars, and the top fails them on two items that the command cannot
judge for ports joined by abutment.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run --release``
     - Whole sign-off (``make signoff``)
   * - ``eoc_partition``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS
   * - ``eoc_top``
     - SIGNOFF FAIL, 28 checks passed, failed ``parasitics`` and
       ``electrical``
     - SIGNOFF OPEN on the same two items, listed in ``signoff/pending``

The project's own checks pass at both levels: flat timing across both
levels in every mode at slow and fast (worst setup +1.265 ns, worst hold
+0.119 ns), clock insertion and skew, hold-buffer area, channels,
utilization (52.00%), scan shift through all 20 chains, the four-state
reset check, and the floorplan and scan targets.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure
     - Reason
   * - ``eoc_top`` ``parasitics``
     - 3,300 of 14,427 loaded nets have no parasitics, at each corner
     - The matrix ports meet the partitions' pins by abutment, as the
       requirements place the partitions against the north edge, so there
       is no top-level wire to extract. The command skips such nets only at
       pads. The floorplan check holds each port exactly on its
       partition's pin, and the partition's own ``parasitics`` check
       passes.
   * - ``eoc_top`` ``electrical:port_buffers``
     - 3,300 ports meet logic with no buffer at the top
     - Each port is buffered at its pin inside the partition, which the
       partition's own ``port_buffers`` item passes. The top cannot see
       inside a hardened block.
   * - Age limit at full rate
     - a saturated partition sends 46 or 47 of 48 in-window hits before
       its trigger is truncated at 80 crossings
     - "Grayling-EOC interface" says that the reset values cover a scan at
       the full write rate. The RTL needs about 78 crossings for one buffer
       alone and more when both share the output. The RTL's reset value or
       the specification must change (``runs/mutants.rst``).
   * - Masked column wording
     - requests that reach a masked column before its clock stops are
       recorded in arrival order
     - The specification says that requests to a masked column are
       ignored. It must say which behaviour is meant.

Not run: density checks at either level, and the kit's extra DRC rules at
the top.

Hand-off
--------

``make handoff`` builds the views into ``build/handoff`` and lists them in
``MANIFEST.tsv`` with their sizes, SHA-256 sums, stages and commit. "Grayling-EOC
integration notes" say which view to use at which corner.

.. list-table::
   :header-rows: 1

   * - View
     - ``eoc_partition``
     - ``eoc_top``
   * - GDS
     - alone
     - merged with its partitions and SRAMs
   * - LEF abstract
     - pins, supply pins, obstructions
     - pins, supply pins at the south edge and on TopMetal2, obstructions,
       the monitor keep-out open
   * - Liberty
     - slow, typ, fast
     - slow, typ, fast
   * - Verilog netlist
     - with and without supply pins
     - with and without supply pins
   * - SPEF
     - slow, typ, fast
     - slow, typ, fast
   * - SDC
     - func, shift, capture
     - func, shift, capture
   * - Reports
     - hold buffers, 0.64% of cell area
     - hold buffers, 2.75% of cell area; keep-out check; the top timed
       over the partition's Liberty against flat timing
