Hand-off views and the partition abstract
=========================================

``make handoff`` built the hand-off views of both levels from the routed
databases, into ``build/handoff``. The figures below are from the clean
checkout of release 1.0 (commit cf37de8, ``release.rst``)::

   make handoff
   make handoff-abstract

The manifest check passed on 30 files, the comparison below included::

   PASS hand-off manifest build/handoff/MANIFEST.tsv: 30 files

.. list-table::
   :header-rows: 1

   * - View
     - eoc_partition
     - eoc_top
   * - GDS
     - 45.0 MB
     - 82.6 MB, partitions and SRAMs merged in
   * - LEF abstract
     - 0.61 MB
     - 2.26 MB, south-edge supply pins, keep-out free of obstructions on
       every layer
   * - Liberty, slow / typ / fast
     - 3.2 MB each
     - 10.8 MB each
   * - Netlist, plain / with supply pins
     - 5.1 / 9.8 MB
     - 1.6 / 18.9 MB
   * - SPEF, slow / typ / fast
     - 57.2 MB each
     - 20.2 MB each
   * - SDC, func / shift / capture
     - 0.30 / 0.40 / 0.30 MB
     - 1.08 / 1.57 / 1.08 MB
   * - Hold-buffer report
     - 511 cells, 4,164 um2, 0.64%
     - 394 cells, 5,782 um2, 2.75%

Each Liberty model was written in a session with one corner loaded, from
the functional constraints without ``set_driving_cell``. Each SPEF is the
kit's nominal extraction with the technology LEF's cut resistance, and its
capacitance is scaled by 1.12 at slow and 0.88 at fast, as sign-off scales
it. The first extraction of the views kept the flow's wire values, whose via
resistance is a tenth of the kit's, and gave five times too little total
resistance. Against sign-off's own SPEF of the partition, the views' total
capacitance is 3.6% higher and the total resistance 0.4% lower, at slow and
at fast. Each SDC was timed again from the written file, and its endpoint
report matched that of the source constraints in every mode and at both
levels. The keep-out check and the manifest check were each seen to fail on
a bad input (``make handoff-bad``).

Partition abstract against flat timing
--------------------------------------

A chip team times the block with the partition's Liberty model in place of
its netlist. We timed the top that way (top netlist and SPEF, the four
partitions as boxes) and compared it with flat timing of both levels from
their netlists and sign-off's SPEF, in the same constraints. The figures of
the abstract are estimates.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, abstract
     - Setup, flat
     - Difference
     - Hold, abstract
     - Hold, flat
     - Difference
   * - func
     - slow
     - 1.182
     - 1.265
     - -0.083
     - 0.388
     - 0.330
     - +0.058
   * - func
     - fast
     - 1.976
     - 1.971
     - +0.005
     - 0.113
     - 0.124
     - -0.011
   * - shift
     - slow
     - 22.078
     - 22.032
     - +0.046
     - 0.389
     - 0.330
     - +0.059
   * - shift
     - fast
     - 23.018
     - 22.999
     - +0.019
     - 0.130
     - 0.119
     - +0.011
   * - capture
     - slow
     - 22.078
     - 22.032
     - +0.046
     - 0.388
     - 0.330
     - +0.058
   * - capture
     - fast
     - 23.018
     - 22.999
     - +0.019
     - 0.113
     - 0.124
     - -0.011

Worst slack in ns; the difference is abstract minus flat. The abstract
leaves out the paths inside the partitions, so at slow its hold is that of
the top's own paths (0.388 ns) while flat timing finds a partition path
at 0.330 ns. At fast the abstract reads hold 11 ps worse than flat timing in
func and capture, and setup in func at slow 83 ps worse: the model is
slightly pessimistic at the block's edge, which is the safe side. In shift
at fast it reads hold 11 ps better. The block's own hold margin in shift at
fast is 0.119 ns flat, so a chip team timing with the abstract keeps that
error inside the margin.
