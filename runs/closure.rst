Closure at 52% utilization
==========================

The first whole sign-off left the partition at 55.01% utilization outside
its SRAMs, against the plan's 52%. The outline had been sized from the
synthesized cell area plus the scan flops' growth, and routing added 6.3% on
top of that. This run resized the partition from that measured growth,
rebuilt both levels on the frozen RTL and ran the whole sign-off of each.

Commands
--------

::

   make layout
   signoff run signoff/eoc_partition.toml --record
   signoff run signoff/eoc_top.toml --record
   make -k checks

Outline
-------

The floorplan now multiplies the netlist's area with scan flops by a layout
growth of 1.063, measured on the first routed partition (645,881 um2 routed
against 607,862 um2 synthesized with scan). The partition grew by 13 rows::

   cells 522353 um2, 5891 flops add 85509 um2 as scan flops, 646157 um2 expected after routing
   core 1451.04 x 1065.96 um (282 rows), die 1460.64 x 1073.52 um

   utilization eoc_partition: 52.00% (39145 cells, 647601 um2 over 1245450 um2: core 1546751 less 2 macros 301300 and blockages 0)
   PASS utilization: within 51% to 53%

The routed growth of this run is 647,601 / 607,862 = 1.065, within 0.2% of
the figure that sized it. The window of the utilization check is now 51% to
53%.

The picture of the routed partition (``doc/images/eoc_partition.png``,
cells only, fill hidden) shows the matrix band under the north edge as the
densest area: the port registers and port buffers of the 816 matrix pins
form an unbroken row about 25 um deep. Below it, each double column's
arbiter and packer is a cluster at about the placer's target density of
62%, with gaps between the clusters. The logic at the SRAMs' pin edges
gathers over the inner halves of the two SRAMs and in the 80 um gap between
them, where the read logic, the south pins and their buffers meet. The
outer halves of the SRAM pin edges, about 300 x 120 um at each side, hold
almost no cells, because the SRAMs' data and address pins lie toward the
gap.

Partition
---------

::

   PASS  slack        63 of 63 items passed, 110 s
   PASS  ir           2 of 2 items passed, 470 s
   PASS  lvs          10 of 10 items passed, 583 s
   PASS  drc          3 of 3 items passed, 2041 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS eoc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goal on die area reads ``1.568e+06 (at most 1.58e+06)``.

Timing models
-------------

The partition's Liberty models were extracted with the flow's wire values,
whose via resistance is a tenth of the kit's, and without the corner spread
of capacitance that sign-off applies. The views now put the technology
LEF's cut resistance back and scale the nominal extraction by 1.12 at slow
and 0.88 at fast, as sign-off does. The top was rebuilt on the new models.
The partition's own layout did not change: its rebuilt DEF and netlist were
byte for byte those that the partition's sign-off had judged.

Top
---

The top keeps its die of 5962.08 x 1988.28 um and its 39.84 um channels, so
the strip between the monitor keep-out and the partitions shrank from 168.58 um
to 119.44 um. Its placement holds no cell above the keep-out: the west
logic ends at the keep-out's west edge and the east logic starts at its east
edge, and the strip carries only the east-west wiring on Metal3 and Metal5
(the routed picture in the README shows it as one band). Global routing
found 55 gcell edges over the adjusted capacity, all with free tracks, and
all at the mouth of the middle channel (x 2966 to 3002 um, y 907 to
921 um), where the configuration and crossing nets of the west logic turn
up toward partitions 1 and 2 beside the ``clk_ro`` trunk. Detailed routing
ended with no violation, so the strip and the channels needed no change.

The first whole sign-off of the rebuilt top failed one check::

   FAIL  clocks       18 of 21 items passed, 552 s
         fail slew/func/typ_1p20V_25C: 183.55 ps (at most 150), scan_lockup_19_0/GATE_N; 1 of 2074 pins over

The lockup latch sat on a leaf of the ``clk_link`` tree driven by an
``sg13g2_inv_1``, and the clock stage had hung the read clock buffer of
derandomizer SRAM 1 on the same leaf, 242 um away. The leaf's driver reached
the buffer in time but could not drive the wire. The stage now checks the
slew at every load of a chosen tap at the slow corner and swaps the leaf's
driver for a stronger one of the same kind until it is within 0.25 ns
(``clknet_leaf_16__00275_: clkbuf_leaf_16__00275_ now sg13g2_inv_2, slew
0.190 ns``). It also refuses a place for the SRAM clock buffer where the
buffer's own wire would slow the SRAM's clock edge beyond that.

The same crossing had been the top's worst setup path at sign-off in the
failed run (+0.182 ns). After the clock fix, the rebuilt top missed it in the
flow's final report::

   Startpoint: u_command_decoder.config_address[3]$_DFFE_PN0P_ (clk_bx)
   Endpoint: u_config.age_limit[0]$_DFFE_PP0P_ (clk_ro)
                                    -0.137   slack (VIOLATED)

The path is a ``clk_bx`` to ``clk_ro`` crossing bounded at 8 ns, and it
carried 14 hold cells. In capture mode both clocks are ``clk_scan`` and the
``clk_ro`` tree is the longer one, so the crossing is padded for hold. The
ECO repairs that hold in shift mode, where the functional constraints are
dropped, so the padding ignored the bound: the path's slack fell from
+3.709 ns before the ECO to -0.137 ns after it, as the repair resized 27
cells and added 35 on shared segments. The partitions' new timing models
had moved the ``clk_ro`` tree later and made the padding larger than
before. The clock-tree and ECO stages now read the four crossing bounds
from the functional SDC, with the registers that their clocks reach, and set
them again on those pins in shift mode before hold repair. The padding now
stays inside them.

.. list-table::
   :header-rows: 1

   * - Flow report (top)
     - Before
     - After
   * - Functional setup after the ECO
     - -0.137 ns (crossing bound)
     - +1.344 ns
   * - Shift setup under the crossing bounds after the ECO
     - not bounded
     - +0.562 ns
   * - Shift hold after the ECO
     - +0.138 ns
     - +0.141 ns
   * - Hold cells at the top
     - 2.77% of cell area
     - 2.75%

With both fixes, and with the supply pins at the south edge described
below, the top's whole sign-off ended with only the two items that the
sign-off command cannot judge at abutted ports::

   OPEN  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 3300 of 14427 loaded nets have no or partial parasitics (unrouted or open?): p0_mx_ack[0], ...
   OPEN  electrical   27 of 28 items passed
         fail port_buffers: 3300 ports meet logic with no buffer or pad between: p0_mx_ack[0], ...
   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed, 676 s
   PASS  clocks       21 of 21 items passed, 616 s
   PASS  drc          3 of 3 items passed, 996 s
   SIGNOFF OPEN eoc_top (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, rebuilt, faults, record

Both open items were run again with this version of the command and fail
as before, on the 3,300 matrix ports alone. They stay in ``signoff/pending``
as tool rows, with the floorplan check (``pins:sides``, each port exactly on
its partition's pin) and the partition's own parasitics and port-buffer
items standing in.

Supply pins
-----------

The hand-off abstract of the top showed its supply pins on the TopMetal2
straps alone, while sign-off fed the grid on TopMetal1 straps 20 um above
the south edge, where the LEF showed obstructions. A chip team working from
the LEF could not reach the points that the drop figures assume. The grid
stage now carries every vertical TopMetal1 strap that begins within 25 um of
the south edge on to the die's edge and ends it there in a pin of its net
(``supply pins at the south edge: 136``, 66 of ``VDD`` and 70 of ``VSS``),
and sign-off feeds the grid at 20 of those pins per rail, 1.89 um from the
edge. Over the derandomizer's SRAMs the straps begin 19 um up, at the
SRAMs' first Metal5 strap, so the first try, which took only the straps
that reach the first row, left the ten eastern feed points without a pin.

Own checks
----------

``make -k checks`` on the two sign-off runs' netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func / shift / capture at slow and fast
     - all pass; worst setup +1.265 ns (func, slow), worst hold +0.119 ns
       (shift, fast)
   * - ``clk_ro`` over both levels, slow / fast
     - insertion 2.721 / 1.198 ns, skew 0.280 / 0.163 ns
   * - ``clk_bx``, slow / fast
     - insertion 1.381 / 0.633 ns, skew 0.080 / 0.047 ns
   * - ``clk_link``, slow / fast
     - insertion 2.085 / 0.898 ns, skew 0.166 / 0.081 ns
   * - Hold-buffer area
     - partition 0.64% (4,164 of 647,601 um2), top 2.75% (5,782 of 209,897 um2)
   * - Channels
     - 39.84 um, all three
   * - Utilization of the partition
     - 52.00%, within 51% to 53%
   * - Scan shift
     - all 20 chains (partition 1,472 to 1,474 cells, top 517 to 518)
   * - Unknown outputs after reset (four-state)
     - none in 20,800 samples

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole sign-off
     - This run
   * - Partition outline
     - 1460.64 x 1024.38 um (269 rows)
     - 1460.64 x 1073.52 um (282 rows)
   * - Partition utilization after routing
     - 55.01%
     - 52.00%
   * - Partition setup / hold, sign-off
     - +1.893 / +0.109 ns
     - +1.692 / +0.125 ns
   * - Top setup / hold, sign-off
     - +0.865 / +0.103 ns
     - +1.266 / +0.115 ns
   * - Flat timing, worst setup / hold
     - +0.873 / +0.075 ns
     - +1.265 / +0.119 ns
   * - IR drop, partition / top (VDD)
     - 0.06% / 0.98%
     - 0.10% / 1.04% (fed at the south-edge pins)
   * - Hold-buffer area, partition / top
     - 0.60% / 1.53%
     - 0.64% / 2.75%
   * - Power in the workload, partition / whole block
     - 36.0 / 157.5 mW
     - 36.8 / 160.4 mW

The top's hold cells grew with the later ``clk_ro`` tree in capture mode,
within the plan's estimate for capture-mode padding (about 4,100 um2 of
delay cells). The top's drop is largest at the supply pins of
``u_partition_1`` (12.4 mV at 2237.08, 1451.52 um once fed at the
south-edge pins, 12.2 mV before), and stays within the top's share of
1.5%.

Not run
-------

The top's DRC leaves out the kit's extra rules, as before. Density was not
checked at either level.

Clean checkout
--------------

``make signoff`` and then ``make handoff`` were run on a fresh clone at
commit 06646bd, with an empty home folder and an empty ``build/``, beside
other runs on the same machine. The clone rebuilt both levels from the RTL
and repeated the figures above exactly: ``SIGNOFF PASS eoc_partition`` (29
passed, ``record`` 18 of 18 within 2% of ``runs/signoff.csv``), ``SIGNOFF
OPEN eoc_top`` on the same two items, and every own check passing with the
same worst slacks, clock figures and hold-buffer shares. ``lock`` was not
applicable there, as in CI, because the clone has no locked copy beside it.
``make signoff`` took 63 minutes and ``make handoff`` 216 seconds (29
files). That commit predates the south-edge supply pins, which changed the
top's grid alone.

``make ci`` on another fresh clone at the same commit failed in the
floorplan check, after 17.7 minutes::

   FAIL utilization: 51.0% (sized for 52%, placed within 51% to 55%)

The check held the placed partition to a window set for the old sizing,
which left no room for the layout's growth. Its window now runs from the
share before any growth, less one point, to the routed window's top (48% to
53%), and the placed partition passes at 51.0%.
