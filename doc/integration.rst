Grayling-EOC integration notes
==============================

Grayling-EOC reaches the chip as one hard block, ``eoc_top``, which sits
directly under the 128-column pixel matrix. It holds four hardened
``eoc_partition`` instances along its north edge, each serving 16 double
columns, and the top's own logic in two bands under them: the counter,
command decoder and configuration in the west band, the frame builder,
derandomizer and link in the east band. What the ports, words, commands and
registers do is given in "Grayling-EOC interface", and how the design meets
it in "Grayling-EOC plan".

Release 1.1 hands off the databases of ECO 1 (``runs/eco1.rst``), laid into
the routed release 1.0 with the outline, pins, pin order and ports of 1.0
kept. What changes for integration is small: ``AGE_LIMIT`` resets to 87
instead of 80, the partition's timing views come from the ECO'd partition,
and the hold-buffer shares become 0.61% in the partition and 2.77% at the
top. Flat timing of the ECO'd levels passes in every mode at slow and fast
with a worst setup slack of 0.354 ns (inside the partition's matcher) and a
worst hold slack of 0.080 ns (``runs/release.rst``). The tables below give the figures of 1.0 where ECO 1 does not change
them.

The figures here were measured on the routed design, and each names its
source: a make target, a record in ``runs/``, or a check of the whole
sign-off run of a level (``signoff run signoff/<level>.toml``), whose
report is ``build/signoff/<level>/report.json``.

Placement on the chip
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Size or place
     - Source
   * - Block outline
     - 5962.08 x 1988.28 um (11.85 mm2)
     - ``DIEAREA`` of ``build/eoc_top/final.def``, ``SIZE`` of the LEF
   * - Partitions ``u_partition_0`` to ``u_partition_3``
     - 1460.64 x 1073.52 um each, orientation R0, lower left corners at
       x = 0, 1500.48, 3000.96 and 4501.44 um, y = 914.76 um
     - ``COMPONENTS`` of the DEF
   * - Channels between partitions
     - 39.84 um, all three
     - ``make check-channels``
   * - Monitor keep-out
     - 894.32 x 795.315 um, x = 2533.88 to 3428.20 um, from the south edge
       up to y = 795.315 um
     - ``make handoff`` (``top_lef.log``, ``eoc_top_keepout.txt``)

The block is placed unrotated with its north edge against the matrix. The
partitions sit flush with that edge in column order, partition P serving
double columns 16P to 16P + 15 of the matrix, and the outer two reach the
block's west and east edges. Each matrix port of the block lies exactly on
its partition's pin, so the matrix wiring lands on the partitions without
any top-level wire in between.

The keep-out is for the chip's process and temperature monitor. The block
has no cell, wire, strap or pin in it on any layer, and its LEF leaves it
open on all seven obstructed layers (Metal1 to Metal5, TopMetal1 and
TopMetal2), which ``make handoff`` checks (``PASS keep-out ... open on all 7
obstructed layers``). The chip may put the monitor and its wiring there on
any layer. The block surrounds the keep-out on its west, east and north
sides and is obstructed there on every layer, so the monitor's wires must
leave through the south edge. The nearest block pins are ``clk_ro``,
20.12 um west of the keep-out, and ``link_clk``, 20.12 um east of it.

Pins
----

The LEF (``build/handoff/lef/eoc_top.lef``) is the source for every pin
position, and the counts below are taken from it. It agrees with the
``PINS`` section of the routed DEF (3,379 pins). Every signal pin is on
Metal2, 0.20 um wide and 0.72 um deep. The west and east edges carry no
pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - What lies there
   * - North
     - 3,300 (825 per partition)
     - Over partition P: ``pP_mx_req[255:0]``, ``pP_mx_ack[255:0]``,
       ``pP_mx_bus[303:0]``, ``pP_mx_clk``, ``pP_mx_ts[7:0]``
   * - South, west group
     - 21
     - ``scan_in[19:16]``, ``scan_out[19:16]``, ``test_mode``, ``scan_en``,
       ``rst_link_n``, ``rst_bx_n``, ``rst_ro_n``, ``cmd[3:0]``,
       ``clk_scan``, ``clk_link``, ``clk_bx``, ``clk_ro``, west to east,
       from x = 2475.36 to 2513.76 um, ending just west of the keep-out
   * - South, east group
     - 24
     - ``link_clk``, ``link_frame``, ``link_data[15:0]``,
       ``link_check[5:0]``, west to east, from x = 3448.32 to 3492.48 um,
       starting just east of the keep-out
   * - South, under each partition
     - 32 (8 per partition)
     - ``scan_in[4P+3:4P]`` and ``scan_out[4P+3:4P]`` under the middle of
       partition P (partitions 0 and 1 west of the keep-out, 2 and 3 east
       of it)
   * - Supply
     - 2
     - ``VDD`` and ``VSS``, on TopMetal1 at the south edge and on TopMetal2
       (see Supply)

On the north edge the pins of each double column stay together. Double
column d of partition P has its 51 pins (16 requests, 16 acknowledges and
19 bus bits) at a 1.44 um pitch within the d-th sixteenth of the
partition's edge, about 91.2 um wide, and they span 72 um of it. The
matrix's wires for that double column must come down over that group.
``pP_mx_clk`` and ``pP_mx_ts`` lie at the middle of the partition's edge,
between double columns 7 and 8 (x = 724.80 to 736.32 um from the
partition's west edge). The south pins are at a 1.92 um pitch, and within
every bus the bits run in ascending order from west to east.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, and it enters at the south
edge, west and east of the keep-out. Every vertical TopMetal1 strap of the
top's grid that begins near the south edge runs on to the die's edge and
ends there in a pin of its net: 66 pins of ``VDD`` and 70 of ``VSS``, most
of them 12 um wide, from x = 12.40 to 5957.28 um. These pins are where the
chip's supply must meet the block, on TopMetal1 from below the block's
south edge. Each strap carries the current north to the horizontal
TopMetal2 straps (8 um wide at a 50.4 um pitch for each net, ``VDD`` and
``VSS`` alternating 25.2 um apart), which cross the block and are pins of
their nets as well. A 12 um strap runs under every supply strap of a
partition and joins it through a TopMetal2 pad at the partition's south
edge (``runs/top_power_grid.rst``), and a 14 um pair runs in each channel.
SG13G2 has no metal above TopMetal2, and the block is obstructed on every
layer outside the keep-out, so the chip cannot cross the block with its
grid. The LEF gives every pin shape.

Sign-off's static IR analysis feeds the grid at 20 of the south-edge pins
of each rail, 1.89 um from the die's edge (``[power]`` in
``signoff/eoc_top.toml``), and the drop figures below hold for that feed.
The chip must connect at least these pins, each with no more drop of its
own than the chip's share allows.

.. list-table::
   :header-rows: 1

   * - Rail
     - Feed pins, x of the pin's centre line in um
   * - ``VDD``
     - 56.20, 283.00, 509.80, 812.20, 1039.00, 1265.80, 1556.68, 1783.48,
       2010.28, 2312.68 (west); 3510.76, 3737.56, 3964.36, 4266.76,
       4490.52, 4708.84, 5011.24, 5238.04, 5464.84, 5767.24 (east)
   * - ``VSS``
     - 18.40, 320.80, 547.60, 774.40, 1001.20, 1303.60, 1518.88, 1821.28,
       2048.08, 2274.88 (west); 3472.96, 3699.76, 4002.16, 4228.96,
       4472.52, 4746.64, 4973.44, 5200.24, 5502.64, 5729.44 (east)

The block's static IR budget is 3% per rail from the feed points to any
cell. It is shared as 1.5% for the top's grid and 1.5% for each partition's
grid, because a cell in a partition sees both drops.

.. list-table::
   :header-rows: 1

   * - Grid
     - Budget
     - ``VDD``
     - ``VSS``
     - Source
   * - Top, from the feed points to the top's cells and into the
       partitions' straps
     - 1.5%
     - 1.04% (12.4 mV)
     - 0.81% (9.71 mV)
     - top sign-off, check ``ir``
   * - Each partition, from its pins to its cells
     - 1.5%
     - 0.10% (1.25 mV)
     - 0.10% (1.17 mV)
     - partition sign-off, check ``ir``
   * - Block, both added
     - 3%
     - 1.14% (13.7 mV)
     - 0.91% (10.9 mV)
     -

The drops were taken at the workload's power, 160.4 mW for the block with
each partition at 36.8 mW (sign-off's ``power`` check, typical corner). The
top's worst points are inside ``u_partition_1``, because the top's analysis
draws each partition's current at the middle of its straps, so the sum above
counts part of each partition's straps twice and errs on the safe side.

The block uses its 3% at most, and 1.14% on ``VDD`` and 0.91% on ``VSS`` as
measured. Everything from the chip's supply pads to the feed points is the
chip's and is not in these figures. The chip's share is what its own
chip-level limit leaves once the block's part is taken off: 3% by the
block's budget, or the measured figures if the chip plans on them.

Clocks
------

The four clocks come from pads through the south pins of the west group.
The three functional clocks need no phase or frequency relation to each
other, because every path between them is synchronized inside the block.
``clk_scan`` is used only while ``test_mode`` is high.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion, slow / fast
     - Skew, slow / fast
     - Target
   * - ``clk_ro``
     - 8.474 ns (118 MHz)
     - 2.721 / 1.198 ns
     - 0.280 / 0.163 ns
     - 5.1 ns, 0.6 ns
   * - ``clk_bx``
     - 25 ns (40 MHz)
     - 1.381 / 0.633 ns
     - 0.080 / 0.047 ns
     - 2.7 ns, 0.5 ns
   * - ``clk_link``
     - 10 ns (100 MHz)
     - 2.085 / 0.898 ns
     - 0.166 / 0.081 ns
     - 2.7 ns, 0.5 ns
   * - ``clk_scan``
     - 50 ns (20 MHz)
     - through the three trees above
     -
     -

Insertion delay counts from the block's clock pin to the latest register
over both levels, and skew is the spread of all registers of that clock
over the partitions and the top. The SRAMs are clocked early on purpose and
are left out. Both figures come from ``make check-clock-tree``
(``build/checks/clock/slow.log`` and ``fast.log``), which times the two
levels flat on sign-off's netlists and parasitics, without the OCV
derates.

Forwarded clocks
~~~~~~~~~~~~~~~~

Each partition forwards ``clk_ro`` to the matrix above it as
``pP_mx_clk``, from a leaf of its tree that is balanced with the matrix
port registers. All matrix budgets count from the rising edge of
``pP_mx_clk`` at the block's pin, so the block's own insertion delay is not
part of them. The matrix must launch its requests and buses, and capture
the acknowledges, on the rising edge of the ``pP_mx_clk`` of its partition.
Its clock wiring from the pin to its own registers counts against the
matrix. A late matrix clock delays its requests and buses toward the
4.2 ns limit below, and it also eats the acknowledges' hold margin, which
is small (see "Matrix").

``link_clk`` is ``clk_link`` inverted at a leaf next to the lane
registers. The lanes change on the rising edge of ``clk_link``, so the
rising edge of ``link_clk`` falls in the middle of the eye. The link
receiver must sample ``link_data``, ``link_check`` and ``link_frame`` on
the rising edge of ``link_clk``. The window below holds at the block's
pins, so the chip must route the 23 lanes and ``link_clk`` to their pads
with matched delay.

The constraints take ``clk_link`` at a 50% duty cycle. A duty cycle below
50% brings the ``link_clk`` edge earlier by 0.1 ns for each percent, which
the lanes' setup slack of 1.54 ns must absorb (45% costs 0.5 ns of it),
together with the chip's own skew between the lanes and ``link_clk`` on the
way to the pads. A duty cycle above 50% moves the edge toward the hold
side, which has 4.26 ns.

Resets
------

``rst_bx_n``, ``rst_ro_n`` and ``rst_link_n`` are active low, and each is
released through a two-stage synchronizer on its own clock. The chip can
assert each one at any time, and each one alone has the outcome given in
"Grayling-EOC interface", section "Resets of one domain". Some of the logic
takes a reset only on a clock edge, so the three functional clocks must run
while any reset is low, and ``rst_link_n`` must be held low for at least
10 ns. The derandomizer stays in reset until both of its domains are
released.

.. list-table::
   :header-rows: 1

   * - Reset
     - Logic
     - Asserted
     - Released after
   * - ``rst_bx_n``
     - counter and command decoder
     - on the second ``clk_bx`` edge, or the third
     - 2 ``clk_bx`` edges
   * -
     - the partitions' ``mx_ts`` registers
     - at once
     - 3 ``clk_bx`` edges
   * - ``rst_ro_n``
     - partitions, configuration, crossing FIFO read side, frame builder
       and derandomizer write side, all in the same cycle (two synchronizer
       stages and one extra stage at every ``clk_ro`` register)
     - at once
     - 3 ``clk_ro`` edges
   * -
     - crossing FIFO write side and held configuration word
     - at once
     - 2 ``clk_bx`` edges
   * -
     - derandomizer read side
     - on the second ``clk_link`` edge, or the third
     - 3 ``clk_link`` edges
   * - ``rst_link_n``
     - derandomizer read side, encoder and link
     - at once
     - 2 ``clk_link`` edges
   * -
     - derandomizer write side
     - on the second ``clk_ro`` edge, or the third
     - 3 ``clk_ro`` edges

The release order is free. At power-up the chip asserts all three resets
with the clocks running and releases them. The testbench does it in this
order, which is the one we verified end to end: all three low for 150 ns,
``rst_ro_n`` and ``rst_link_n`` released together, ``rst_bx_n`` released
7 ``clk_ro`` cycles later, and commands sent from the fifth ``clk_bx``
edge after that. The first crossing after ``rst_bx_n`` is released acts as
a counter clear, so the matrix timestamps and the trigger matching start
from count 0.

Port budgets
------------

All port budgets come from the port constraints (the functional mode's
constraints of each level with their shared port file), and the same
figures are sign-off's port limits. The block assumes that every input is
driven like an ``sg13g2_buf_2`` and that every output carries 20 fF. Wiring
between the block's pins and the chip's registers or pads counts against
the chip.

Matrix
~~~~~~

The reference for the matrix ports is the rising edge of ``pP_mx_clk`` at
its pin (8.474 ns period). The handshake itself is in "Grayling-EOC
interface", section "Matrix handshake". The last column gives the slack
that the partition's sign-off finds beyond each budget in ``func``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget at the pins
     - Sign-off slack
   * - ``pP_mx_req``, ``pP_mx_bus``
     - in
     - the matrix changes them no earlier than 0.8 ns and settles them no
       later than 4.2 ns after the edge
     - setup 3.09 ns (slow), hold 0.85 ns (fast)
   * - ``pP_mx_ack``
     - out
     - the block holds them valid from 3.8 ns before the next edge, and
       changes them no earlier than the edge itself (zero hold at the
       matrix)
     - setup 3.54 ns (slow), hold 0.125 ns (fast)
   * - ``pP_mx_ts``
     - out
     - on ``clk_bx``: settled 10 ns before the next edge, so within 15 ns
       of the edge that launched it, and no change before that edge
     - setup 13.11 ns (slow), hold 0.28 ns (fast)

The acknowledges' hold slack is the partition's worst, so the matrix must
capture them with a clock that lags ``pP_mx_clk`` at the pin by less than
the acknowledge wire's own delay less its registers' hold time. The
timestamp's edge is the mean arrival of ``clk_bx`` at the block's
registers, which the Liberty model includes. The pixels latch the
timestamp when they are hit, so it has no relation to ``pP_mx_clk``.

Commands and link
~~~~~~~~~~~~~~~~~

The slack column is from the top's sign-off in ``func``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Reference
     - Budget at the pins
     - Sign-off slack
   * - ``cmd[3:0]``
     - in
     - rising edge of ``clk_bx``, at the mean arrival at the block's
       registers
     - change no earlier than 2.0 ns and settle no later than 13.75 ns
       after the edge
     - setup 8.51 ns (slow), hold 2.23 ns (fast)
   * - ``link_data``, ``link_check``, ``link_frame``
     - out
     - rising edge of ``link_clk`` at its pin
     - valid from 2.0 ns before to 1.0 ns after every rising edge
     - setup 1.54 ns (slow), hold 4.26 ns (fast)

Configuration after reset
-------------------------

The configuration registers come out of ``rst_ro_n`` with legal values, so
the block reads out and triggers without any write. Reset values and legal
ranges are in "Grayling-EOC interface", section "Configuration registers". A
write is a configuration packet on ``cmd[2:0]`` (13 crossings), while the
trigger bit on ``cmd[3]`` keeps working. It takes effect within 8
``clk_ro`` cycles of the last data symbol, less than 3 crossings, so the
chip waits 3 crossings before it sends the next trigger that should see the
new value. Settings should be changed only while no trigger is open. What
a change between triggers does to the next window is given in
"Grayling-EOC interface", section "Settings changed between triggers". The
registers keep their values through ``rst_bx_n`` and ``rst_link_n``.

Test mode and scan
------------------

In functional operation ``test_mode`` and ``scan_en`` are tied low.
``test_mode`` high replaces the three functional clocks by ``clk_scan``
(50 ns, 20 MHz) at their roots and passes the three resets straight to the
registers. The clock muxes are plain multiplexers, glitch-free only while
their select is static, so ``test_mode`` is changed only with the clocks
stopped. In test, ``scan_en`` high shifts and low captures. The resets
reach the registers directly in test mode, so they are held high while
shifting.

There are 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``. Chains 0
to 15 run through the partitions (partition P has chains 4P to 4P + 3) and
chains 16 to 19 through the top. Every register is a scan flop on a chain:
5,891 in each partition and 2,071 in the top, as sign-off counts them.
A lockup latch sits on each step from an earlier clock tree to a later one
(``clk_bx`` or ``clk_link`` to ``clk_ro``). It holds data for half a cycle
and adds no shift cycle.

.. list-table::
   :header-rows: 1

   * - Chain
     - Level
     - Flops
     - Lockup latches
     - Clock trees, in shift order
   * - 4P
     - partition P
     - 1,473
     - 0
     - ``clk_ro``
   * - 4P + 1
     - partition P
     - 1,473
     - 1
     - ``clk_bx``, ``clk_ro``
   * - 4P + 2
     - partition P
     - 1,473
     - 0
     - ``clk_ro``
   * - 4P + 3
     - partition P
     - 1,472
     - 0
     - ``clk_ro``
   * - 16
     - top
     - 518
     - 2
     - ``clk_bx``, ``clk_link``, ``clk_ro``
   * - 17
     - top
     - 518
     - 0
     - ``clk_ro``
   * - 18
     - top
     - 518
     - 0
     - ``clk_ro``
   * - 19
     - top
     - 517
     - 1
     - ``clk_link``, ``clk_ro``

The chains are listed element by element in
``build/eoc_partition/reports/scan_chains.tsv`` and
``build/eoc_top/reports/scan_chains.tsv``, with each lockup latch as a row
of kind ``lockup``. Counted that way, the partition's chains have 1,473,
1,474, 1,473 and 1,472 rows and the top's 520, 518, 518 and 518.

The longest chain has 1,473 flops, so a load takes 1,473 shift cycles of
50 ns, 73.65 us, and the unload of one pattern overlaps the load of the
next. ``make check-scan`` is the project's check of the chains. It
simulates a shift through every chain of the routed netlists of both levels
and expects each chain's marker out after exactly its number of flops.

The tester drives ``scan_in`` and the resets 1.0 ns to 10.0 ns after the
``clk_scan`` edge, and takes ``scan_out`` with 10.0 ns of setup, both
counted from the mean arrival of ``clk_scan`` at the registers. It strobes
``pP_mx_ts`` and the link lanes in the middle of the 50 ns period, because
in test they may change up to 2 ns before that mean edge.

The SRAMs are not covered by scan, and their BIST ports are tied off inside
the block. They can only be tested functionally, through the hit path.

Hand-off views
--------------

``make handoff`` builds every view from the final routed databases of both
levels into ``build/handoff/``, and writes ``MANIFEST.tsv`` with the size,
SHA-256, making stage and commit of each file.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``gds/eoc_top.gds``, ``gds/eoc_partition.gds``
     - full layout, the top with partitions and SRAMs merged in
   * - LEF
     - ``lef/eoc_top.lef``, ``lef/eoc_partition.lef``
     - abstract with pins, supply pins and obstructions, the keep-out open
   * - Liberty
     - ``lib/eoc_top_<corner>.lib``, ``lib/eoc_partition_<corner>.lib``
     - timing model at slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast
       (1.32 V, -40 C)
   * - Netlist
     - ``verilog/eoc_top.v``, ``verilog/eoc_partition.v``, and ``_pg.v``
       with supply pins
     - the routed netlist with scan chains, fill left out
   * - SPEF
     - ``spef/eoc_top_<corner>.spef``, ``spef/eoc_partition_<corner>.spef``
     - extracted parasitics per corner
   * - SDC
     - ``sdc/eoc_top_<mode>.sdc``, ``sdc/eoc_partition_<mode>.sdc``
     - one self-contained file per mode (``func``, ``shift``, ``capture``)
   * - Reports
     - ``reports/eoc_top_hold_buffers.txt``,
       ``reports/eoc_partition_hold_buffers.txt``,
       ``reports/eoc_top_keepout.txt``
     - hold-buffer area per level, and the keep-out check of the LEF

For chip-level timing, use ``eoc_top_slow.lib`` for setup and hold at the
slow corner and ``eoc_top_fast.lib`` for hold at the fast corner, each in a
session of its own corner. The typical views serve power and clock slew,
which sign-off takes at the typical corner. The SRAMs' fast view in the PDK
is characterized at -55 C and is used with the standard cells' -40 C view
at the fast corner.

The Liberty models are abstracts. The timer writes them from the routed
top over the partitions' own abstracts, with the ``func`` constraints only,
and it leaves out path exceptions with ``-through`` or ``-to``, so a model
can be slightly pessimistic. Chip-level figures that rest on them are
estimates. ``make handoff-abstract`` shows the size of that error one level
down: it times the top over the partitions' Liberty models and compares the
result with flat timing of both levels (``reports/abstract_comparison.txt``).
The worst slacks agree within 0.083 ns in setup and 0.059 ns in hold, and
at the slow corner the abstract shows up to 0.059 ns more hold slack than
flat timing does. Where the chip needs more than an estimate, or timing in
``shift`` and ``capture``, it should time the block flat: both netlists,
the SPEF of each level at the corner (``slow`` with the slow libraries,
``fast`` with the fast ones) and the mode's SDC, as ``make
check-flat-timing`` does.

The parasitics, both those of sign-off and those in ``spef/``, come from
the kit's nominal extraction rules. Their maximum and minimum RC are taken
as the nominal capacitance times 1.12 (slow) and 0.88 (fast), with the
same resistance at all three corners. The SDC files are written on the
routed layout with propagated clocks, and each port budget is tied to the
register nearest the mean clock arrival at every corner. ``make handoff``
times each written file again and fails unless every endpoint keeps its
slack.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Hold-buffer cells
     - Area
     - Share of standard-cell area
   * - ``eoc_partition``, each
     - 511
     - 4,164 um2 of 647,601 um2
     - 0.64%
   * - ``eoc_top``, own logic
     - 394
     - 5,782 um2 of 209,897 um2
     - 2.75%
   * - ``eoc_partition``, each, release 1.1
     - as 1.0, none added by ECO 1
     - 4,019 um2 of 659,866 um2
     - 0.61%
   * - ``eoc_top``, own logic, release 1.1
     - not counted
     - 5,819 um2 of 210,323 um2
     - 2.77%

The figures come from ``make check-hold-buffers`` (``build/checks/hold/``)
and from the hold-buffer reports of ``make handoff``. The specification
allows 8% at each level.

Status
------

The partition is signed off. Its whole sign-off run ends SIGNOFF PASS,
DRC and LVS included (``build/signoff/eoc_partition/report.json``).

The top is not signed off. Its whole run ends SIGNOFF OPEN
(``build/signoff/eoc_top/report.json``): every check passes except two
items that the sign-off command cannot judge for the 3,300 matrix ports,
which meet the partitions' pins by abutment. Both stand in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason, and what stands in
   * - ``parasitics``
     - 3,300 of 14,427 loaded nets have no parasitics, at each corner
     - The matrix ports have no top-level wire to extract. The floorplan
       check (``make flow-check-top``, item ``pins:sides``) holds each port
       exactly on its partition's pin, and the partition's own
       ``parasitics`` check covers the wire behind it.
   * - ``electrical:port_buffers``
     - 3,300 ports meet logic with no buffer at the top
     - Each port is buffered at its pin inside the partition, which the
       partition's own ``port_buffers`` item passes. The top cannot see
       inside a hardened block.

The two findings of the testbench that release 1.0 left open are closed by
ECO 1: a saturated partition now sends every in-window hit of a trigger at
the reset settings, with about 1.6 crossings to spare before the age limit
of 87, and the specification states the masking rule that the bench
asserts. A trigger whose window holds far more hits than saturated columns
deliver, or whose frame carries heavy traffic from the other partitions,
can still reach the age limit, and its end word then says so.

Some things were left out of the runs that did pass. The top's DRC ran
without the kit's extra rules, as a release run of this size does, density
was checked at neither level, and the top's DRC and LVS take the partitions
and SRAMs as black boxes (each partition passed its own). The top's
sign-off timing rests on the partitions' Liberty models, so ``make
check-flat-timing`` also times both levels flat. It passes in every mode at
the slow and fast corners, with a worst setup slack of 1.265 ns (``func``,
slow) and a worst hold slack of 0.119 ns (``shift``, fast).

Speed grade G140
----------------

The grade G140 is a second product of the same block: release 1.1's
function with ``clk_ro`` at 140 MHz (7.142 ns) at the slow corner, built
afresh at both levels (``runs/g140.rst``). ``make handoff`` builds its
views into ``build/g140/handoff``, beside release 1.1's, and its manifest
names the grade. For the chip, these change against release 1.1:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Grade G140
     - Source
   * - ``clk_ro`` at the pad
     - 8.474 ns
     - 7.142 ns, setup uncertainty 0.215 ns
     - ``constraints/eoc_top_g140_func.sdc``
   * - ``clk_ro`` insertion and skew over both levels (slow)
     - 2.826 ns, 0.408 ns
     - 2.876 ns, 0.299 ns
     - ``make g140-checks``
   * - Block outline
     - 5962.08 x 1988.28 um
     - 5962.08 x 2003.40 um (11.94 mm2)
     - sign-off ``die_area_um2``
   * - Partitions
     - 1460.64 x 1073.52 um at y = 914.76 um
     - 1460.64 x 1088.64 um at y = 914.76 um
     - ``COMPONENTS`` of the grade's DEF
   * - Monitor keep-out
     - 894.32 x 795.315 um
     - 894.31 x 801.36 um, from x = 2533.88 um
     - ``eoc_top_keepout.txt`` of the grade's hand-off
   * - Power of the block in the bench's workload
     - 162.99 mW
     - 187.60 mW
     - sign-off ``power``
   * - Static IR drop, top / partition
     - 1.05% / 0.10%
     - 1.22% / 0.08%
     - sign-off ``ir``
   * - Hold buffers, partition / top
     - 0.61% / 2.77%
     - 0.82% / 2.01%
     - ``make g140-checks``

Pin names, pin order and sides are those of release 1.1. The block is
15.12 um taller, so the north edge and every matrix port on it move up by
that much, while the south pins and the supply feed points keep their
places. The partitions keep their width and their pins' x positions. The
matrix ports keep their budgets, which are timed against the forwarded
clocks at 7.142 ns. The commands and the link are unchanged.

A double column can now deliver up to 35 Mhits/s and a partition absorb up
to 280 Mhits/s. The configuration rules are unchanged, but the grade's
latency buffers fill earlier in crossings, so a long ``LATENCY`` with
saturated columns makes hits wait in the matrix sooner; the interface
document gives the onset and the other figures of the grade.

The top timed over the grade partition's Liberty against flat timing of
both levels (``make g140-handoff``, ``abstract_comparison.txt``): the
abstract shows 0.054 ns less setup slack than flat timing in ``func`` at
slow (0.149 against 0.203 ns) and up to 0.065 ns more hold slack (0.422
against 0.357 ns), so the chip's own timing of the block should keep that
margin on hold or time it flat.

The grade's partition is signed off, also under the release bars, and its
top ends open on the same two top-level items as release 1.1's, with no
other item open. The grade's bench first failed one run at the grade's
clock ratio on a fault of the locked testbench's reference model, which
credited a hit to an older one of the same content. The lock now holds the
corrected model, and the design was not changed
(``runs/g140_function.rst``).
