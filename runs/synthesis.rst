First synthesis
===============

This is the first synthesis of the complete RTL at both levels, at the slow
corner (1.08 V, 125 C) with the functional constraints. The partition was
synthesized alone. The top was synthesized with the four partitions as black
boxes, so its figures hold only the top's own logic and its two SRAMs. The
partition was also built at a staging depth of 3, from a copy of the package
with ``STAGING_DEPTH`` changed, to see how far the depth moves its size.

Commands
--------

The rules are in ``tools/tools.mk``::

   make build/synth/eoc_partition/synth.v build/synth/eoc_top/synth.v
   make equiv-partition equiv-top

The depth-3 build ran the same synthesis script on
``build/synth/depth3/eoc_pkg.sv``, a copy of ``rtl/eoc_pkg.sv`` with
``STAGING_DEPTH = 3``, and wrote to ``build/synth/depth3/eoc_partition/``.

Results
-------

Cell counts are from each run's ``cells.txt``. "Logic cells" is the figure
that the sign-off size check holds to 1.5 times the specification's
``cells`` (buffers and tie cells aside). Slack is the synthesis tool's own
estimate of the layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells
     - Flip-flops
     - Buffers
     - Cell area (um2)
     - SRAM area (um2)
     - Slack (ns)
   * - Partition, depth 2
     - 31,876
     - 29,617
     - 5,529
     - 2,257
     - 492,164
     - 301,300
     - +0.09
   * - Partition, depth 3
     - 33,598
     - 31,137
     - 5,897
     - 2,459
     - 521,996
     - 301,300
     - +0.07
   * - Top (partitions as boxes)
     - 7,746
     - 7,178
     - 2,071
     - 566
     - 151,499
     - 301,300
     - +0.49

Against the plan's estimates, the partition is twice its 16,000 cells at
either depth, and the top is 70% of its 11,000. Both levels pass the size
check (29,617 of 48,000 at the partition, 7,178 of 33,000 at the top), and
the partition stays under the 32,000 cells that its limits call a ceiling.
Depth 2 is the nearer to the estimate, and depth 3 adds 1,722 cells and 6%
of cell area, so ``STAGING_DEPTH`` stays at 2. The cell area, 0.49 mm2
before scan, is close to the plan's 0.46 mm2 of routed cells: the count is
high because most cells are small, not because the logic is larger than
planned.

The figures in the table are from the RTL as committed with the widened
age-limit budget; an earlier run of the RTL before the last partition
changes gave 32,175 cells and 5,795 flip-flops.

The partition has 5,529 flip-flops where the floorplan assumed about 4,400.
Each double column holds 248 of them: 194 in the arbiter (its age matrix
alone 120) and 54 in the packer (its two staging entries 44). That gives
3,968 for 16 columns. The two latency buffers and merges hold 524, the
trigger matcher 412, and the matrix port registers 816. The kit has no
flip-flop with an enable, so every register that holds its value takes a
multiplexer of gates, and inverters (4,848) are the largest group of logic
cells. The partition's area outside its SRAMs therefore grows beyond the
floorplan's estimate, before scan and repair are added.

The closest path at the partition runs from one packer's staging flags,
through the merge's round-robin choice, into another column's staging
entry. At the top it runs from a frame builder FIFO count to its output
word.

Checks
------

The equivalence check proved both netlists equal to their RTL, with the
two SRAMs compared at their pins (the tool's verdict is kept with the tool
log excerpts in ``tools/logs/``).

At the top the six boxes (four partitions and two SRAMs) were compared at
their pins. The early sign-off run (``signoff run --early``) on each
synthesized netlist passed ``sdc``, ``constrained`` and ``exceptions`` in all
three modes. The top's run timed the paths into and out of the partitions by
the partition views of a first placement.

Not checked
-----------

Hold is not timed in synthesis. Scan chains are not stitched yet, so the
early runs did not judge the scan outputs. The crossings check needs a final
netlist and has not run on the layouts. On a flat netlist of the top, linked
from both synthesized netlists with the partitions in place, it passed all
12 items with the top's crossing entries.
