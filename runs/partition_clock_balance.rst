Partition clock balance for flat shift hold
============================================

Each level of releases 1.3 and 2.2 passed hold in its own sign-off, but
flat timing across both levels (``scripts/flat_timing.tcl``, from sign-off's
netlists and parasitics of both levels) missed hold in scan shift at the
fast corner. Every other mode and corner passed.

Commands
--------

::

   signoff run signoff/eoc_partition_eco3.toml --only parasitics --out build/so/part_eco3
   signoff run signoff/eoc_top_eco3.toml --only parasitics --out build/so/top_eco3_3
   make eco3-top FLOW_THREADS=4
   make STAMPS=build/eco3/stamps FLOW_GRADE=eco3 ... check-flat-timing check-clock-tree \
     PARTITION_SIGNOFF=build/so/part_eco3 TOP_SIGNOFF=build/so/top_eco3_3
   signoff run signoff/eoc_top_eco3.toml --only timing,placement,routing --out build/so/tim_eco3_3

and the same for release 2.2 with its own configurations and folders.

Failing paths
-------------

All failing ends were acknowledges of the partitions nearest the clock
root, which run from the partition's ``ack_q`` registers straight to the top's
``p*_mx_ack`` ports. In shift their hold budget is a minimum output delay
of 0 ns against the mean clock arrival of all registers. Release 1.3 had 171
failing ends (116 on ``p0_mx_ack``, 55 on ``p1_mx_ack``) and release 2.2
had 17 (all on ``p0_mx_ack``)::

   Startpoint: u_partition_0/ack_q[47]$_DFF_PP0_ (clocked by clk_scan)
   Endpoint: p0_mx_ack[47] (output port clocked by clk_scan)
      1.183    1.183   clock network delay (propagated)
      0.141    1.324 ^ u_partition_0/ack_q[47]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
      ...
      1.463  data arrival time
      1.476    1.476   clock network delay (propagated)   (reference register)
     -0.028   slack (VIOLATED)

The launch register is in the partition, the end is a top-level port, and
the net between them has no top-level cell. The reference register is the
one nearest the mean clock arrival of all 26,503 registers. The views that
the partition writes were checked and are sound: each corner's view is
written in a session with that corner alone (the logs of
``views_fast.log`` and ``views_slow.log`` read only their own corner's
Liberty), and the constraints are read without ``set_driving_cell``.

Cause
-----

The top's clock tree takes each partition as one sink with its view's
latency and left the partitions far apart. At the fast corner, with
sign-off's parasitics, the registers' mean arrival was:

.. list-table::
   :header-rows: 1

   * - Registers (fast, ns)
     - 1.3 before
     - 1.3 after
     - 2.2 before
     - 2.2 after
   * - top (2,075)
     - 1.283
     - 1.283
     - 1.537
     - 1.516
   * - ``u_partition_0`` (6,107)
     - 1.296
     - 1.506
     - 1.456
     - 1.672
   * - ``u_partition_1``
     - 1.309
     - 1.500
     - 1.499
     - 1.636
   * - ``u_partition_2``
     - 1.491
     - 1.496
     - 1.608
     - 1.662
   * - ``u_partition_3``
     - 1.567
     - 1.567
     - 1.663
     - 1.656
   * - all registers
     - 1.405
     - 1.499
     - 1.555
     - 1.645

A partition's own sign-off counts the acknowledges' budget from its own
registers' mean, and its hold repair leaves them about 0.08 ns over it
(the flat slack plus the partition's lead on the mean, in both releases). The top's
sign-off counts from the top's registers alone, since the partitions are
macros there. Flat timing counts from the mean of all registers, so an
acknowledge keeps its margin only if its partition is clocked no earlier
than the mean. Partition 0 of release 1.3 lay 0.11 ns before the mean, which
took its acknowledges to -0.028 ns.

Fix
---

The top's ECO stage (``flow/top/eco.tcl``) now balances the partitions on
the extracted wires, before its repairs. A partition is measured by the early
arrival of its acknowledges at the fast corner, through its view, so that
the slew at its ``clk_ro`` pin counts too. Each partition whose acknowledges
leave more than 0.02 ns before the latest partition's gets ``sg13g2_buf_8``
buffers at its ``clk_ro`` pin, one at a time and in turn. A buffer that would
take the slow corner's ``clk_ro`` skew over both levels past 0.5 ns is taken
out again. A buffer adds about twice as much delay at the slow corner as at
the fast one, so this bound is what stops the balance in release 1.3. The
ECO's hold repairs then pad the top's paths into the later partitions.

The first try measured each partition by its pin's arrival plus the view's
mean register latency, with ``sg13g2_buf_4`` buffers. It reached +0.067 ns
in release 1.3 but only +0.020 ns in release 2.2, where partition 0 came out
0.08 ns later than partition 1 instead of level with it. A fixed latency
leaves out how the edge at the pin changes the partition's own tree, which
is the likeliest part of that error, so the committed balance measures
through the view and drives the pin with the stronger buffer. A first
setting that let no buffer take any register past the slow corner's latest
one stopped release 1.3's partition 0 after two buffers, 0.16 ns short.

Results
-------

Flat hold in ns (``check-flat-timing``), with sign-off's parasitics of both
levels. Run 3 is the committed flow, which also carries the antenna change
of ``partition_pin_antennas.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 before
     - 1.3 run 1
     - 1.3 run 3
     - 2.2 before
     - 2.2 run 1
     - 2.2 run 3
   * - Shift, fast
     - -0.028 (TNS -1.734)
     - +0.067
     - +0.064
     - -0.020 (TNS -0.127)
     - +0.020
     - +0.039
   * - Shift, slow
     - +0.224
     - +0.269
     - +0.313
     - +0.175
     - +0.224
     - +0.214
   * - Capture, fast
     - +0.127
     - +0.127
     - +0.127
     - +0.126
     - +0.126
     - +0.126
   * - Functional, fast
     - +0.071
     - +0.073
     - +0.075
     - +0.030
     - +0.047
     - +0.035
   * - Functional setup, slow
     - +0.752
     - +0.763
     - +0.754
     - +0.338
     - +0.338
     - +0.338
   * - ``clk_ro`` skew, slow (``check-clock-tree``)
     - 0.596
     - 0.548
     - 0.425
     - 0.487
     - 0.452
     - 0.412
   * - ``clk_ro`` insertion, slow
     - 3.157
     - 3.426
     - 3.300
     - 3.361
     - 3.606
     - 3.554
   * - Balance buffers
     - none
     - 8
     - 9
     - none
     - 8
     - 10

Run 2 (the balance of run 3 without the antenna change) gave +0.061 and
+0.060 ns in shift at the fast corner. In run 3 the worst ends are the
acknowledges of ``u_partition_2`` in release 1.3 (+0.064 ns) and of
``u_partition_1`` in release 2.2 (+0.039 ns). The flow's extraction and
sign-off's differ by about 0.03 ns in where they put each partition, which
is most of what is left between the partitions.

The top's own sign-off (``--only timing,placement,routing``) on run 3 is in
the table of ``partition_pin_antennas.rst``.

Not checked, and what the partition could change
------------------------------------------------

The margin in flat shift hold rests on the partition's own padding of its
acknowledges (about 0.08 ns over its own registers' mean) less the
remaining spread between partitions. The partition flow is not changed here.
A shift hold margin of 0.15 ns on its ``mx_ack`` outputs (the hold repair of
its clock tree and ECO stages, now 0.1 ns for all ends) would leave flat
timing about 0.1 ns, whatever the top's balance. The ``clk_bx`` insertion of
release 2.2 over both levels (2.737 ns at slow, limit 2.7) still fails, as
before; the balance does not touch ``clk_bx``. The hand-off views and the
whole sign-off with ``--record`` were not run again, so ``runs/signoff.csv``
still holds the figures of the layouts before this change.
