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

ECO 1
-----

Both findings above are closed by ECO 1 (``runs/eco1.rst``). The bench
patch of the ECO adds the ``saturated`` run, which fails on the 1.0 RTL and
passes on the patched copy, asserts the masking rule that the specification
now states, and folds ``fifo_depth`` and ``reorder`` into one run to stay at
twelve. Mutants were drawn again from the patched copy::

   signoff run signoff/eoc_top_eco1.toml --only design,bench,coverage,mutants --out build/ci/eco1_mutants_tb3
   signoff run signoff/eoc_partition_eco1.toml --only design,bench,coverage,mutants --out build/ci/eco1_part_mutants_tb3

.. list-table::
   :header-rows: 1

   * - Mutant (patched copy)
     - What it shows
     - Outcome
   * - top 103 of the first draw, the count of crossings left not updated
       on a consumed word, in partition 1
     - The scan reads on to the 8-crossing record entry, up to 7 crossings
       longer, and at phases 5 and 13 of the trigger crossing reaches the
       age limit. The first ``saturated`` run loaded only partition 0.
     - caught by ``test=saturated``, which now saturates each partition in
       turn with its first trigger at phase 13
   * - top 106 of the first draw, one release note of a latency buffer never
       taken
     - The release pointer jumps to a stale note or stays, so the buffer
       frees words early or fills for good.
     - caught by ``test=saturated`` with a background load in every column
       that is not saturated; all 128 single-note variants fail in
       ``saturated`` or ``backlog``
   * - top 96 (95 of the first draw), hold set on a rewind that has credit
     - Each rewind waits about one cycle longer, 5 or 6 cycles on a
       saturated scan, whose end word then comes in the crossing of the age
       limit but before it.
     - no test: the specification bounds a scan only by the age limit
   * - top 92, ``state_q == FINISH`` stuck at 0 in ``head_retired``
     - A head in its end-word state with triggers behind it then names its
       own window start as the release point, which the release pointer has
       already passed by at most about 422 words, so nothing moves.
     - equivalent for legal settings; all 12 runs pass with it in every
       partition and the release pointers match cycle for cycle
   * - top 109 of the first draw, hold set at the start of a scan
     - Both output queues are empty whenever a scan starts.
     - equivalent
   * - partition 110, the merge's ``taking`` stuck at 1
     - as partition 109 of 1.0: only the order between columns changes
     - equivalent under the specification

.. list-table::
   :header-rows: 1

   * - Draw on the patched copy
     - Before the bench's new checks
     - After
   * - top, all / control
     - 30 of 30 / 16 of 20
     - 30 of 30 / 18 of 20
   * - partition, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20

A weakness stays: the bench's reference model matches sent hits to
delivered ones by their content (pixel, stamp modulo 256, charge), and
never retires a delivered hit that no trigger selected. In long saturated
runs a later hit can repeat an old one's content, and the model then
credits the sent word to the old hit and reports the new one missing. The
bench's own runs are short enough not to meet it; two of the review's long
runs did.
