Partition area: wide nets, port cells and hold padding
======================================================

Release 1.3's partition came out at 53.70% of its 284 rows, over the 51%
to 53% window, while its setup slack at sign-off was +1.406 ns. The rows
cannot grow under the outline's cap, so the cells had to shrink by about
9,000 um2. The layout held 5,004 cells named ``rebuffer*`` (32,871 um2) and
831 hold cells (6,586 um2).

Cause
-----

The ``rebuffer*`` cells come from the repair inside timing-driven global
placement, which adds 36,908 um2 (6.6%) to the placed area. It takes out
synthesis's buffers and buffers every net again. On most nets the result is
as large as synthesis's own buffering, because the fanout limit of 8 needs
it: the data nets held 34,900 um2 of buffers and inverters after routing
against 36,457 um2 in the synthesized netlist. A trial that took 533
buffers with more than 0.5 ns of slack out of the clock tree stage's
database got 511 of them back from the next ``repair_design``, so slack was
not what kept them.

Two nets were the exception. The reset behind the test-mode mux and the
scan enable reach every register (6,093 and 6,119 pins), and the placer's
repair built them as chains. On the placed database the recovery path to
``req_q[66]`` ran through 75 buffers in series and missed by 0.384 ns::

   8.118 ^ rebuffer5878/X (sg13g2_buf_2)
   8.353 ^ fanout8354/X (sg13g2_buf_2)
   8.354 ^ req_q[66]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
  -0.384   slack (VIOLATED)

After routing the two trees still held 1,083 and 1,188 cells (16,100 um2)
at up to 19 and 30 levels, where 870 buffers in four levels serve each.

Hold cells came mostly from the ECO stage, which added 665 of the 831. Its
hold repair also pads ends that meet the 0.1 ns margin narrowly: in scan
shift it found no end under the margin and still inserted 281 cells. By
end, 436 hold cells sat on ``mx_ack``, 261 on chain steps and 92 on
``hit_word``.

Fix
---

The placement stage marks every signal net with more than 64 loads that is
no clock and no tie dont_touch through global placement, then builds its
tree by place: the loads are split into groups of 8 along the longer side,
a buffer goes to each group's centre, level by level. The cell of each
buffer follows the half-perimeter of the loads that it drives
(``wide_net_cells``). With ``sg13g2_buf_2`` allowed up to 300 um, or
``sg13g2_buf_8`` up to 1000 um, the repair reported crosstalk on 1 and 8
upper nets of the reset tree; with the committed reaches it reports none.
The tree's buffers and nets stay dont_touch, so that later repairs leave
them.

The matrix requests and buses take ``sg13g2_buf_1`` at their pins, since
their wires at the top are a few microns long. The ECO stage no longer
calls ``repair_timing -hold`` first. Each end under the margin gets one
``sg13g2_buf_1`` in front of it, for up to three rounds, and the repair
runs only if an end is left short. The margin stays 0.1 ns in every stage.

The first layout with these changes broke the top. In the test modes the
top times its ``p*_mx_ack`` ports against its own registers' mean clock,
which lies up to 0.7 ns after the partition's registers at the slow corner,
and the top has no cell on those wires. The partition's hold pads had met
that by chance. With a plain buffer at the acknowledge pins the relaid 1.3
top missed shift hold by 0.195 ns on them. The acknowledges now leave
through ``sg13g2_dlygate4sd3_1``, and the top meets that hold with 0.487 ns
(slow) and 0.195 ns (fast) to spare. This costs about 2,300 um2, so the
acknowledges' budget at the top, not the repairs, sets the last 0.2% of the
partition's utilization.

Commands
--------

::

   make eco3-partition g140-eco3-partition FLOW_THREADS=4
   make eco3-top g140-eco3-top FLOW_THREADS=4
   signoff run signoff/eoc_partition_eco3.toml --only parasitics,slack,clocks,electrical --out OUT

The utilization script (``scripts/utilization.tcl``, window 51% to 53%)
and the hold budget script (``scripts/hold_buffers.tcl``) ran on each
product's final database.

Trials
------

Each trial ran from the committed power grid database through the clock
tree stage, or to the final database. Area is standard cells without fill.

.. list-table::
   :header-rows: 1

   * - Trial
     - Area (um2)
     - Result
   * - release 1.3 as laid out, run again
     - 674,757
     - same database, 53.70%
   * - placement repair kept out of the netlist (``-keep_resize_below_overflow 0``)
     - 673,788 after the tree
     - larger: ``repair_design`` alone buffered the wide nets worse
   * - timing-driven placement off
     - 674,950 after the tree
     - larger
   * - no inverters in the placement repair
     - 672,466 after the tree
     - no gain
   * - forwarded clock aimed 0.1 ns earlier
     - 674,625
     - no gain: the acknowledges' pads answer the shift budget
   * - matrix port buffers ``sg13g2_buf_1``, no padding in shift
     - 669,495
     - 53.29%
   * - and trees for the wide nets
     - 666,741
     - 53.07%
   * - and cells by reach, hold mended end by end
     - 663,307
     - 52.79%
   * - commit 4bd333a (with 8394ff8)
     - 663,243
     - 52.79%, but the top's shift hold on ``p*_mx_ack`` missed by 0.195 ns
   * - acknowledges through ``sg13g2_dlygate4sd2_1``
     - 667,853
     - 53.16%
   * - commit d68f572, acknowledges through ``sg13g2_dlygate4sd3_1``
     - 666,338
     - 53.03%

Runs that differ only in the acknowledges' cell moved the rest of the area
by up to 2,700 um2 through placement, about 0.2% of the partition's free
area.

Results
-------

Flow figures are the finish stage's on the platform's extraction; sign-off
figures are from ``--only parasitics,slack,clocks,electrical`` runs into
folders of their own. Hold cells count the cells named ``hold*``; the hold
budget check also counts the 256 delay cells at the acknowledges.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 before
     - 1.3, d68f572
     - 2.2 before
     - 2.2, d68f572
   * - Utilization
     - 53.70%
     - 53.03%
     - 51.85%
     - 51.43%
   * - Standard-cell area (um2)
     - 674,676
     - 666,338
     - 677,022
     - 671,560
   * - Cells (utilization check)
     - 40,249
     - 38,772
     - not kept
     - 39,998
   * - ``sg13g2_buf_1`` / ``sg13g2_inv_1``
     - 4,331 / 4,886
     - 3,845 / 4,393
     - not kept
     - 4,057 / 6,750
   * - ``rebuffer*`` cells (um2)
     - 5,004 (32,871)
     - 2,786 (17,286)
     - not kept
     - 3,028 (19,249)
   * - Wide-net tree buffers (um2)
     - none
     - 1,747 (13,695)
     - none
     - 1,747 (13,655)
   * - Hold cells (um2)
     - 831 (6,586)
     - 117 (1,263)
     - 723 (6,356)
     - 100 (1,023)
   * - Hold budget check
     - 0.98%
     - 0.82%
     - 0.94%
     - 0.77%
   * - Setup WNS, flow / sign-off (ns)
     - +1.294 / +1.406
     - +0.958 / +1.091
     - +0.347 / +0.338
     - +0.430 / +0.425
   * - TNS (ns)
     - 0
     - 0
     - 0
     - 0
   * - Hold WNS, flow / sign-off (ns)
     - +0.141 / +0.141
     - +0.100 / +0.093
     - +0.127 / +0.126
     - +0.097 / +0.091
   * - Router DRC, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Sign-off's hold slack (fast corner, every mode) now lies just under the
flow's 0.1 ns margin, where the repair's padding used to put it near
0.14 ns. Setup, hold, clocks (port skew 1.147 and 1.123 ns) and electrical
passed at sign-off on both partitions, with the acknowledges' delay cells
taken as their port buffers.

Open
----

Release 1.3's partition is still 0.03% over the window, and the placement
noise above is larger than that. The buffered variant (commit 4bd333a)
met the window at 52.79% but breaks the top, so it is not used. The flow
change applies to every product that uses the partition's scripts; releases
1.0, 1.1 and 2.0 were not laid out again with it. The crosstalk report that
chose the wide-net cells is the layout tool's own estimate, which sign-off
does not check. Whole sign-off was not run on either level.

These runs were made on the RTL before ECO 3's stamp mend. With it, which
adds 7,525 um2 of synthesized area to release 1.3's partition, release 1.3
routes at 53.90% and release 2.2 at 51.37% in the same flow
(``eco3.rst``). The specification's limits then gave release 1.3's
partition up to 298 rows, and in 295 rows it routes at 51.49%
(``eco3_restore.rst``).
