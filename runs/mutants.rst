Surviving mutants and two findings
==================================

The whole sign-off of the closure runs left four survivors at the top
(numbers of the top's draw) and three in the partition's own draw. Each was
applied by hand to a copy of the RTL, only in the instance that the draw
names, to find what the bench missed. Three got better tests, and the
others change nothing that the specification lets a test see.

::

   signoff run signoff/eoc_top.toml --only design,bench,coverage,mutants --out build/tbdev/top
   signoff run signoff/eoc_partition.toml --only design,bench,coverage,mutants --out build/tbdev/partition

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it shows
     - Outcome
   * - top 25, ``record_q`` of one matcher entry never reset
     - After a ``clk_ro`` reset, a trigger whose window end plus SETTLE lay
       before the reset took its scan end from an entry of before the reset
       and read words left from then.
     - caught by ``test=reset_ro``: two rounds of eight triggers after the
       reset, with one old hit per buffer in each window, must end at once
       and send nothing. All 128 single-entry variants fail.
   * - partition 30, ``staging_empty`` stuck low in column 10
     - A masked column never stops its clock, so its arbiter keeps seeing
       requests in arrival order, while requests raised after the clock
       stopped are first seen together on restart.
     - caught by ``test=mask``: the matrix model checks that such requests
       are discarded in region order, and the stimulus raises the higher
       region first.
   * - partition 103, the merge always loads
     - With a latency buffer full, the merge drops hits that were captured
       on time instead of leaving them waiting in the matrix.
     - caught by ``test=late_quiet``: one half of each partition is
       saturated until its buffer fills during an open trigger, and a
       second trigger's window covers that time.
   * - top 95, hold set on a rewind with credit
     - It delays the re-read by about one cycle a rewind. The words and
       hits are the same; a saturated partition ended its scan 12 cycles
       later (5581 ns against 5480 ns).
     - no test: the specification gives no scan time that a check could
       hold to within 12 cycles (see the first finding)
   * - top 108, hold set at the start of a scan
     - A scan starts only with the buffer's output slot empty, so the one
       cycle of hold blocks nothing.
     - equivalent
   * - top 109 and partition 109, the merge's ``taking`` stuck at 1
     - It differs only in cycles with no input waiting, where the round
       robin restarts at input 0. Only the order between columns changes,
       which the specification leaves free.
     - equivalent under the specification

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - top, all / control
     - 29 of 30 / 17 of 20
     - 30 of 30 / 17 of 20
   * - partition, all / control
     - 29 of 30 / 18 of 20
     - 30 of 30 / 19 of 20

The twelve bench runs took 11.1 to 12.2 s in Verilator after the change and
10.3 to 12.2 s before it on the same loaded machine, within the noise of
that machine. The longest run, ``backlog``, takes about 2 s.

Findings
--------

A saturated partition runs past the age limit. "Grayling-EOC interface"
says that the reset values leave a trigger 80 crossings to finish, which
covers a scan at the full write rate. With all 16 columns of a partition
saturated and the reset settings, the RTL truncates the trigger at 80
crossings with 46 or 47 of its 48 in-window hits sent. The two buffers
share one output slot and each clash costs a re-read, and the scan end is
noted only every 8 crossings, so even one buffer at the full rate needs
about 226 reads (about 78 crossings) where the specification counts 189.
The ``workload`` run allows truncation in its saturated partition, which
has hidden this. A test that asserts the specification's claim fails on the
frozen RTL. It was run outside the bench and is not in it, because a
failing run stops the bench and every mutant count. Either the RTL's reset
value of the age limit or the specification's claim must change, and
either change reopens sign-off. The item is open.

The specification says that requests to a masked column are ignored. The
RTL's arbiter still records, in arrival order, requests that arrive between
the mask and the stopping of the column's clock. The new check leaves those
requests out. The specification should say which behaviour is meant. The
item is open.
