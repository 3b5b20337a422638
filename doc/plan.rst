Grayling-EOC plan
=================

Grayling-EOC is the hit readout periphery of a hybrid pixel readout chip in
IHP SG13G2. It reads hits from the 64 double columns of the 128-column pixel
matrix above its north edge, keeps them for a programmable trigger latency,
and sends the hits that a trigger selects off chip as frames on a 22-lane
link. The block has two levels. Four copies of the hardened partition
``eoc_partition`` serve 16 double columns each, and ``eoc_top`` holds the
crossing counter, the command decoder, the frame builder, the derandomizer
and the link. Setup is timed at the slow corner (1.08 V, 125 C) with
``clk_ro`` at 118 MHz, and hold at the slow and fast corners in every mode.

What is seen at the ports, the words, the commands, the registers and the
rules that decide where a hit goes are given in "Grayling-EOC interface".
This document explains how the design meets them and where its sizes come
from.

Data flow
---------

A hit passes through these stages on its way from the matrix to the link.

1. The pixel latches the Gray crossing count that the partition drives on
   ``mx_ts``, and its 16-pixel region raises a request.
2. The double column's arbiter grants its regions first come, first served,
   and takes the region's bus word in a fixed slot. A handover takes 4
   ``clk_ro`` cycles.
3. The packer turns the Gray stamp into binary, adds the pixel address and
   puts a 32-bit hit word into the column's staging buffer.
4. A merge takes one staged word per cycle, round robin over its eight
   double columns, and writes it into its latency buffer, one SRAM filled in
   arrival order.
5. When a trigger arrives, each buffer's matcher reads the words that can
   lie in the trigger's window and sends those that do through the
   partition's hit port, against credit from the top.
6. The frame builder gathers the four partitions' words for that trigger
   between a header and a trailer and writes the frame into the
   derandomizer.
7. The link reads the derandomizer on ``clk_link`` and sends each word as
   two 16-bit halves, each with six SEC-DED check bits.

An example with the reset values (``LATENCY`` 100, ``WINDOW`` 8, ``SETTLE``
56) shows the timing. A hit in crossing 41 carries stamp 40 and reaches its
latency buffer in the same or the next crossing if its column is quiet. A
trigger sampled in crossing 140 selects stamps 40 to 47. Its matcher may stop
once ``bx_now`` has passed 47 + 56 = 103, which is long over by crossing
140, so with these settings the matcher never waits for late hits and only
reads. A setting in which ``WINDOW + SETTLE`` exceeds ``LATENCY +
AGE_LIMIT`` truncates every trigger, because no trigger can settle before
its age limit. With both buffers written at the full rate a scan takes up
to 84 crossings at the reset values (see "Read port"), which is why
``AGE_LIMIT`` is 87 after reset, the most that the comparison rule below
allows with these settings.

First come, first served arbitration avoids the fixed priority of a
priority encoder, which would favour low region numbers under load. The
same argument is made for the arbitration tree in "Investigation of Timing
Properties for an Event Driven with Access and Reset Decoder Readout
Architecture for a Pixel Array" (section II).

Partition pipeline
------------------

Every unit of the partition runs on ``clk_ro`` except the register that
drives ``mx_ts``, which runs on ``clk_bx``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - What it does
   * - Matrix registers
     - per port
     - Register requests and buses at the north edge, and drive
       acknowledges from registers.
   * - ``eoc_arbiter``
     - 16
     - Keeps the arrival order of its 16 regions in a 16 x 16 age matrix
       (120 bits) and runs the 4-cycle handshake. It grants only while the
       staging buffer has room, counting the grant in progress.
   * - ``eoc_packer``
     - 16
     - Builds the hit word and holds ``STAGING_DEPTH`` words (planned 2). A
       masked column's arbiter and packer sit behind ``eoc_clock_gate``.
   * - ``eoc_merge``
     - 2
     - Round robin over eight staging buffers, one word per cycle. Merge 0
       takes double columns 0 to 7, merge 1 takes 8 to 15.
   * - ``eoc_latency_buffer``
     - 2
     - One 512 x 32 two-port SRAM each, written through port A and read
       through port B. A word is never read in the cycle that writes it,
       because the macro has no collision handling.
   * - ``eoc_trigger_matcher``
     - 1
     - Holds the partition's trigger queue (``TRIGGER_QUEUE_DEPTH``),
       reads both buffers for the oldest open trigger, and sends the
       partition's end word once both have finished.

The matcher needs the most care. Arrival order is not
stamp order, so for each trigger it reads ahead from the last write pointer
noted before the window's first word could be written, and stops at the
first word stamped later than the window's end plus ``SETTLE``, or at the
first word written after ``bx_now`` passed that point. The matcher notes
each buffer's write pointer every 8 crossings over the last 128, and each
stored word carries the low 6 bits of its write crossing, so both ends of a
scan fall close to the words that it must read. A quiet buffer finishes in
the same way, so a half-partition without hits does not hold a trigger to
its age limit. Words that no open or later trigger can select are released
by moving the buffer's oldest pointer, without being read, from a table that
notes the write pointer every 16 crossings. The read port is therefore spent
only on words near a window. In-window words wait in a 2-entry queue a
buffer for the shared hit port.

The hit port needs no ready signal. The partition starts with
``HIT_FIFO_DEPTH`` (8) credits and regains one for each word the top takes
out of its FIFO. Eight credits cover a round trip of up to eight cycles, so
the long wires between the partitions and the frame builder can take
pipeline registers without costing rate.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - What it does
   * - ``eoc_clock_root``
     - all
     - Three ``eoc_clock_mux`` cells that replace the functional clocks by
       ``clk_scan`` while ``test_mode`` is high.
   * - ``eoc_reset_sync`` (7)
     - own
     - Synchronized release, passed straight through in test mode. One per
       domain and ``u_reset_ro_in_bx`` assert at once. The other three have
       ``CLOCKED`` set, so only their first stage is cleared and their output
       is asserted on a clock edge too. The two whose output drives a clear
       have three stages.
   * - ``eoc_crossing_counter``
     - ``clk_bx``
     - Counts crossings modulo 256, drives the Gray count to the
       partitions and writes one crossing FIFO entry per crossing.
   * - ``eoc_command_decoder``
     - ``clk_bx``
     - Takes the trigger bit in every crossing and decodes clears and
       configuration packets from the other three bits.
   * - ``eoc_config``
     - ``clk_ro``
     - Configuration registers, written through a held address and data
       word and a toggle synchronizer.
   * - ``eoc_crossing_sync``
     - ``clk_bx`` to ``clk_ro``
     - Gray-pointer FIFO that carries count, trigger and clear of each
       crossing together, and presents them as ``bx_strobe``, ``bx_now``,
       ``bx_trigger`` and ``bx_clear``.
   * - ``eoc_frame_builder``
     - ``clk_ro``
     - One 8-entry FIFO per partition. Writes the header, takes the four
       FIFOs round robin until all four end words are in, then writes the
       trailer.
   * - ``eoc_derandomizer``
     - ``clk_ro`` to ``clk_link``
     - 1024-word FIFO on two 512 x 32 SRAMs (the pointer's top bit selects
       the macro), with Gray pointers.
   * - ``eoc_link_tx``
     - ``clk_link``
     - Splits each word into two halves, upper first, adds the check bits
       from ``eoc_secded_encoder``, and sends idle words when the
       derandomizer is empty.

The link carries 16 data bits, five Hamming bits and a parity bit per
half word plus a frame strobe, the same lane budget as the readout ports in
"TRD readout and data flow" (section 7.2.1, Readout scheme). The
derandomizer plays the part of the derandomizing buffer in section 7.2.3
of that document.

Every macro and special cell sits behind a wrapper: ``eoc_sram_2p_512x32``,
``eoc_clock_gate``, ``eoc_clock_mux``, ``eoc_sync`` and ``eoc_reset_sync``.

Rates and memory
----------------

One crossing is 25 / 8.474 = 2.95 ``clk_ro`` cycles. The rates follow from
the handshake, the merges and the link.

.. list-table::
   :header-rows: 1

   * - Place
     - Derivation
     - Rate
   * - Double column
     - one hit per 4 cycles of 8.474 ns
     - 29.5 Mhits/s
   * - Merge
     - one word per cycle
     - 118 Mhits/s
   * - Partition
     - two merges
     - 236 Mhits/s
   * - Frame builder
     - one word per ``clk_ro`` cycle
     - 118 Mwords/s
   * - Link
     - one 32-bit word per two ``clk_link`` cycles
     - 50 Mwords/s

The testbench's workload measures these per 1000 cycles. The limits ask for
1980 partition hits (99% of 2000), 248 column hits (99% of 250) and 495
link words (99% of 500). A staging depth of 1 would hold a column to one hit
per 5 cycles (200 per 1000), because the next grant waits for the merge to
take the single staged word. So ``STAGING_DEPTH`` is 2, with 3 as the
fallback if the column figure falls short.

Latency buffer
~~~~~~~~~~~~~~

At the full write rate of one word per cycle, 512 words hold 512 / 2.95 =
173 crossings. A word must stay until no trigger can still select it. The
oldest stamp a trigger selects is ``T - LATENCY``. At the full rate a scan
takes up to 84 crossings (see "Read port" below), so a trigger that held
its window's words until it ended would keep 100 + 84 = 184 crossings of
words, or 543 words, more than the 511 usable. A trigger alone in its queue
therefore lets the buffers release the words that both of them have
checked, and a saturated buffer then holds about ``LATENCY`` + 2 crossings
plus the 16-crossing step of the release notes and the scan's lag, about
380 words. With triggers queued behind it, the head still holds its window's
words. A full buffer stops its merge, so hits then wait in the matrix rather
than being lost, and they come out later than ``SETTLE`` allows only in that
overload.

Settling time
~~~~~~~~~~~~~

``SETTLE`` must cover the longest time by which a word can arrive after
words stamped later. With all eight double columns of a merge busy, the
merge serves each of them once in 8 cycles, so a column drains one word per
8 cycles. A hit whose region was the last of 16 to request waits for the
15 regions ahead of it and the ``STAGING_DEPTH`` words already staged, and
then for its own turn at the merge.

.. list-table::
   :header-rows: 1

   * - ``STAGING_DEPTH``
     - Merge turns
     - Cycles
     - Crossings
   * - 2
     - 15 + 2 + 1 = 18
     - 144
     - 49
   * - 3
     - 15 + 3 + 1 = 19
     - 152
     - 52

The stamp offset (a hit latched in crossing n + 1 carries stamp n), the
crossing FIFO's synchronizer and the pipeline from the port registers to
the SRAM add about one crossing each, 3 in all. That gives 52 crossings at
depth 2 and 55 at depth 3. The register's minimum of 56 covers both
accepted depths with one crossing to spare. The first plan assumed one hit
per 4 cycles per column and came to about 20 crossings, which the second
review showed wrong (S2 in the design review).

Comparison span
~~~~~~~~~~~~~~~

Stamps are 8 bits and wrap at 256, and the matcher compares them by their
8-bit difference, which is unambiguous only over less than 128 crossings.
Stamps are only compared with a window, and the words a scan reads lie
within ``SETTLE`` of it, so ``WINDOW + SETTLE`` <= 127 keeps those apart.
``bx_now`` is compared with the window's end plus ``SETTLE`` (to end a scan
in a quiet half) and with the trigger crossing (the age limit). The first
difference reaches ``LATENCY + AGE_LIMIT - WINDOW - SETTLE`` while the
trigger is open, hence the rule that it stays at or below 123. As a safety
net, the matcher truncates a trigger at 124 whatever the settings. The
write-pointer record in each buffer has 16 entries, one for every 16
crossings, so it spans 240 crossings and a window start can be at most that
old: ``LATENCY + AGE_LIMIT`` <= 230. The reset values give 100 + 87 - 8 - 56
= 123 and 187.

Read port
~~~~~~~~~

Because released words are never read, the read port serves only the
matcher. A trigger reads the words written from ``T - LATENCY - 2``,
rounded down to the matcher's 8-crossing note, up to the window's end plus
``SETTLE``. At the full write rate that costs each buffer ``(WINDOW +
SETTLE + 3)`` to ``(WINDOW + SETTLE + 10)`` crossings of words at 2.95 a
crossing, 198 to 219 reads with the reset values. Both buffers share the hit
port, and an in-window word that finds its buffer's 2-entry queue full is
read again. With every column saturated, the run record of ECO 1 measured
scans of 69 to 76 crossings with one buffer at the full rate and 76 to 84
with both, against the 87 that ``AGE_LIMIT`` leaves after reset. Triggers
faster than one per scan at full occupancy queue, and can reach their age
limit while queued. At lower occupancy the cost falls with the write rate.

Derandomizer and link
~~~~~~~~~~~~~~~~~~~~~

A frame at full occupancy and the reset window holds 8 crossings x 2.95
cycles x 8 merges = 189 hits, plus four end words, a header and a trailer,
195 words in all. The link needs 3.9 us for it, 156 crossings, so at full
occupancy the link, not the read port, sets the trigger rate. The frame
builder writes at up to 118 Mwords/s while the link reads 50, so the
derandomizer fills at 68 Mwords/s during a burst. Its 1024 words absorb
1024 / (1 - 50/118) = 1777 words of continuous frame building, which is
more than the eight full frames (1560 words) that the partitions' trigger
queues can hold. A full derandomizer makes the frame builder wait and loses
nothing.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Insertion from the block port
     - Skew
   * - ``clk_ro``
     - 8.474 ns
     - 0.255 ns
     - at most 5.1 ns (top trunk about 2.3, partition about 2.5)
     - 0.6 ns over partitions and top
   * - ``clk_bx``
     - 25 ns
     - 0.75 ns
     - at most 2.7 ns
     - 0.5 ns
   * - ``clk_link``
     - 10 ns
     - 0.30 ns
     - at most 2.7 ns
     - 0.5 ns
   * - ``clk_scan``
     - 50 ns
     - 1.5 ns
     - through the functional trees
     -

Setup uncertainty is 3% of each period and hold uncertainty 50 ps, with 5%
OCV early and late. The three functional clocks are asynchronous, and
``clk_scan`` replaces all three at their roots in test through the clock
muxes of ``eoc_clock_root``. Every path between functional clocks goes
through a synchronizer or a Gray-pointer FIFO and carries a
``set_max_delay -ignore_clock_latency`` of 8 ns, with hold not checked in
``func``. The bound lies just under the fastest receiving period (8.474
ns), so the bits of a Gray pointer arrive within one cycle of each other.

Most registers of the design are on ``clk_ro`` in the partitions. The
``clk_ro`` root runs north beside the keep-out to the channel under the
partitions and then as a balanced tree to each partition's clock pin at the
middle of its south edge. The top's own ``clk_ro`` registers get matching delay, so that the
0.6 ns skew holds across partitions and top. The 4.8 ns sum of the trunk
and a partition tree leaves 0.3 ns of the 5.1 ns target.

Forwarded clocks
~~~~~~~~~~~~~~~~

Each partition forwards ``clk_ro`` to the matrix as ``mx_clk`` from a leaf
of its tree that is balanced with the matrix port registers. The matrix
ports are timed against ``mx_clk`` at its pin, so the 0.8 ns minimum input
delay on the 560 inputs of a partition is not eaten by skew between the
forwarded clock and the registers.

``link_clk`` is ``clk_link`` inverted at a leaf next to the lane
registers. The lanes change on the rising edge of ``clk_link``, so the
rising edge of ``link_clk`` falls half a period (5 ns) later, in the middle
of the eye. Against the window of 2.0 ns before to 1.0 ns after that edge,
this leaves about 3 ns and 4 ns, less the spread between the lanes and
``link_clk``.

SRAM clocks
~~~~~~~~~~~

The SRAM read path binds. Clock to ``DOUT`` is 6.62 ns at the slow corner,
78% of the 8.474 ns period, so ``DOUT`` goes straight into a register at
the macro's pins. After the setup uncertainty, the 5% derate and the
register's setup, about 1 ns is left. The SRAM clock pins are therefore
taken from the tree about 0.8 ns (slow corner) ahead of the surrounding
registers. This adds 0.8 ns to the read path and moves the macro's input
hold check, up to 1.0 ns at slow and 0.4 ns at fast, by the same amount in
our favour. Without it, most of the roughly 110 SRAM input pins of a
partition would need hold buffers. The input setup paths lose 0.8 ns but
have several nanoseconds to spare. The derandomizer's SRAMs at the top are
clocked the same way.

Capture-mode hold
~~~~~~~~~~~~~~~~~

In ``capture`` every crossing becomes a timed path on ``clk_scan``. The
``clk_bx`` and ``clk_link`` trees are about 2.5 ns long and ``clk_ro``
about 4.8 ns, so ``clk_bx`` and ``clk_link`` registers are clocked about
2.3 ns before ``clk_ro`` registers at slow. Every path from a ``clk_bx`` or
``clk_link`` register into a ``clk_ro`` register needs that much hold
delay. There are about 60 such endpoints at the top (crossing FIFO,
configuration word and derandomizer read pointer), about four delay cells
each, so about 250 delay cells or 4,100 um2 (``sg13g2_dlygate4sd3_1``).
The top's 8% budget is about 25,000 um2 if its 11,000 cells average the
partition's 29 um2, so these fit beside the SRAM inputs and scan shift.
Paths the other way are launched late and captured early, and have slack
in both checks.

In a partition the largest hold list is the 560 matrix inputs at the fast
corner. Even one delay cell on each would be 9,100 um2, 2% of the
partition's cells, against a budget of 8%.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized on
     - Resets
   * - ``rst_bx_n``
     - ``clk_bx``
     - counter and command decoder (on a clock edge), each partition's
       ``mx_ts`` register. It stops the writes into the crossing FIFO and
       the configuration word.
   * - ``rst_ro_n``
     - ``clk_ro``
     - partitions, configuration registers and their toggle synchronizer,
       both sides of the crossing FIFO, the held configuration word, frame
       builder, derandomizer write side, and the derandomizer read side (on
       a ``clk_link`` edge)
   * - ``rst_link_n``
     - ``clk_link``
     - derandomizer read side, encoder and link, and the derandomizer write
       side (on a ``clk_ro`` edge)

Each reset is released through its own two-stage synchronizer at the top.
A crossing structure is reset with either domain, except that a ``clk_bx``
reset stops the writes into the crossing FIFO and the configuration word
instead of clearing them. No register that stays out of reset samples a
register that another domain's reset clears between its edges. What a reset
of one domain does to traffic is given in "Grayling-EOC interface", section
"Resets of one domain".

The synchronized ``clk_ro`` reset has to reach four partitions across the
die, so each partition registers it once more, and the top's ``clk_ro``
units take the same extra stage. Every ``clk_ro`` register then leaves
reset in the same cycle. In test mode the partition takes its reset after
that register, so that the register can sit in a scan chain without
resetting the chains while it shifts (R12 in the design review).

Reset crossings
~~~~~~~~~~~~~~~

An asynchronous reset can clear a register in the middle of another
clock's cycle, or of its own clock's cycle while the logic that reads the
register stays out of reset. A register that samples it then takes a
half-cleared value. In the frame builder, for example, a trigger that is
cleared just before a ``clk_ro`` edge can reach some of the trigger counters
and not others, and no later clear repairs that. The top avoids such pairs
as follows.

- The crossing FIFO's write side and the held configuration word are
  cleared only by ``clk_ro``'s reset, synchronized on ``clk_bx``
  (``u_reset_ro_in_bx``). The FIFO's read side and the configuration's
  toggle synchronizer take the top's own ``clk_ro`` reset, as the logic
  that reads them does. A ``clk_bx`` reset clears none of them, so the frame
  builder and the configuration registers never see them cleared between
  edges.
- The counter and the command decoder take ``rst_bx_n`` through a clocked
  copy of the reset synchronizer (``u_reset_bx_clocked``, ``eoc_reset_sync``
  with ``CLOCKED`` set). Only its first stage is cleared by the pad, so its
  output also falls on a ``clk_bx`` edge. The counter and the decoder use it
  as a synchronous reset, and the crossing FIFO as its write enable, so
  while ``clk_bx`` is in reset the FIFO stops writing and its ``clk_ro``
  side keeps its last count. The clocked stage can catch the assertion
  between levels, so its output goes only to data inputs, never to a clear.
- Each side of the derandomizer is cleared by its own domain at once, and
  by the other domain through a three-stage clocked synchronizer on its own
  clock (``u_reset_link_in_ro``, ``u_reset_ro_in_link``). The frame builder
  therefore sees ``write_ready`` fall on a ``clk_ro`` edge, and the link
  sees ``word_valid`` and ``word`` fall on a ``clk_link`` edge. These
  outputs drive asynchronous clears, so the third stage keeps a value
  caught between levels away from them.

The clocked synchronizers assert only on a clock edge, so the three
functional clocks must run while any reset is low. They also set the least
width of ``rst_link_n``. The derandomizer's write side is cleared at most
about two ``clk_ro`` periods after the assertion (16.9 ns at 8.474 ns,
14.3 ns at 7.142 ns), and the read side leaves reset on the second
``clk_link`` edge after the release, at least 10 ns after it. A pulse
shorter than about 7 ns could let the read side start while the write side
still holds its old pointer, and the link would then send stale words. The
interface asks for at least 10 ns, which leaves about 3 ns in hand at
8.474 ns. After ``rst_ro_n`` the frame builder cannot write before the
first trigger has crossed, well after the read side has been cleared, so
``rst_ro_n`` needs no such width.

Zero-delay simulation never shows a half-cleared value, so ``make
rdc-check`` looks for such paths in the RTL of a patched copy
(``RDC_COPY``, release 2.1's ``build/g140_eco2`` unless given).

The check (``scripts/reset_crossings.py``) elaborates the top with its
partitions flat in Yosys. It traces every reset net back through the reset
synchronizers, the joins and the test-mode bypasses, with ``test_mode``
low, to ``rst_bx_n``, ``rst_ro_n`` and ``rst_link_n``. For each pad reset it
notes whether the net is asserted at any moment (through an asynchronous
clear) or only on the edge of one clock (through a register's data input).
For example, ``rst_ro_in_bx_n`` is asserted at any moment by ``rst_ro_n``,
while ``rst_bx_clocked_n`` is asserted by ``rst_bx_n`` only on a ``clk_bx``
edge, because its last stage takes the pad's effect through its data
input.

A register fails when its data or enable input depends, through
combinational logic, on a source register that some pad reset clears at any
moment, and the receiver's own reset is not asserted at any moment by that
pad. Three structures pass:

- the source's reset is asserted by that pad only on the edge of the
  receiver's clock;
- the receiver is the first stage of an ``eoc_sync`` whose input is one
  register bit with no logic in front;
- the receiver's reset is asserted at any moment by every pad reset that
  clears the source.

A receiver whose own reset asserts only later, on its clock, is not
covered, because it can hold the half-cleared value for a cycle and pass it
on to logic that no reset reaches. The enable of each clock gate is judged
with the pad resets that every register behind the gate shares, and each
SRAM write port with those of the registers that drive its write enable. An
SRAM read is followed through to the register that takes the data, as if
the address reached it directly.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Expected verdict
   * - ``make rdc-check``
     - ``RDC_COPY/design.json`` of a copy with ECO 3
     - PASS
   * - ``make rdc-check-before``
     - releases 1.2 and 2.1
     - FAIL, with every line of ``tests/cases/reset_crossings/delivered.txt``
   * - ``make checks-bad``
     - ``tests/cases/reset_crossings``
     - ``safe`` passes, ``unsafe`` fails with three pairs, ``unknown_reset``
       cannot run

The check fails when it cannot run: a missing source, an elaboration
error, no registers, a clock that does not reach a clock pad, a reset
that reaches anything but a pad reset through these structures, an
unsupported register type or a kit cell inside a data path. It judges
assertion only. Reset release, test mode, the ports to the matrix and the
chip, the words held in the SRAMs and the synthesized netlist are not
checked, and a path counts even where the logic blocks it in every
reachable state. The findings on releases 1.2 and 2.1 are in
``runs/reset_crossings.rst``. The check passes on releases 1.3 and 2.2.

Floorplan
---------

Partition
~~~~~~~~~

The two SRAMs (685.49 x 219.77 um each) stand side by side along the
partition's south edge. They are flipped so that their pins face north
toward the logic, and are never rotated, because their Metal4 supply bars
must stay vertical (see Power). An 80 um gap between them takes the
partition's 116 top-facing pins and the wiring from them into the
partition. On every second track of Metal2 and Metal4 the pins need about
56 um. The width is therefore 2 x 685.49 + 80 = 1451 um plus about 5 um of
margin on each side, about 1460 um.

Inside, merge 0, SRAM 0 and double columns 0 to 7 form the west half, and
merge 1, SRAM 1 and double columns 8 to 15 the east half. The arbiters and
packers fill the band under the north edge. The merges sit above their
SRAMs, and each buffer's read logic and ``DOUT`` registers sit at its
SRAM's pin edge. Double column d's 51 pins lie in the d-th sixteenth of the
north edge, west to east, so each double column has 91.25 um (190 Metal2
tracks) for its 51 pins.

The height follows from the area. The first outline uses the estimate
below, and the first synthesis replaces it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Cells
     - 16,000
     - estimate at ``STAGING_DEPTH`` 2
   * - Scan flops
     - about 4,400
     - age matrices 1,920, matrix port registers 816, staging 1,024,
       arbiter state about 300, merges, matcher and counters about 350
   * - Routed cell area
     - 0.46 mm2
     - 4,400 x 69 um2 (``sg13g2_sdfrbp_1``) = 0.30 mm2, and 11,600 cells
       of about 14 um2
   * - Core outside the SRAMs
     - 0.885 mm2
     - 0.46 mm2 at 52% utilization
   * - SRAMs
     - 0.301 mm2
     - 2 x 685.49 x 219.77 um
   * - Partition
     - 1.19 mm2
     - sum of the two rows above
   * - Height
     - about 815 um
     - 1.19 mm2 / 1460 um
   * - At ``STAGING_DEPTH`` 3
     - 1.26 mm2, about 863 um
     - 512 more staging flops

The first synthesis replaced the estimate. The partition synthesizes to
33,556 cells and 5,891 flip-flops at ``STAGING_DEPTH`` 2, twice the
estimate, while its cell area (0.52 mm2) is close to it, because most cells
are small gates and inverters. Depth 1 would halve the staging but misses
the column figure (R4 in the design review), so the depth stays 2. The
estimate also predates the matcher's per-crossing pointer record (S3), one
10-bit write pointer for every 16 crossings, which adds 160 flip-flops to
each buffer.

The outline is sized from the netlist. Scan flops replace every register,
and the clock trees, timing and design repair, port buffers and hold
buffers add a further share once the block is routed. We measured that
share on the first routed partition: 645,881 um2 of routed cells against
607,862 um2 synthesized with scan, or 6.3%. The floorplan multiplies the
netlist's area by 1.063 before it applies the 52% target.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Synthesized cells
     - 522,353 um2
     - 33,556 cells
   * - Scan growth
     - 85,509 um2
     - 5,891 x (63.50 - 48.99 um2)
   * - Expected routed cells
     - 646,157 um2
     - (522,353 + 85,509) x 1.063
   * - Core outside the SRAMs
     - 1,242,610 um2
     - 646,157 / 0.52
   * - Core
     - 1451.04 x 1065.96 um
     - (1,242,610 + 301,300) / 1451.04 um, rounded up to 282 rows
   * - Partition
     - 1460.64 x 1073.52 um
     - 4.80 um margins at the sides, 3.78 um at top and bottom

The routed partition must lie within 51% to 53%. Below that the core is
larger than its logic needs, and the strip under the partitions at the top
narrows for nothing. Above it the logic loses the routing room that the
target leaves. The routed partition of ``runs/closure.rst`` holds 647,601 um2
of cells over 1,245,450 um2, which is 52.00%.

Top
~~~

Four partitions of 1460.64 um with channels of 39.84 um (83 sites) make the
die 5962.08 um wide, and a 3:1 aspect gives 1988.28 um on the row grid. The partitions
sit flush with the north edge in column order, so the top's matrix ports
lie exactly on the partitions' pins.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Die
     - 5962.08 x 1988.28 um
     - four partitions, three channels, 3:1
   * - Monitor keep-out
     - 894.32 x 795.32 um
     - 15% of the width, 40% of the height, centred on the south edge
   * - Gap between keep-out and partitions
     - 119.44 um
     - 1988.28 - 1073.52 - 795.32 (the plan's first estimate was 380 um)
   * - West and east bands
     - 2533.88 x 914.76 um each
     - beside the keep-out, under the partitions

The keep-out is clear of cells, wires and straps on every layer. The gap
above it carries the top's east-west wiring: the ``clk_ro`` trunk, the
crossing and configuration signals from the west band, and the four hit
ports toward the frame builder in the east band. A taller partition narrows
this gap, because the die's width is fixed by the SRAMs and its height by
the aspect ratio.

The west band holds the clock, reset, test and command pins, the counter,
the command decoder, the configuration and the crossing FIFO. The east band
holds the frame builder, the derandomizer's two SRAMs with their pins
toward the logic, and the link with its pins.

Size of the block
~~~~~~~~~~~~~~~~~

The requirements plan about 75,000 placed cells: 16,000 in each partition
and 11,000 at the top. The block as built is more than twice that. The
partition's count comes from its many small gates, as explained above, and
the clock trees and repair add about 5,600 cells to each partition once it
is routed. Placed cells are counted on the routed databases of
``runs/closure.rst`` without fill, decap and antenna diodes (the kit has no
tap cells).

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Placed cells
     - Placed cell area
   * - Partition, each
     - 16,000
     - 33,556
     - 39,145
     - 647,601 um2
   * - Top, own logic
     - 11,000
     - 7,746
     - 10,886
     - 209,897 um2
   * - Block, four partitions and top
     - 75,000
     - 141,970
     - 167,466
     - 2,800,301 um2
   * - Partition, each, after ECO 1
     - 16,000
     - 34,187
     - 39,914
     - 659,866 um2
   * - Top, own logic, after ECO 1
     - 11,000
     - 7,756
     - 10,915
     - 210,323 um2
   * - Block after ECO 1
     - 75,000
     - 144,504
     - 170,571
     - 2,849,787 um2

ECO 1 lays its patch into the routed release 1.0 (``runs/eco1.rst``), so
the partition's outline stays and its utilization rises from 52.00% to
52.98%, inside the window of 51% to 53%.

The sign-off limits count synthesized cells against twice the estimates
(32,000 and 22,000), and their size check allows 1.5 times that, so both
levels pass it.

Power
-----

A partition routes signals on Metal1 to Metal5 and carries its grid on
Metal5 and TopMetal1, with its supply pins on TopMetal1. Over the rows both
layers run vertically. The TopMetal1 straps are 2.2 um wide and repeat
every 75.6 um for each net, with ``VDD`` and ``VSS`` 37.8 um apart, and a
Metal5 strap of the same width and net lies under each of them. The grid
builder joins the Metal1 rails to Metal5 wherever they cross, and Metal5
to TopMetal1 along the whole length of each pair. We had planned Metal5
horizontal, but horizontal straps would run parallel to the rails, which
the builder cannot join to them, so the partition's horizontal direction
is left to the rails and to the top's TopMetal2 straps.

Metal5 takes TopMetal1's width, pitch and offset. A vertical Metal5 strap
cuts every horizontal Metal5 track where it stands, so there is one under
each TopMetal1 strap, where the builder joins it to both the rails and
TopMetal1. More Metal5 straps between them would be fed only through the
rails and would not shorten a rail's path to the nearest strap of its net,
which stays at most 37.8 um. With rails of that length the partition's
static drop stays near 0.1%, well inside its share of 1.5%.

The regular straps put only a ``VDD`` strap across the rows of the gap
between the SRAMs, where the clock roots and the top-facing pins are. A
``VSS`` pair on Metal5 and TopMetal1 therefore runs halfway between that
strap and the ``VSS`` strap at the gap's west edge (x = 717.7 um). Over
each SRAM, horizontal Metal5 straps (2.0 um every 20 um) cross its
vertical Metal4 bars (``VDD!``, ``VDDARRAY!``, ``VSS!``) and reach the
TopMetal1 straps above. A rotated SRAM would turn its bars parallel to the
straps and leave it unpowered (R10).

The top routes signals up to TopMetal1 and carries power on TopMetal2
(horizontal), joined to the partitions' TopMetal1 pins. The supply enters
at the south edge, west and east of the keep-out, and TopMetal2 alone could
not carry it north. Vertical TopMetal1 straps in the west and east bands and
in the channels therefore take the current from the south edge up to
TopMetal2 (R9). Each of these straps that begins near the south edge ends
at the die's edge in a supply pin, and the chip's supply meets the block on
those pins. The channels alone were too narrow for four partitions: the
first routed top dropped 5.1%. So under every TopMetal1 supply strap of a
partition, a 12 um band strap of the same net runs up from the south edge
and joins the partition's strap through a TopMetal2 pad at the partition's
edge (``runs/top_power_grid.rst``).

The static IR drop limit of 3% per rail is split as 1.5% for the top and
1.5% for each partition. A cell in a partition sees the top's drop from the
feed points to the partition's pins plus the partition's own drop from its
pins, so the two add.

Test
----

Scan flops replace every register after the floorplan. Each partition has
4 chains of about 1,470 flops, and the top has 4 chains of about 520. They
come out as ``scan_in[19:0]`` and ``scan_out[19:0]``, chains 0 to 15 from
the partitions (partition P has 4P to 4P + 3) and 16 to 19 from the top.
``test_mode`` selects ``clk_scan`` at the roots and bypasses the reset
synchronizers, and ``scan_en`` opens the clock gates.

Two rules apply when chains are stitched. A step from a register on an
earlier tree to one on a later tree (from ``clk_bx`` or ``clk_link`` to
``clk_ro``) goes through a lockup latch, because the trees differ by about
2.3 ns in shift and the step would miss hold by about 2 ns (R13). No chain
ends on a synchronizer's first stage, because the scan-out wire would load
the node that has to settle before the second stage. The SRAMs are not
scanned, and their BIST ports are tied off in the wrapper.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Checked by
   * - Utilization in the partitions
     - 52%, routed within 51% to 53%
     - own script
   * - Channels between partitions
     - at most 40 um
     - own script
   * - Hold buffers, each level
     - under 8% of cell area
     - own script
   * - Setup uncertainty
     - 3% of each period
     - sign-off
   * - Hold uncertainty
     - 50 ps
     - sign-off
   * - OCV
     - 5% early and late
     - sign-off
   * - ``clk_ro`` insertion and skew
     - 5.1 ns, 0.6 ns over both levels
     - own script
   * - ``clk_bx`` and ``clk_link`` insertion and skew
     - 2.7 ns, 0.5 ns
     - own script
   * - Static IR drop
     - 1.5% per level
     - sign-off
   * - Cells at synthesis
     - at most 1.5 x 32,000 per partition, 1.5 x 22,000 at the top
     - sign-off

Utilization counts standard cells without fill, decap and taps over the
core less the SRAM footprints. Hold-buffer area is the area of the cells
that hold repair inserted over that of all standard cells.

Speed grade G140
----------------

The grade G140 runs ``clk_ro`` at 140 MHz (7.142 ns) at the slow corner,
with release 1.1's function. It lifts a double column's cap from 29.5 to
35 Mhits/s and a partition's absorption from 236 to 280 Mhits/s. ``clk_bx``,
``clk_link``, ``clk_scan``, the link and every matrix port budget stay as
they are, and release 1.x stays the 118 MHz product. The grade is built
afresh at both levels, from synthesis to GDS, from the same sources: the
1.0 RTL with ECO 1's patches and the grade's clock patch
(``g140/clock.patch``), which sets the period in the design descriptions.
A timing change of the RTL would be a patch of the grade's own, but no path
of the grade called for one (``runs/g140.rst``). The specification of the
grade's function is in the interface document, section "Speed grade G140".

Clocking of the grade
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
   * - ``clk_ro``
     - 7.142 ns
     - 0.215 ns
   * - ``clk_bx``, ``clk_link``, ``clk_scan``
     - as in release 1.1
     - as in release 1.1

Insertion and skew targets do not depend on the period and stay as above.
Shift and capture run on the 50 ns scan clock, so their constraints are
those of release 1.1. The functional constraints are
``constraints/eoc_partition_g140_func.sdc`` and
``constraints/eoc_top_g140_func.sdc``.

The 8 ns bound of release 1.x lay just under its 8.474 ns period. At
7.142 ns a Gray pointer that moves every ``clk_ro`` cycle could change twice
within 8 ns, so the receiving side could sample a value that was never
written. Every crossing bound of the grade is therefore derived again. The
grade's limits hold all of them to 7.0 ns at most.

.. list-table::
   :header-rows: 1

   * - Crossing
     - What crosses
     - Fastest change at the source
     - Bound
     - Reason
   * - ``clk_ro`` to ``clk_link``
     - derandomizer write pointer (Gray)
     - every 7.142 ns cycle
     - 7.0 ns
     - the bits must land within one write cycle of each other
   * - ``clk_ro`` to ``clk_bx``
     - crossing FIFO read pointer (Gray)
     - every 7.142 ns cycle
     - 7.0 ns
     - the same
   * - ``clk_link`` to ``clk_ro``
     - derandomizer read pointer (Gray)
     - once in two 10 ns cycles
     - 7.0 ns
     - under the source's 20 ns, held to the grade's 7.0 ns ceiling
   * - ``clk_bx`` to ``clk_ro``
     - crossing FIFO write pointer and entries, configuration word and toggle
     - once a 25 ns crossing
     - 7.0 ns
     - the entries and the word are read only after the synchronized pointer
       or toggle has passed them, one ``clk_ro`` cycle later at the least
   * - pad resets to their synchronizers
     - ``rst_bx_n``, ``rst_ro_n``, ``rst_link_n``
     - asynchronous
     - 7.0 ns
     - the release reaches every first stage within one ``clk_ro`` cycle
   * - ``clk_bx`` to ``clk_ro`` in a partition
     - scan chain step through its lockup latch, used in shift only
     - not in functional mode
     - 7.0 ns
     - kept as a crossing, under the same ceiling

The partition's budgets toward the top on ``clk_ro`` are half the period
each side, 3.5 ns of input and output delay in functional mode, in place of
4.2 ns.

The SRAM read path binds harder. Clock to ``DOUT`` is 6.62 ns at the slow
corner and 6.95 ns with the 5% late derate, against 6.93 ns of period less
uncertainty, so without the early SRAM clock the path would fail before the
register's setup. The grade's partition tree takes the SRAM clock pins
0.745 ns (slow corner) ahead of the mean of the ``clk_ro`` registers, and
sign-off leaves 0.348 ns on ``DOUT`` into ``read_word_q``, the partition's
worst setup path. The SRAMs' address, data and enable paths have several
nanoseconds to spare.

Rates and memory of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A crossing lasts 3.5 cycles, so a saturated buffer takes 3.5 words a
crossing and its 512 words hold about 146 crossings, against 173 at
118 MHz. The plan estimated that a saturated buffer holds about ``LATENCY``
+ 29 crossings at the reset settings and fills from a ``LATENCY`` of about
117. The grade's probes measured ``LATENCY`` + 37 and 110, and the
specification gives the measured figures. The scan reads and is written one
word a cycle, so its cost in crossings is about that of release 1.1, while
the fixed latencies in cycles become shorter in crossings. The worst merge
wait is 144 cycles, 41.1 crossings at a staging depth of 2, so with the 3
crossings of offset, synchronizer and pipeline a hit can trail its stamp by
about 45 crossings, and ``SETTLE >= 56`` stays. The derandomizer absorbs
1024 / (1 - 50 / 140) = 1,593 words while the link drains. A frame of a
window whose every buffer is written at the full rate would hold about
8 x 3.5 x 8 + 6 = 230 words, so about 7 such frames would queue before the
frame builder waits. In the probe the four partitions' triggers were
truncated first by the shared frame builder, frames held about 187 words,
and the wait came with 5 whole frames queued.

Floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.1's partition width, its pins and their order.
Laid out in release 1.1's 282 rows, its cells came to 53.09%, outside the
window of 51% to 53%, so the partition grows in height alone, by whole
rows, to the least that gives 52%: 286 rows, where the routed partition
holds 51.98%. The partition is 1460.64 x 1088.64 um (1,590,111 um2, under
the grade's cap of 1,660,000 um2), and the top grows by the same 15.12 um to
5962.08 x 2003.40 um (11,944,431 um2, under 12,230,000 um2). The keep-out
stays 15% of the width and 40% of the height, 894.32 x 801.37 um. The
partitions' north pins and the feed points on the south edge keep their x
positions.

Open items
----------

Two hit losses without the truncated bit are known and not fixed
(specification, Known faults of the grade). The next release takes their
fixes, after the conflict between the two fixes and the locked testbench's
``late_quiet`` run is settled.

.. list-table::
   :header-rows: 1

   * - Fault
     - Release 1.0 (8.474 ns)
     - Release 1.1 (8.474 ns)
     - Grade G140 (7.142 ns)
   * - Idle buffer holds the release
     - Reached. 1.0 holds the release at the window start through every
       scan, so the same loads fill a buffer: 23 of 64 one-merge loads at
       ``LATENCY`` 110 and 116 lose hits. At the reset settings its
       ``AGE_LIMIT`` of 80 truncates those triggers instead.
     - Reached away from the reset settings: 21 of the same 64 loads lose
       hits (``one_merge_latency``). The reset settings pass.
     - Reached at the reset settings (``one_merge``,
       ``one_merge_small``).
   * - Start note too old
     - Reached: ``deep_latency`` loses the same 6 hits of the same trigger
       as in 1.1.
     - Reached (``deep_latency``).
     - Reached (``deep_latency``, ``deep_latency_small``).

The fixes in ``g140/fixes/`` are written against release 1.1's matcher and
do not apply to 1.0. The 1.0 figures come from the fault testbench built on
1.0's RTL with ECO 1's testbench patch, which it needs. The end rule itself
stays, so any other way of keeping a buffer full past a later trigger's end
moment can still lose hits untruncated. A trigger that has finished its scan
while others wait behind it holds the release by design, and at the grade's
ratio a buffer fills from ``LATENCY`` 110 even with the release following
the scan. Only the loads above were run.

Functional ECO 2 fixes both faults and the end rule itself, with a buffer
that stops at 511 words and an overlap with the last ended window that no
longer ages (specification, Completeness under a full buffer). A first
patch of 67 registers did not fit, and a smaller one of 53 registers
replaced it. Its function passes every completeness run and the locked
testbench at both periods. Release 2.1's ECO lays out at 52.75%, and its
partition is signed off and its top open on the two tool rows alone.
Release 1.2's ECO meets timing after recovering 10,837 um2 from release
1.1's partition but ends 0.08 points over the utilization window's top, so
it waits for more room (``runs/eco2.rst``). Neither release has been made
from a clean checkout yet.
