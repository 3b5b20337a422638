Antennas at the partition inputs
================================

The first sign-off of release 1.3's top failed one antenna net::

   fail nets: 1 nets break an antenna rule: net1065 on Metal3 at
   u_partition_2/cfg_latency[0] (ratio 203.91, at most 200.00)

Commands
--------

::

   make eco3-top FLOW_THREADS=4
   signoff run signoff/eoc_top_eco3.toml --only antenna --out build/so/ant_eco3_3
   signoff run signoff/eoc_top_eco3.toml --only timing,placement,routing --out build/so/tim_eco3_3

and the same for release 2.2 with its own configuration and folders.

Cause
-----

The partition's abstract gives each input its gate area on Metal4, the
layer on which the partition's own wire reaches the gate. The flow's antenna
check therefore counts a partition's gate only from Metal4 up, while
sign-off counts it on every layer. No check in the flow can see a long
Metal2 or Metal3 run on a partition pin, so the route stage puts a diode
beside each partition input instead. On ``net1065`` that diode
(``antenna_block_255``) stood 8.5 um beside the pin and 10 um below it. The
router joined it through Metal4 and Metal5, while a 184 um Metal3 run from
the pin's Metal2 stub led to the rest of the net. At Metal3 the pin saw no
diode. The partition's 78 inputs from the top logic lie one site (0.48 um)
apart, so every Metal2 track under them is a pin's own stub, and the diodes
stand in a crowded row.

Fix
---

Two runs that moved the diodes failed to settle it:

- A diode under every partition input, with its pin on the pin's Metal2
  column, staggered over the three rows nearest the partition. Both tops
  passed sign-off's antenna check (run 1). The next run of the same code,
  with only the clock balance changed (run 2), failed release 1.3's top on
  the same net, now at 545.34 on Metal3: the router again joined the diode
  on Metal4 and ran Metal3 from the pin. A diode near the pin does not decide
  the layer that it joins on.
- Counting the partition's gate from Metal2 in the flow's check, by adding
  an entry to the pin's antenna model, was tried on run 1's layouts. It
  flagged 7 and 9 nets (ratios of 209 to 308 on Metal2 to Metal4) that
  sign-off passes, so the check and its repair would fight sign-off. It was
  not kept.

The top's ECO stage (``flow/top/eco.tcl``) now gives each data input of a
partition that a top-level cell drives from afar (another load on the net,
or a driver over 40 um from the pin) an ``sg13g2_buf_2`` of its own near the
pin. The pin's net is then a few tens of micrometres long whatever the
router does, and the long wire ends at a standard cell's gate, which the
flow's check and repair see. The clock pins get no such buffer, since it
would add to the ``clk_bx`` insertion, which release 2.2 already misses. Each
partition input also keeps a diode right under its pin, in place of the
route stage's diode beside it. That diode is all the clock pins have.

Results
-------

Sign-off figures of the tops, before (``runs/signoff.csv``, the layouts of
the first sign-off) and after (run 3, ``--only antenna`` and ``--only
timing,placement,routing``, each with its own ``--out``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 before
     - 1.3 run 3
     - 2.2 before
     - 2.2 run 3
   * - ``antenna``
     - FAIL, ``net1065`` 203.91 on Metal3
     - PASS
     - PASS
     - PASS
   * - Setup, slow, ns
     - +0.748
     - +0.750
     - +0.522
     - +0.518
   * - Hold, every mode and corner, ns
     - +0.127
     - +0.127
     - +0.015
     - +0.134
   * - ``slack``, ``clocks``, ``sdc``, ``constrained``, ``routing``
     - PASS
     - PASS
     - PASS
     - PASS
   * - Standard-cell area, um2
     - 210,913
     - 215,060
     - 210,318
     - 214,550
   * - Buffers / diodes at partition pins
     - none / 300 beside them
     - 303 / 312 under them
     - none / 309 beside them
     - 300 / 312 under them

``parasitics`` and ``electrical:port_buffers`` stay open on the matrix
ports, as before (``signoff/pending``). The flow's finish stage puts the
hold cells at 1.08% (release 1.3) and 1.40% (release 2.2) of the top's
standard-cell area.

Not checked
-----------

The stricter antenna deck of the kit (the copy from the kit notes, which
counts no diode that only a higher metal joins) found nothing on run 1's
release 1.3 GDS nor on run 3's GDS of either top, in about 20 minutes each.
That deck was not seen to fail on a known bad GDS here: the layouts of the
first sign-off and of run 2 had been rebuilt before it ran. Run 3's layouts
also passed sign-off's ``equiv`` and ``structure`` on both tops, and the
scan shift simulation passed all 20 chains of release 1.3's top. The clock pins rest on their diode alone, and
whether a later route leaves them clean is up to the router, as it was for
``net1065`` before. Their drivers stand up to 660 um away (``clk_bx`` of
the partitions, and ``clk_ro`` of release 2.2's partition 3 at 550 um). A
buffer there would add to the ``clk_bx`` insertion that release 2.2 already
misses. The sounder place for that protection is the partition itself: a
diode on each input inside its outline, next to the pin, would show in its
abstract as diffusion area, which every check of the top counts. The whole sign-off was not run again, so the ``record``
check and ``runs/signoff.csv`` still hold the figures from before this
change (standard-cell area grew by about 2%).
