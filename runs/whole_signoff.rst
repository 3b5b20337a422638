First whole sign-off of both levels
===================================

Both levels went through the whole sign-off on the frozen RTL (7b657e4):
the partition first, because the top's ``levels`` check needs its verdict,
then the top. The top took three runs. The first failed on equivalence, the
gate-level bench, IR drop and the two abutted-port items. The second was
stopped when the grid changed under it. The third ran on the new grid.

Commands
--------

::

   make layout
   signoff run signoff/eoc_partition.toml --record
   signoff run signoff/eoc_top.toml --record
   make -k checks

Partition
---------

The partition passed every check, including DRC and LVS (the first run had
failed only ``record``, for want of a row in ``runs/signoff.csv``)::

   PASS  slack        63 of 63 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1374 s
   SIGNOFF PASS eoc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

The first run showed two faults of the layout::

   FAIL  equiv   fail macros: 1 of 3176 macro inputs differ from the synthesised netlist:
                 u_derandomizer.g_memory[0].u_sram.u_macro/B_CLK
   FAIL  gatesim fail final/test=commands,seed=12: ... test mode frame of 5 words, expected 6
   FAIL  ir      fail drop/VDD: 5.1229 % (at most 1.5), 61.5 mV at u_partition_3 (5238.04, 1476.3)

The first two had one cause. The tree builder had put two buffers on the
``clk_link`` port ahead of its clock mux, and the clock-tree stage found
the clock's tree from the port, so the early read clock of derandomizer SRAM
0 was tapped ahead of the mux and carried no scan clock. The stage now
starts every tree at the output of the mux that the port feeds. The drop had
its own cause and fix (``top_power_grid.rst``). The third run::

   OPEN  parasitics   0 of 3 items passed
   OPEN  electrical   27 of 28 items passed
   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 603 s
   PASS  lvs          11 of 11 items passed, 625 s
   SIGNOFF OPEN eoc_top (not signed off): 28 passed; open: parasitics, electrical

The open items are the 3,300 matrix ports. Each meets its partition's pin
by abutment, with no wire at the top to extract, and its port buffer lies
inside the partition. They stand in ``signoff/pending`` as tool rows.

Own checks
----------

The first flat timing run failed in every mode::

   FAIL flat timing func slow: setup WNS -0.669 ns TNS -5.131 ns
   FAIL flat timing shift slow: ... hold WNS -2.236 ns TNS -4475.772 ns

The script read the constraints as before the clock tree, so every port
budget counted from the clock source instead of the registers' mean arrival
(the worst hold path had 3.28 ns of clock insertion against an input delay
taken at 0). With the constraints read as sign-off reads them, every mode
passes at both corners.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func / shift / capture, slow and fast
     - worst setup +0.873 ns, worst hold +0.075 ns (shift, fast)
   * - Clock trees over both levels
     - ``clk_ro`` 2.88 ns and 0.26 ns, ``clk_bx`` 2.01 and 0.15, ``clk_link`` 1.79 and 0.26, at slow
   * - Hold-buffer area
     - 0.60% partition, 1.53% top
   * - Channels
     - 39.84 um, all three
   * - Scan shift
     - all 20 chains
   * - Unknown outputs after reset
     - none
   * - Utilization of the partition
     - 55.01%, outside 51% to 55%: failed

Not run
-------

The top's DRC left out the kit's extra rules, as a release run of this size
does. Density was not checked at either level.

Clean checkout
--------------

``make signoff`` was then run on a fresh clone of the repository with an
empty home folder and an empty ``build/``. It rebuilt both levels from the
RTL and repeated the results above in 42 minutes: ``SIGNOFF PASS
eoc_partition`` (30 checks, ``record`` within 2% of ``runs/signoff.csv``),
``SIGNOFF OPEN eoc_top`` (29 checks, the same two open items), flat timing
passing in every mode and corner, and the utilization check failing at
55.01%. The make target therefore ends with an error, as it should while
that item is open. ``make ci`` on another fresh clone passed in 12 minutes
43 seconds.
