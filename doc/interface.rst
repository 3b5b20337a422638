Grayling-EOC interface
======================

Grayling-EOC reads hits from the 64 double columns (128 columns) of the pixel
matrix,
keeps them for a programmable latency, and sends the hits that a trigger
selects off chip as frames on a 22-lane link. This document gives what is
seen at the ports of ``eoc_top`` and of the hardened partition
``eoc_partition``, and every rule that verification needs, for releases 1.3
(8.474 ns) and 2.2 (7.142 ns). Sizes and codes named here are in
``rtl/eoc_pkg.sv``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk_bx``
     - 25 ns
     - crossing counter, command input, timestamp output
   * - ``clk_ro``
     - 8.474 ns
     - partitions, configuration, frame builder, derandomizer write side
   * - ``clk_link``
     - 10 ns
     - derandomizer read side, encoder, link lanes
   * - ``clk_scan``
     - 50 ns
     - replaces all three at their roots while ``test_mode`` is high

The functional clocks are mutually asynchronous. One crossing is one
``clk_bx`` period, so a crossing lasts 2.95 ``clk_ro`` cycles.

Each reset (``rst_bx_n``, ``rst_ro_n``, ``rst_link_n``) is active low and
is released through a two-stage synchronizer of its own clock. Each
partition registers the synchronized ``clk_ro`` and ``clk_bx`` resets once
more, and the top's own ``clk_ro`` units take the same extra stage, so that
every ``clk_ro`` register leaves reset in the same cycle. A port never
accepts a transfer while the logic behind it is in reset.

A reset is asserted asynchronously in most of its own domain's logic. The
counter and the command decoder take ``rst_bx_n`` on a ``clk_bx`` edge, and
each side of the derandomizer takes the other domain's reset on its own
clock. The three functional clocks must therefore run while any reset is
low, and ``rst_link_n`` must be held low for at least 10 ns. What each reset
alone does is given in "Resets of one domain".

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_bx``, ``clk_ro``, ``clk_link``, ``clk_scan``
     - in
     - 1
     -
     - clocks
   * - ``rst_bx_n``, ``rst_ro_n``, ``rst_link_n``
     - in
     - 1
     -
     - resets, active low
   * - ``cmd``
     - in
     - 4
     - ``clk_bx``
     - trigger bit [3] and command symbol [2:0], one per crossing
   * - ``link_data``
     - out
     - 16
     - ``link_clk``
     - half of a 32-bit word, upper half first
   * - ``link_check``
     - out
     - 6
     - ``link_clk``
     - SEC-DED check bits of ``link_data``
   * - ``link_frame``
     - out
     - 1
     - ``link_clk``
     - high with the upper half of a frame header
   * - ``link_clk``
     - out
     - 1
     -
     - ``clk_link`` inverted, so that its rising edge is in mid-eye
   * - ``pP_mx_clk`` (P = 0 to 3)
     - out
     - 1
     -
     - ``clk_ro`` forwarded to the matrix above partition P
   * - ``pP_mx_ts``
     - out
     - 8
     - ``clk_bx``
     - Gray-coded crossing count for the pixels to latch
   * - ``pP_mx_req``
     - in
     - 256
     - ``pP_mx_clk``
     - region requests, bit ``16*d + r`` for region r of double column d
   * - ``pP_mx_ack``
     - out
     - 256
     - ``pP_mx_clk``
     - region acknowledges, same order
   * - ``pP_mx_bus``
     - in
     - 304
     - ``pP_mx_clk``
     - 19-bit bus of double column d at bits ``19*d +: 19``
   * - ``test_mode``
     - in
     - 1
     -
     - selects ``clk_scan`` and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - ``clk_scan``
     - chains 0 to 15 in the partitions (4 each, partition P has chains
       4P to 4P+3), 16 to 19 in the top

A double column's bus carries the pixel index in [3:0], the Gray timestamp
that the pixel latched in [11:4], the charge in [17:12] and valid in [18].

Partition ports
---------------

``eoc_partition`` has the matrix ports of one partition without the ``pP_``
prefix (``mx_clk``, ``mx_ts``, ``mx_req``, ``mx_ack``, ``mx_bus``), and
these toward the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_ro``, ``clk_bx``
     - in
     - 1
     -
     - clocks
   * - ``rst_ro_n``, ``rst_bx_n``
     - in
     - 1
     -
     - resets, already released synchronously by the top
   * - ``cfg_mask``
     - in
     - 16
     - ``clk_ro``
     - bit d high masks double column d; static
   * - ``cfg_latency``, ``cfg_window``, ``cfg_settle``, ``cfg_age_limit``
     - in
     - 8 each
     - ``clk_ro``
     - trigger matching settings; static
   * - ``bx_strobe``
     - in
     - 1
     - ``clk_ro``
     - one cycle per crossing, with the next three signals valid
   * - ``bx_now``
     - in
     - 8
     - ``clk_ro``
     - binary crossing count of this crossing, held between strobes
   * - ``bx_trigger``
     - in
     - 1
     - ``clk_ro``
     - an accepted trigger at crossing ``bx_now``
   * - ``bx_clear``
     - in
     - 1
     - ``clk_ro``
     - the counter restarted at 0 with this crossing
   * - ``bx_gray``
     - in
     - 8
     - ``clk_bx``
     - Gray count from the crossing counter
   * - ``hit_valid``, ``hit_word``, ``hit_last``
     - out
     - 1, 32, 1
     - ``clk_ro``
     - one word per cycle at most; ``hit_last`` marks an end word
   * - ``hit_credit``
     - in
     - 1
     - ``clk_ro``
     - one pulse for each word the top has taken out of its FIFO
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - ``clk_scan``
     - scan chains; ``scan_out`` is tied low in the RTL and driven once
       the chains are stitched

The partition registers ``bx_gray`` on ``clk_bx`` and drives that register
to ``mx_ts``. The pixels therefore see count n from the second ``clk_bx``
edge after the counter took the value n, and a hit latched during crossing
n + 1 carries the stamp n. ``cfg_latency`` absorbs this fixed offset.

Matrix handshake
----------------

Each double column has one arbiter, running on ``clk_ro``. Edges below are
``clk_ro`` edges at the partition's port registers.

1. A region raises its request. The request is registered at the north edge,
   and the arbiter sees it one edge later.
2. The arbiter raises the acknowledge at edge k. The matrix drives the bus
   from edge k + 1.
3. The bus register is taken at edge k + 2 and at no other edge.
4. The acknowledge falls at edge k + 3, which resets the region in the matrix.
   The next acknowledge of that double column can rise at edge k + 4.
5. The region is not granted again until its request has been seen low
   after its acknowledge fell.

A double column thus delivers at most one hit every 4 cycles (29.5 Mhits/s).
If valid is low in the capture slot, the grant is empty: nothing is written,
and the partition counts it.

Requests are served first come, first served, by the order in which the
arbiter first saw them high. Requests first seen in the same cycle are served
in ascending region index. A request that falls before its grant is dropped
and gets no grant. The grant for edge k is decided from the requests
registered at edge k - 2, so a request first registered low at edge k - 1 is
still acknowledged at edge k. The arbiter grants only while the double
column's staging buffer (``STAGING_DEPTH`` entries) has a free entry,
counting the grant in progress.

Masking and unmasking
~~~~~~~~~~~~~~~~~~~~~

``cfg_mask`` bit d set stops new grants in double column d at once. A grant
already under way completes, and its hit is staged and sent as usual. The
column's clock is then stopped once no acknowledge is high, its staging
buffer is empty, and every region that was acknowledged has been seen with
its request low. Until the clock stops, the arbiter goes on recording
requests in arrival order exactly as when unmasked, but grants none of them.
While the clock is stopped, requests are not seen. All acknowledges of a
masked column stay low, and no hit is taken from it.

When the bit is cleared, every region whose request is high in the first
cycle after the clock restarts is acknowledged once through the normal
handshake, and its hit is discarded and counted as a discarded grant, because
its timestamp may have wrapped. These discarded grants come before any hit of
the column is sent again, in first come, first served order: regions recorded
before the clock stopped come first, in the order in which they were
recorded, and regions whose requests rose while the clock was stopped follow
in ascending region index, since they are all first seen in the cycle after
the restart. A region whose request falls while the clock runs gets no
grant. The stopped arbiter sees nothing, so a recorded region whose request
falls and rises again while the clock is stopped keeps its recorded place,
and one whose request is low at the restart gets no grant. Regions that raise
a request later are served normally. Clearing the bit before the clock has
stopped has the same outcome.

The column's clock gate is what makes a masked column cost no power, and it
cannot stop the clock in the middle of a handshake. Requests that arrive in
that interval are therefore recorded, and their order is kept, rather than
cut off by extra gating at the mask.

Words
-----

Every word is 32 bits, with its type in [31:28].

.. list-table::
   :header-rows: 1

   * - Type
     - Code
     - [27:0]
   * - hit
     - ``4'h1``
     - [27:26] partition, [25:22] double column, [21:18] region, [17:14]
       pixel, [13:6] binary timestamp, [5:0] charge
   * - end of trigger
     - ``4'h2``
     - [27:26] partition, [25] truncated, [24] flushed, [23:16] trigger
       crossing, [15:8] lost hits, [7:0] empty and discarded grants
   * - frame header
     - ``4'hA``
     - [27:20] trigger crossing, [19:12] frame number, [11:4] triggers
       refused since the previous header, [3:0] zero
   * - frame trailer
     - ``4'hB``
     - [27:20] trigger crossing, [19:8] hit words in the frame, [7:0]
       frame number
   * - idle
     - ``4'h0``
     - zero; the whole word is zero

The partition drives zero in the partition field. The frame builder puts the
number of the FIFO that the word came from there. The counts in an end word
are those since the partition's previous end word, and saturate at 255. The
hit count in a trailer saturates at 4095, and the refusal count in a header
at 255. The frame number counts accepted triggers from 0 after the
``clk_ro`` reset and wraps at 256.

Commands
--------

``cmd`` is sampled at each ``clk_bx`` edge. A symbol presented while the
counter holds n is sampled at the edge that ends that crossing and belongs to
crossing n. ``cmd[3]`` is the trigger bit and is read in every crossing,
whatever ``cmd[2:0]`` carries, so a trigger never waits behind a
configuration packet.

.. list-table::
   :header-rows: 1

   * - ``cmd[2:0]``
     - Meaning
   * - ``000``
     - idle
   * - ``001``
     - counter clear
   * - ``010``
     - start of a configuration packet
   * - ``011``
     - reserved, treated as idle
   * - ``1dd``
     - data symbol carrying the two bits dd, high bit first

A configuration packet is a start symbol followed by exactly 12 data
symbols: the 8-bit address, then 16 data bits, most significant first. The
write is made when the twelfth data symbol arrives. A symbol other than a
data symbol before that abandons the packet. A clear that abandons a packet
still clears the counter, and a start symbol begins a new packet. Data
symbols outside a packet are ignored. Writes to unlisted addresses are
ignored.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits used
     - After reset
   * - ``0x00`` to ``0x03``
     - ``MASK_P0`` to ``MASK_P3``, masked double columns of partition P
     - 16
     - 0
   * - ``0x04``
     - ``LATENCY``, crossings from a hit to its trigger
     - 8
     - 100
   * - ``0x05``
     - ``WINDOW``, crossings a trigger selects
     - 8
     - 8
   * - ``0x06``
     - ``SETTLE``, crossings a late hit can trail its stamp
     - 8
     - 56
   * - ``0x07``
     - ``AGE_LIMIT``, crossings a trigger can stay open
     - 8
     - 87

The registers are on ``clk_ro`` and are reset by ``rst_ro_n`` alone. A write
crosses from ``clk_bx`` through a held address and data word and a toggle
synchronizer, and takes effect within 8 ``clk_ro`` cycles of the last data
symbol's edge. The settings are legal when

- ``WINDOW >= 1`` and ``SETTLE >= 56``,
- ``WINDOW + SETTLE <= 127``,
- ``LATENCY + AGE_LIMIT <= 230``, and
- ``LATENCY + AGE_LIMIT - WINDOW - SETTLE <= 123``.

With other values the outcome is free. A setting should be changed only while
no trigger is open.

The last two rules keep every comparison inside the 8-bit count. Stamps are
only compared with a window, and ``bx_now`` only with a window's end plus
``SETTLE`` and with the trigger crossing, so those differences must stay
under 128 crossings while the trigger is open. The record of write pointers
in the latency buffer spans 240 crossings, which bounds how old a window start
can be. The reset value of ``AGE_LIMIT`` is the largest that the last rule
allows at the reset ``LATENCY``, ``WINDOW`` and ``SETTLE``. It leaves a trigger
87 crossings to finish, which covers a scan with both latency buffers written
at the full rate (see "Trigger matching").

The minimum of 56 for ``SETTLE`` comes from the merge's share. With all
eight double columns of a merge busy, each is served once in 8 cycles, so a
hit can wait behind 15 regions and ``STAGING_DEPTH`` staged words and then
for its own turn, at 8 cycles each: 144 cycles at a depth of 2 and 152 at 3,
or 49 and 52 crossings. The stamp offset, the synchronizer and the pipeline
add 3 crossings, which gives 55, and 56 keeps one crossing in hand.

Crossing counter and time
-------------------------

The counter counts crossings on ``clk_bx`` modulo 256 and broadcasts its
Gray code on ``bx_gray``. For every crossing it writes one entry into the
crossing FIFO: the 8-bit count, the trigger bit and the clear flag. The
``clk_ro`` side takes one entry at a time and presents it for one cycle as
``bx_strobe`` with ``bx_now``, ``bx_trigger`` and ``bx_clear``. ``bx_now``
is loaded from the entry and never counted on the ``clk_ro`` side, so from
the first entry after any reset it agrees with the stamps.

A clear symbol sampled in crossing n makes the counter 0 in crossing n + 1,
and that crossing's entry carries the clear flag. The first entry after
``rst_bx_n`` is released carries count 0 and the clear flag too, so a reset
of ``clk_bx`` alone acts on the ``clk_ro`` side as a clear.

Triggers
--------

A trigger bit sampled in crossing T, with ``bx_now`` = T, selects the hits
whose stamps lie in its window, ``[T - LATENCY, T - LATENCY + WINDOW - 1]``
modulo 256. The top accepts the trigger only while every partition has fewer
than ``TRIGGER_QUEUE_DEPTH`` (8) accepted triggers that have not yet ended,
as counted by end words taken from its FIFO, and while the frame builder's
own queue, which holds 8 accepted triggers whose headers are not yet written,
has room. An accepted trigger goes to all four partitions on ``bx_trigger``
and gets a frame. A refused trigger is counted and reported in the next
frame header, and never gets a frame.

Each partition ends every accepted trigger with exactly one end word, in the
order in which the triggers were accepted.

Trigger matching
~~~~~~~~~~~~~~~~

Each merge writes its words into its latency buffer in arrival order.
Arrival order differs from stamp order by up to ``SETTLE`` crossings, and a
word can be written up to 2 crossings before the ``bx_now`` of its stamp
arrives on ``clk_ro``. For the oldest open trigger, each buffer's matcher
reads from a word written before the window's first word could be written and
sends every word whose stamp is inside the window. A buffer has finished the
trigger when it reads a word stamped later than the window's end plus
``SETTLE``, or when ``bx_now`` has passed the window's end plus ``SETTLE`` and
every word written by then has been read. Once both buffers have finished,
the partition sends the end word.

Stamps travel as 8 bits, but inside the partition each hit and each window
start carries a ninth bit. The packer adds it when it captures the hit, from
the hit's age at that moment (``bx_now`` less the stamp, where a stamp up to
2 crossings ahead counts as current), and window starts take it from the
crossing count. A hit that waited up to 253 crossings in the matrix
therefore compares exactly with every window, however long it then waits in
staging or in the buffer, as long as it is written less than 500 crossings
after its stamp. A word more than 240 crossings old when it is written is
not kept, since no open or later trigger can select it, and it is not
counted. For example, a hit of crossing 89 that is captured in crossing 298
stays 200 crossings ahead of the window of crossings 289 to 358, although
that window's 8-bit stamps (33 to 102) hold its own, and it is never sent
with that window.

Rules that decide where a hit goes:

- A hit goes out at most once, with the oldest accepted trigger whose window
  holds its stamp.
- A hit that is inside the window of a trigger that has already ended is not
  sent. If the matcher reads a hit of the recorded ended window that no
  trigger sent, it counts it once in the lost field (see "Overlapping
  windows").
- A hit inside an open window waits for credit, and is never dropped for lack
  of it.
- A hit that no open or later trigger can select is released from the buffer
  without being read. Such hits are expected and are not counted.
- A trigger whose scan has not finished ``AGE_LIMIT`` crossings after T is
  truncated. It reads nothing more and sends only the words already queued for the hit
  port, and its end word has the truncated bit set. A trigger that reaches
  the age limit while still queued is truncated the same way and reads
  nothing. A trigger that has finished its scan and waits only for credit
  to send its end word is not truncated, since it has sent or queued every
  word of its window.
- Whatever ``AGE_LIMIT`` says, a trigger is truncated once ``bx_now`` is 124
  crossings past its window's end plus ``SETTLE``, so no comparison wraps.

With no hit delayed beyond ``SETTLE`` and no truncation, a frame holds
exactly the hits whose stamps lie in its window and in no earlier ended
window. The order of hits inside a frame is free.

A buffer that is full stops its merge. The merge then stops taking staged
words, the staging buffers fill, and the arbiters stop granting, so hits
wait in the matrix and none is lost there. A buffer releases words without
reading them, so its read port is used only by the matcher's reading.

Settings changed between triggers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A trigger is matched with the settings that stand while it is open. The
matcher records an ended window with the ``WINDOW`` it was selected
with, so a change between triggers never moves a window that has ended. For
example, a trigger selects stamps 176 to 246 with ``WINDOW`` 71, it ends,
and ``WINDOW`` is written to 8. The next trigger selects stamps 246 to 253,
shares only stamp 246 with the ended window, and sends no hit stamped
246. The same holds when a raise of
``LATENCY`` starts the new window before the ended one.

A trigger whose window ends before the recorded one leaves the record as it
is, wherever its window starts, so the record is the ended window that ends
latest. For example, trigger Z selects stamps 124 to 194 and ends,
``WINDOW`` is written to 8, and trigger A selects 164 to 171. Z stays
recorded, and trigger B, which selects 174 to 181, sends none of Z's hits.
Likewise, trigger Y selects stamps 76 to 91 at ``LATENCY`` 100 and ends,
``LATENCY`` is written to 140, and trigger A selects 60 to 75 or 66 to 81.
Y stays recorded, and trigger B, which selects 82 to 97, sends none of Y's
hits.

While no trigger is queued, the buffers release every word that the current
``LATENCY`` no longer needs. After a raise of ``LATENCY`` the next trigger's
window can therefore start before the release pointer. When that trigger
becomes the oldest open one, each buffer moves its release pointer back to
its note of the group of 16 crossings that holds ``T - LATENCY - 2``,
provided that fewer than 507 words have been written since that note when
the trigger starts, and
the scan reads those words as usual. It goes back no further than the
furthest word that the scan of an ended trigger reached, because that scan
may have sent the words before it. Where the note lies further back, or
the words may have been written over, the scan starts at that word or at
the release pointer and the trigger's end word carries the truncated bit,
whatever the scan finds. The same holds for each later trigger whose note
still lies behind the release pointer. At the full write rate 507 words
take about 172 crossings at 8.474 ns and 145 at 7.142 ns.

The matcher also keeps, for each of the 16 crossings before the recorded
window's start, whether another ended window holds it, and no trigger sends
a hit stamped in such a crossing. A trigger whose note does not lie behind
the release pointer starts its window at most 15 crossings before the
window start of every ended trigger that did not expire in the queue, as
long as a word was written between the two notes, because the release
pointer does not go back past the note that such a trigger's own start
took. Where the notes are equal, or the ended trigger expired in the queue
and so left the release pointer where it was, a window can start further
back. There the matcher no longer tells which ended window holds a stamp.
It does not send a word that lies before the furthest word that an ended
trigger's scan reached and whose stamp lies more than 16 crossings before
the recorded window's start, and the trigger's end word then carries the
truncated bit. A trigger whose window starts more than 16 crossings before
the recorded one after a raise of ``LATENCY`` can therefore end truncated
even when no ended window held those words. A hit of an older window that
was delayed beyond ``SETTLE``, and so written after that furthest word, can
still go out with the later trigger.

Scan cost
~~~~~~~~~

The matcher notes each buffer's write pointer every 8 crossings, and a scan
starts at the last note taken before the window's first word could be
written, ``T - LATENCY - 2``. Each stored word carries the low bits of the
crossing in which it was written, so the scan stops exactly at the first word
written after ``bx_now`` passed the window's end plus ``SETTLE``. At the full
write rate of one word per cycle (2.95 words per crossing) a buffer therefore
reads the words of ``WINDOW + SETTLE + 3`` to ``WINDOW + SETTLE + 10``
crossings, 198 to 219 words at the reset values. In-window words wait in a
2-entry queue for the hit port, which both buffers share, and a word that
finds its queue full is read again later.

With every double column of a partition saturated and the reset settings,
a scan took 69 to 76 crossings from its trigger with one buffer at the full
rate and 76 to 84 crossings with both, over 16 phases of the trigger
crossing (run record of ECO 1). The end word follows within a few cycles, at
up to 85.4 crossings in the bench's saturated run, so about 1.6 crossings
remain to the age limit of 87. Each further in-window word beyond what saturated columns deliver in
one window (about 24 a buffer) lengthens a scan by about one cycle, because
the two buffers share one hit port.

While a trigger is the only one in its partition's queue, the buffers
release the words written before the crossing of the last word that both
buffers have checked, but never a word that a trigger accepted now could
need. A long scan at the full write rate therefore does not fill them and
hold back the hits of the next window. A trigger that has finished its scan
while others wait behind it holds the release point until it ends.

At the reset settings, a trigger that finds no other open trigger in its
partition therefore ends before its age limit when every double column of
that partition is saturated and the other partitions send few hits in the
same frame, and its frame holds every in-window hit that was not delayed
beyond ``SETTLE``. A trigger accepted at least ``AGE_LIMIT`` crossings after
the previous accepted trigger always finds its partition without an open
trigger. The frame builder takes one word a cycle from all four partitions,
so heavy traffic from the others in the same frame slows the hit port of a
saturated partition, and its trigger can then reach the age limit. Triggers that follow one another faster than a scan takes, at the
full write rate, wait in the queue and can reach their age limit there, and
they then end truncated. A window that holds far more hits than saturated
columns deliver, for example when every region of a partition was hit in one
crossing, can also reach the age limit.

Counter clear
~~~~~~~~~~~~~

A clear empties both latency buffers and the partition's trigger queue, and
the merges write into the buffers again at once, however full they were.
The partition then sends one end word with the flushed bit set for each
accepted trigger that it had not yet ended, so every frame still completes
and later frames keep their triggers apart. Words already in the output
register or in the top's FIFOs go into their frames as usual.

Hits in flight at the clear (in the matrix, staging buffers and merges) carry
stamps of the old count. For 128 crossings after a clear, a word whose stamp
is more than ``bx_now`` + 2 is taken as an old hit: it is discarded when
written and counted as lost. A ``rst_ro_n`` ends this watch. An old hit whose
stamp is not above that bound cannot be told apart and is treated as a new
one.

Hit port and credits
~~~~~~~~~~~~~~~~~~~~

The partition sends a word only while it holds credit. It starts with
``HIT_FIFO_DEPTH`` (8) credits after reset, spends one for each word sent,
and regains one for each ``hit_credit`` pulse. The top's FIFO for that
partition has ``HIT_FIFO_DEPTH`` entries, so it never overflows. No ready
signal crosses between the levels.

Frames
------

The frame builder serves one accepted trigger at a time, in order. It writes
the header, then takes words from the four partition FIFOs round robin, one
word per cycle, skipping a FIFO once that partition's end word for this
trigger is in. It forwards hit words and the four end words into the frame
and, once all four end words are in, writes the trailer. A frame is therefore
a header, the hits and end words of the four partitions interleaved, and a
trailer. It waits while the derandomizer is full.

The derandomizer holds 1024 words on two 512 x 32 SRAMs, written on
``clk_ro`` and read on ``clk_link``.

Link
----

The link sends each word as two 16-bit halves on consecutive ``clk_link``
cycles, upper half first, so it carries one word every two cycles. When the
derandomizer is empty, it sends idle words, which are all zero. Lanes change
on the rising edge of ``clk_link``. ``link_clk`` is ``clk_link`` inverted, so
each lane is valid from 2.0 ns before to 1.0 ns after every rising edge of
``link_clk``.

``link_check`` holds a (21, 16) Hamming code with an overall parity bit, in
the scheme of the TRD readout and data flow document (section 7.2.1, Readout
scheme). The 16 data bits take the code positions 3, 5, 6, 7, 9 to 15 and 17
to 21 in order from bit 0. Check bit i (``link_check[i]``, i = 0 to 4) sits at
position 2^i and is the even parity of the data bits whose position has bit i
set. ``link_check[5]`` is the even parity of all 16 data bits and the five
check bits. An all-zero half word has all-zero check bits.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Several regions of one double column request in the same cycle
     - Granted one by one in ascending region index, after every region
       first seen earlier
   * - Staged words of several double columns wait at one merge
     - Round robin, one word per cycle; the order between columns is free
   * - Two trigger windows overlap
     - A hit in the overlap goes out once, with the older trigger
   * - A trigger finds a partition's queue full
     - Refused, counted and reported in the next header; no frame
   * - A latency buffer is full
     - Its merge waits; hits wait in the matrix
   * - A frame builder FIFO is full
     - The partition has no credit and waits; in-window hits are kept
   * - The derandomizer is full
     - The frame builder waits
   * - A clear while a trigger is open
     - One flushed end word from each partition for each open or queued
       trigger; hits in flight handled as stated above
   * - A trigger and a clear in the same crossing
     - The trigger belongs to the old count; the clear in the next crossing
       flushes it
   * - A trigger in the first crossing after a clear
     - It belongs to the new count and is not flushed
   * - A configuration write during an open trigger
     - Free outcome for that trigger
   * - A mask set during a grant
     - The grant completes and its hit is sent; the clock stops only once
       every acknowledged region's request has been seen low
   * - Requests of a masked column, before and after its clock stops
     - None is granted while masked. After the unmasking each region still
       requesting gets one discarded grant: first those recorded before the
       clock stopped, in arrival order, then the others in ascending region
       index
   * - Both latency buffers of a partition find in-window words at once
     - They share the hit port in turn; a word that finds its buffer's output
       queue full is read again, and the order of hits in a frame is free

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - Outcome
   * - ``rst_bx_n``
     - The counter and the command decoder restart, and a configuration
       packet in progress is lost. They take the reset on the second
       ``clk_bx`` edge after the assertion, or on the third when the
       synchronizer resolves late, so every crossing that ends before that
       edge is taken with its entry, trigger and symbol. The crossing that
       ends at that edge loses its entry and trigger, but a packet whose last
       data symbol is sampled there is still written. The crossing FIFO and
       the held configuration word are not cleared. Entries already in
       flight arrive, no entry is written while the reset is low, and the
       configuration registers keep their values. During the reset no
       crossing arrives and no trigger is taken, and ``bx_now`` keeps its
       last count. No end moment or age limit passes, so open triggers wait.
       Hits latched meanwhile carry stamp 0. The first entry after the
       release carries count 0 and the clear flag and acts as a clear, so
       every trigger still open ends with the flushed bit and the buffers are
       emptied.
   * - ``rst_ro_n``
     - Partitions, configuration, the crossing FIFO, the held configuration
       word, the frame builder and the derandomizer's write side restart at
       once. The derandomizer's read side takes the reset through a
       synchronizer that asserts on ``clk_link``, on the second or third
       edge after the assertion, so the derandomizer is emptied. All
       buffered hits, open triggers and frames are lost, a configuration
       packet that completes during the reset is not written, and the frame
       number restarts at 0. Lost counts after the release cover only
       windows of triggers accepted after it. The partitions grant nothing
       until the first crossing after the release has arrived, so requests
       wait in the matrix for up to about 4 crossings. The link finishes
       the word it is sending, can send up to two words already queued, and
       then sends idle words, so a frame on the link can end without its
       trailer. Crossing entries made during the reset are dropped, and
       ``bx_now`` resumes from the next entry's count.
   * - ``rst_link_n``
     - The link sends idle words (all lanes low), and the derandomizer's
       read side restarts at once. Its write side takes the reset through a
       synchronizer that asserts on ``clk_ro``, on the second or third edge
       after the assertion, so the derandomizer is emptied, and words that
       the frame builder hands over in that gap are emptied with it. The
       frame builder waits while the write side is in reset and then resumes
       with its next word, so the link can start with the rest of a frame. A
       receiver takes frames from the next header on.

Speed grade G140
----------------

The grade G140 has the function above with ``clk_ro`` at 7.142 ns (140 MHz).
Every other clock, the ports, words, commands, registers and the
configuration rules are unchanged. This section gives what differs in
numbers. Each figure names the run that measured it (``runs/g140_function.rst``),
at the reset settings unless it says otherwise.

A crossing lasts 25 / 7.142 = 3.5 ``clk_ro`` cycles. A double column is
served one hit per 4 cycles, at most 35 Mhits/s, and a partition's two
merges write up to 2 hits a cycle, 280 Mhits/s. At that rate a latency
buffer takes 3.5 words a crossing, so its 512 words hold 146 crossings.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade G140
     - Release 1.1 (8.474 ns)
     - Run
   * - Words and crossings a saturated buffer holds
     - 478 words, ``LATENCY`` + 37 crossings
     - 405 words, ``LATENCY`` + 38 crossings
     - ``make g140-onset``
   * - Smallest ``LATENCY`` at which a saturated buffer fills (with
       ``AGE_LIMIT`` = 187 - ``LATENCY``)
     - 110
     - 119
     - ``make g140-onset``
   * - Longest trail of a hit's write behind its stamp, buffers not full
     - 39 crossings
     - 46 crossings
     - ``make g140-trail``
   * - The same with two triggers open and the buffers full
     - 53 crossings
     - 46 crossings (the buffers did not fill)
     - ``make g140-trail``
   * - Scan with both buffers at the full rate, 16 phases
     - 76.6 to 83.7 crossings, end word by 84.3
     - 75.9 to 84.1, end word by 84.7
     - ``make g140-scan-cost``
   * - Frames that queue before the frame builder first waits, every buffer
       at the full rate, triggers 88 crossings apart
     - 5 whole frames, the wait in the 13th
     - no wait in 24 triggers
     - ``make g140-train``

From the onset on, a saturated buffer is full: its merge waits, the staging
buffers fill and hits wait in the matrix. No hit is lost between the matrix
and the buffers (every captured hit was written in all 80 runs of the
sweep), but hits then reach the buffer later than their capture.

The rule ``SETTLE >= 56`` stays. With the buffers keeping up, the longest
trail leaves 17 crossings of it unused; with them full it leaves 3.

The scan's end word comes at most 84.3 crossings after the trigger's push,
2.7 crossings before the reset ``AGE_LIMIT`` of 87, so a saturated partition
still sends every in-window hit of a lone trigger at the reset settings.

With every buffer of every partition at the full rate, the four partitions
share the frame builder's word a cycle, so nearly every trigger reaches its
age limit and ends truncated (94 of 96 end words), and a frame holds about
187 words. The derandomizer absorbs 1024 / (1 - 50 / 140) = 1,593 words
while the link drains, so the frame builder first waits while writing the
13th such frame, with 5 whole frames queued, where release 1.1 did not wait.
Credit then stops and scans wait, so more triggers reach their age limit.
Their unsent hits are not counted, as for any truncated trigger.

Known faults of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

Two loads lose in-window hits without the truncated bit. Neither is fixed
in the grade, whose function is release 1.1's, and release 1.1 has both
(the plan's open items list the releases each reaches). Each has failing
runs in ``tests/bench/eoc_fault_tb.sv`` (``make g140-faults`` at 7.142 ns,
``make eco1-faults`` at 8.474 ns), listed in ``signoff/pending``.

Both come from the same rule. A scan ends each buffer at the first word
written after the trigger's end moment, so a hit captured in time but
written after that moment is never read for its trigger. A lone trigger
that holds the release pointer at its window start for its whole scan lets
a saturated buffer fill. Its merge then waits, and hits already captured
wait in the staging buffers. When the wait outlasts the end moment of the
next lone trigger, that trigger ends untruncated without those hits. The
two faults are two reasons why a lone trigger holds the release.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Smallest failing load
   * - Idle buffer holds the release
     - A lone trigger releases up to ``checked_left_q``, the larger of the
       two buffers' counts of crossings left. With one merge idle, that
       buffer's scan is done in its first cycle and its count never comes
       down, so the release stays at the scan's start.
     - Double columns 0 to 3 of partition 0 saturated (one merge), reset
       settings, two lone triggers 108 crossings apart from phase 4. At
       7.142 ns the second sends 17 of its 26 timely hits. At 8.474 ns the
       loss needs a longer wait: merge 0 saturated, ``LATENCY`` 110,
       ``AGE_LIMIT`` 77, two triggers 112 crossings apart from phase 8 lose
       3 hits (run ``one_merge_latency``).
   * - Start note too old
     - The record of write pointers covers 128 crossings. From ``LATENCY``
       126 (and for some phases from 119) the start note is older, so the
       scan starts at the release pointer without a count of crossings
       left, and the release is held until the head ends, up to
       ``AGE_LIMIT`` later.
     - Double columns 0 to 3 of partition 0 saturated, ``LATENCY`` 126,
       ``AGE_LIMIT`` 61, three triggers 63 crossings apart from phase 0.
       At 7.142 ns the third sends 5 of its 13 timely hits. At 8.474 ns
       this load passes and the full run ``deep_latency`` (every double
       column saturated, 16 triggers) loses 6 hits.

The smallest loads are runs ``one_merge_small`` and
``deep_latency_small``. Three saturated double columns on one merge never
failed.

Each fault has a fix of one or two gates that adds no register, proposed in
``g140/fixes/`` and tried on copies by ``make g140-fix-trial``. Neither is
applied here.

.. list-table::
   :header-rows: 1

   * - Fault
     - Proposed change
     - Cost
   * - Idle buffer holds the release
     - A buffer whose scan is done counts as none left:
       ``checked_left_q`` takes the larger of ``scan_done_q[b] ? 0 :
       written_left_q[b]``.
     - No register. One AND level ahead of the 7-bit compare that feeds
       ``checked_left_q``.
   * - Start note too old
     - Without a held note, the count of crossings starts from the first
       crossing of the group of 16 that holds ``T - LATENCY - 2``, where
       the buffers' own note has put the release pointer, and
       ``written_known_q`` is set in that case too.
     - No register. One AND level on bit 3 of ``scan_crossing``, which
       feeds the release arithmetic, and one OR level on the input of
       ``written_known_q``.

Each fix alone passes the locked testbench and the regression benches, but
cures only its own fault, and the start-note fix alone does not cure
``deep_latency_small``, whose idle merge then holds the release. Both
together cure all five fault runs at both periods, but fail the locked
testbench's ``late_quiet`` run. Its ``full_buffer`` case, at ``LATENCY``
150 with one merge saturated, relies on the first trigger filling the
buffer, which keeps the second trigger's scan short. With the release
following the scan, the second trigger has about 290 words to read instead
of 145, and the age limit truncates it, which that run does not allow.
Scan cost above states that a lone trigger's long scan does not fill the
buffers, so the locked run and this specification disagree once the lone
release works at every ``LATENCY``. The next release must settle that
with the testbench's owners before it takes both fixes.

Completeness under a full buffer (releases 1.3 and 2.2)
-------------------------------------------------------

Releases 1.3 and 2.2 are releases 1.1 and 2.0 with functional ECOs 2 and 3,
which change the partition's trigger matcher and latency buffers and the
top's reset crossings. A trigger that ends without the truncated bit has
sent every hit whose stamp lies in its window and whose delay from its
stamp to its write into the latency buffer, less the time its merge waited
on a full buffer, is within ``SETTLE``. The delay is the ``bx_now`` of the
write less the stamp, in crossings. Time spent waiting on a full buffer is
the block's own and never counts against ``SETTLE``. Any other trigger ends
truncated. The rules that decide where a hit goes still hold, so a hit goes
out at most once and only with a trigger whose window holds its stamp.

Releases 1.1 and 2.0 end a buffer's scan at the first word written after
``bx_now`` passed the window's end plus ``SETTLE``. That assumes every hit
captured in time is written by then, and a full buffer breaks it: its merge
waits, hits wait in the staging buffers and the matrix, and they are written
after the end moment. The two known faults of the grade make a lone
trigger fill the buffer. Other fills are part of normal operation and stay:
two open triggers, the frame builder waiting on a full derandomizer, and, at
7.142 ns, a ``LATENCY`` so high that a saturated buffer cannot hold the
window's words even with the release following the scan.

The last wait
~~~~~~~~~~~~~

A merge waits on a full buffer when it holds a word while its buffer is
full. Ready is registered, so the buffer stops taking words once it holds
510 and holds at most 511. A buffer compares a note with its release
pointer by their distances behind the write pointer, which are exact for
every note of the last 256 crossings, so a note far behind is never taken
for one ahead, however long the buffer stays full. The matcher keeps the
crossing ``L`` of the last wait of either merge as its age, a count of the
crossings since the wait, with a valid bit:

- The age restarts at zero and the valid bit is set in every cycle in which
  a merge waits, from the first crossing after a ``rst_ro_n`` release or a
  clear on. A merge held while the buffer is not yet ready after a reset
  therefore sets nothing, and a wait in the crossings of a clear leaves no
  age of the old count.
- A clear and ``rst_ro_n`` clear the valid bit.
- The age steps at every crossing and stops at 240, where the valid bit
  drops. A live trigger's window start is at most ``LATENCY + AGE_LIMIT``
  <= 230 crossings old, so a wait that could still matter never expires,
  and no comparison wraps. In a strobe cycle ``bx_now`` has moved and the
  count not yet, so the strobe is added to the count. A count keeps the wait
  off ``bx_now``, whose register drives most of the matcher and which a
  subtraction from ``L`` would load further.

A wait moves the end of the oldest open trigger if ``L`` lies at or after
the window's end, the first crossing past the window. Its end moment is then
``L`` plus ``SETTLE``. A wait inside the window leaves the end where it was,
at the window's end plus ``SETTLE``, because every hit that waited there is
written within the merge's share after ``L`` (see below), before that end.
The matcher decides this from two ages and never from ``bx_now``: each head
counts the crossings since its window start, and the wait lies after the
window when that count exceeds the wait's age by at least ``WINDOW``.

Every finishing rule takes the moved end:

- The time rule: a buffer has finished once ``bx_now`` has passed the end
  moment and every word written by then has been read. The scan's end
  pointer follows the write pointer until the end moment has passed, and a
  later wait makes it follow the write pointer again. A scan that starts
  after a moved end has passed takes the live write pointer, which lies
  beyond the end, rather than the noted one.
- The count of crossings left implements the time rule word by word while
  the end is in place. Each buffer counts down from the span between the
  scan's start note and the window's end plus ``SETTLE``, by the write
  crossings of the words it checks, and stops at the first word written at
  or after that moment. The count is 8 bits and stops at zero. The start
  note lies at most 17 crossings before the window start and
  ``WINDOW + SETTLE <= 127``, so a span is at most 144 crossings and always
  fits, and the scan never falls back to holding the release at its window
  start. Once the end has moved, the count no longer stops the scan, and the
  time rule alone ends it.
- The stamp rule (a word stamped past the window's end plus ``SETTLE`` stops
  the scan) holds only while the end is in place, and only for a word that
  the count places within 2 crossings of the end moment, because a word
  stamped past the end is written at most 2 crossings before it. A hit that
  waited long behind a full buffer can carry a stamp more than 128 crossings
  older than its write, which wraps into the range past the window, and it
  must not end the scan. A scan without a count does not use the stamp rule
  while a wait is recorded. A moved end can lie more than 127 crossings past
  the window start, where no stamp compares with it, so the stamp rule is
  not used once the end has moved.

A buffer that has finished stays finished, and later waits do not move it.

The end moment holds every hit that waited. The arbiters keep arrival order
while the merge waits, so once the merge runs again every waiting hit is
written within the merge's share, 144 cycles at a staging depth of 2 (48.8
crossings at 8.474 ns and 41.1 at 7.142 ns), and a word stamped after the
end moment is written after all of them. With the 3 crossings of stamp
offset, synchronizer and pipeline, 51.8 and 44.1 crossings stay under the
``SETTLE`` minimum of 56. The recorded wait and the moved end are
registered, so a moved end takes effect two cycles after the wait, well
inside that margin.

One crossing serves both buffers. The plan keeps one per buffer, and a
single one is cheaper by 9 registers and a comparator. It moves a buffer's
end as far as the other merge's waits, never less than its own, so the
buffer reads on further but misses nothing. A trigger ends when both
buffers have finished, so its end moment is the later of the two buffers'
ends either way, and the same loads end truncated. A buffer whose merge did
not wait reads on to the other's end, which in the loads that fill one
buffer is a merge with few hits. Once it has read every word written so far
it no longer holds the release back (see below).

The release of a lone trigger
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While a trigger is the only one in its partition's queue, the buffers
release the words written before the crossing of the last word that both
buffers have checked. That crossing is the start note's crossing plus the
span less the larger of the two counts. Two changes keep a lone trigger
from filling the buffers at any legal ``LATENCY``:

- A buffer whose scan is done, or that has checked every word written so
  far, counts as none left, so an idle buffer no longer holds the release
  at the scan's start (the fault "Idle buffer holds the release").
- A scan without a held start note counts its crossings from the first
  crossing of the group of 16 that holds ``T - LATENCY - 2``, where the
  buffers' own note has put the release pointer, and keeps its count (the
  fault "Start note too old").

The counts run to the window's end plus ``SETTLE`` and stop at zero, so once
the end has moved the release holds at the 16-crossing mark before that
moment until the trigger ends. Words written after it are read by the scan
but released only when the trigger ends. By the hard limit of 124 crossings
past the window's end plus ``SETTLE`` that is at most about 139 crossings of
words, 486 at 7.142 ns and 410 at 8.474 ns at the full write rate, so a lone
trigger whose end has moved cannot fill a buffer by itself. A merge that
keeps waiting fills it sooner than it would if the release followed the
moved end, and such triggers end truncated earlier.

A hit that waits behind a full buffer keeps its place in time through the
stamp's ninth bit (see "Trigger matching"), so a trigger held at its end
word by a link backlog, which holds the release for as long as it waits,
cannot make a later trigger take such a hit for its own.

A merge that keeps waiting keeps moving the end moment, and the age limit
then truncates the trigger. That is the specified outcome for a buffer that
stays full, for example two triggers open on a saturated merge, or a
saturated merge at a ``LATENCY`` in the fill band at 7.142 ns.

Figures of ECO 2
~~~~~~~~~~~~~~~~

Measured on the ECO 2 design at commit 4b3141f (``runs/eco2.rst``), with
every double column of a partition saturated unless a line says otherwise.
They have not been measured again with ECO 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - 7.142 ns
     - 8.474 ns
     - Run
   * - Saturated scan at the reset settings, last end word after the
       trigger, and margin to ``AGE_LIMIT`` 87
     - 84.3 crossings, 2.7
     - 84.7 crossings, 2.3
     - ``make eco2-probes``
   * - The same with one merge saturated
     - 76.3 crossings, 10.7
     - 76.6 crossings, 10.4
     - ``make eco2-probes``
   * - Smallest ``LATENCY`` at which a saturated buffer fills, with
       ``AGE_LIMIT`` = min(87, 187 - ``LATENCY``)
     - 110
     - 136
     - ``make eco2-probes``
   * - ``LATENCY`` from which a saturated partition's triggers end truncated
       at that ``AGE_LIMIT``, some and all of 16
     - 105, 112
     - 105, 112
     - ``make eco2-probes``
   * - ``late_quiet``'s ``filled_window`` load: last end word after the
       trigger, margin to ``AGE_LIMIT`` 80, words read a cycle
     - 36.9 crossings, 43.1, 0.82 to 0.94
     - 44.4 crossings, 35.6, 0.83 to 0.94
     - ``make eco2-window-probe``

Triggers end truncated from ``LATENCY`` 105 because the largest legal
``AGE_LIMIT`` there falls below the scan's cost of about 84 crossings, well
before the buffer fills. With merge 0 alone saturated at the reset settings
the buffer never fills and no trigger ends truncated. ECO 2 adds 53
registers to the partition, and its synthesized worst estimate at 7.142 ns
is -0.185 ns, on release 2.0's SRAM read path, as for release 2.0.

Overlapping windows
~~~~~~~~~~~~~~~~~~~

The matcher keeps the recorded ended window's start stamp, its ``WINDOW``,
a bit for each of the 16 crossings before its start that another ended
window holds, and a count of crossings since its start, which saturates at
511 and is cleared by a counter clear. When a head starts, the gap from the ended window's
start to the head's window start follows from that count and the head's own
age. The gap is negative when a raise of ``LATENCY`` starts the head's
window first. The two windows overlap when they share a crossing, that is
when the gap lies between minus the head's ``WINDOW`` and the ended
window's own ``WINDOW``, both excluded.
The matcher then tells the older trigger's words by their stamp's offset
from the ended window's start, which is exact over that range. Such a word
is not sent with the head, and neither is a word of a head that starts
before the ended window when its stamp lies in one of the 16 marked
crossings. A window that can no longer overlap is never taken for one that
does. Once the ended window's start is 224 crossings
old, its words outside the head's window are no longer recognized, so they
are neither sent nor counted. The overlap decided at the head's start still
holds.

When a head ends, it becomes the record unless the record is valid and the
head's window ends before the recorded one, that is when the gap plus the
head's ``WINDOW`` is less than the recorded ``WINDOW``. A head that leaves
the record marks its own crossings among the 16. A head that becomes the
record marks those of the 16 crossings before its own start that the old
record or the old marks hold.

Each head counts its own age from its window start while it is open, from
the second cycle of its start on, and the count saturates at 511. A head
that has not expired starts within ``LATENCY + AGE_LIMIT`` <= 230 crossings
of its window start, so the count starts exact. When the
head ends, that age becomes the span, so the span is exact however long the
older trigger's end word waited, for example behind a full derandomizer
while the link is busy. A head that expired in the queue can start any
number of crossings after its window start, because the link holds the
queue for as long as it stays in reset. Its age is the 9-bit difference
between ``bx_now`` with its epoch bit and the window start, and it
saturates at 511 once the trigger has waited 512 crossings or its wait plus
``LATENCY`` passes 511. A record whose start is 256 crossings
or more old when its head ends is dropped at once, like any record whose
start is 224 crossings old. Such a head takes its start note only while it
has waited fewer than 128 crossings, so it never takes a later note of the
same count for its own, and the floor never moves to such a note.

Each buffer keeps two pointers for the lost count. The stop pointer is the
furthest that any earlier trigger's scan reached, and the reach pointer is
where the recorded trigger's scan stopped, or further where a trigger that
left the record read on. A word of the recorded
window that the head reads is counted as lost when it lies at or past the
stop pointer, because no earlier trigger read it. It is also counted when it
lies at or past the reach pointer, unless its stamp also lies in the window
before, which owned it. Words that a truncated trigger still sends from its
output queues lie behind its reach pointer and are never counted. For example, a
truncated trigger whose scan of buffer 1 reached word 373 leaves its reach
pointer there, even though an earlier trigger had read that buffer to word
411. A later trigger that reads buffer 1 from word 372 counts each word of
the truncated window from word 373 on, apart from those that the earlier
trigger's window also holds.

The gap between the two window starts is taken in the cycle the scan
starts, and the end of the ended window as an offset from the head's start
one cycle later, three cycles before the scan checks its first word.
