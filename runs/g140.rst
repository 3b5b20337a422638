Speed grade G140: both levels at 140 MHz
========================================

The grade G140 is release 1.1's function with ``clk_ro`` at 7.142 ns, laid
out afresh at both levels (``make g140-layout``, ``g140/g140.mk``). Its
sources are the 1.0 RTL with ECO 1's patches and the grade's clock patch,
copied to ``build/g140/src``. This record covers the first synthesis, the
judgement at placement, the outline, two faults reported against the 1.0
flow, and sign-off. The function at the grade's ratio is in
``g140_function.rst`` and the regression bench of E6 and E7 in
``g140_regress.rst``.

Synthesis
---------

Synthesis at 7.142 ns with release 1.1's script and RTL::

   eoc_partition: 34211 cells, 5986 of them registers, area 832702.7; the clock of 7.14 ns
     is missed by 0.02 ns ... from g_half[1].u_buffer.u_sram.u_macro/B_DOUT[0]
   eoc_top: 7724 cells, 2071 of them registers, area 452611.1; the clock of 7.14 ns
     is met with 0.04 ns to spare ... from u_frame_builder.last_served[0]

Against release 1.1's synthesis at 8.474 ns the partition has 24 cells more
and the top 32 fewer. The partition's estimate misses only on the SRAM read
path, which the clock tree's early SRAM clock is there for.

Placement
---------

Placed timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty in and ideal clocks, read over every endpoint within 0.3 ns of
failing (a script over ``find_timing_paths`` on ``stitch.odb``):

.. list-table::
   :header-rows: 1

   * - Level
     - Worst slack
     - Endpoints
     - Cause
     - Fixed by
   * - partition
     - -0.421 ns
     - reset pins of the arbiters' and port registers (recovery)
     - the placer's buffering strung the ``rst_ro`` fan-out from
       ``ro_retimed_q`` into a row of about 60 ``rebuffer`` cells
     - the clock tree stage, which removes rows of more than four buffers
       and repairs again; +1.406 ns at sign-off
   * - partition
     - -0.300 ns
     - ``read_word_q`` behind each SRAM's ``DOUT``
     - clock to ``DOUT`` with ideal clocks
     - the early SRAM clock, 0.745 ns ahead of the registers; +0.348 ns at
       sign-off
   * - partition
     - > +0.3 ns
     - every other endpoint, the matcher's release arithmetic among them
     -
     -
   * - top
     - -2.197 ns
     - ``scan_out`` in functional mode
     - a 3.0 ns budget from the registers' mean clock with ideal clocks, and
       the last chain flop far from its port
     - the budget counting from the tree after the clock tree stage
   * - top
     - -0.885 ns
     - ``u_derandomizer.write_ready``
     - its output net carried 0.448 pF unbuffered (2.75 ns slew) before
       repair; the logic behind it, the full test on the Gray pointers, is
       about 4.5 ns
     - buffering in the clock tree stage's repair
   * - top
     - -0.318 ns
     - ``u_frame_builder.frame_word`` and ``skid_word`` from ``skid_valid``
       and ``fifo_count``
     - the frame builder's selection logic, 4.5% of the period
     - repair; met after the tree

The logic paths of both levels were therefore within about 5% of the period
before the clock tree, and the two places that the plan expected to need RTL
work did not: the matcher's release arithmetic had more than 0.3 ns at
placement, and the frame builder's worst path missed by 0.318 ns and met
after the tree. No path report of the grade called for a timing change of
the RTL, so the grade has no RTL patch of its own.

Outline
-------

The grade keeps release 1.1's outline if its cells fit at 52% within 51% to
53%, and otherwise grows in height by whole rows.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Rows
     - Partition
     - Routed utilization
     - Result
   * - 1.1's outline
     - 282
     - 1460.64 x 1073.52 um
     - 53.09% (661,156 um2)
     - outside the window
   * - least rows at 52%
     - 286
     - 1460.64 x 1088.64 um
     - 51.98% (658,751 um2)
     - kept

285 rows would give about 52.1% on the same area. The top grows by the same
15.12 um to 5962.08 x 2003.40 um. Both are under the grade's caps of
1,660,000 and 12,230,000 um2. A comparison of the ``PINS`` of the grade's
routed partition with release 1.1's (a one-off script over both DEFs of the
release run) found the same 943 pins, every one at the same x and in the
same orientation; the north pins sit 15.12 um higher with the edge, the
south pins where they were. The floorplan and pin checks of both placed
levels pass (``scripts/check_floorplan.tcl``: partition 14 and top 16 items,
among them ``pins:sides``, ``keepout:clear`` at 894.31 x 801.36 um and
``channels`` at 39.84 um).

Faults reported against the 1.0 flow
------------------------------------

Shift-mode hold repair. The report was that the stage scripts set the mode
``shift`` without a scene, so that its repair would not be timed. The stage
sessions never set another mode first: ``set_mode shift`` is the first and
replaces the session's default mode, whose scenes ``slow`` and ``fast`` then
time the shift constraints (the tool says so, ``STA-3451 ... shift starts
empty``). The repair does run. In the grade's top it put 141 cells on chain
steps in the clock tree stage, and the ECO stage took shift hold from
-0.566 to +0.111 ns on extracted wires. In the grade's partition shift hold
was +0.078 ns before the repair; the repair found the 13 endpoints under
its 0.1 ns margin and mended them by resizing, to +0.103 ns, so it added
no cell (``cts.log``)::

   timing: setup worst slack 23.095 ns, tns 0.000 ns, hold worst slack 0.078 ns
   [INFO RSZ-0046] Found 13 endpoints with hold violations.
   [INFO RSZ-0132] Resized 13 instances.
   timing: setup worst slack 23.095 ns, tns 0.000 ns, hold worst slack 0.103 ns
   hold cells: 183 (183 functional, 0 shift), 1542 um2, 0.24% of cell area

The setup figure of 23.095 ns is that of the 50 ns scan clock, so these are
the shift constraints' timing. Nothing was changed for this in the flow.

Extraction. The route, ECO and finish stages extracted with the platform's
rules and its via resistance, a tenth of the kit's cut resistance. The
grade's settings now take sign-off's extraction there (the kit's cut
resistance and rules, capacitance scaled 1.12 at slow and 0.88 at fast), and
releases 1.0 and 1.1 keep theirs. On the grade's routed partition
(``final.odb``):

.. list-table::
   :header-rows: 1

   * - Extraction
     - Setup, slow
     - Hold
   * - the platform's (release flow)
     - +0.324 ns
     - +0.117 ns
   * - the kit's, as sign-off (grade flow)
     - +0.356 ns
     - +0.116 ns
   * - sign-off
     - +0.348 ns
     - +0.116 ns

Releases 1.0 and 1.1 were laid out again from the commit that added these
changes (a clean clone, ``make layout eco1-layout``, 9 minutes): every DEF
of 1.0 and ECO 1 and the partition's slow view came out byte for byte as in
the release 1.1 run. The partition's GDS differs in 1,452 bytes, which we
took to be the structures' date stamps and did not compare further.

Sign-off
--------

Whole sign-off of both levels on the databases of this record, first with
the lock's first reference model and again, on the same databases, once the
lock held the corrected model. The first runs passed every check that does
not run the bench (timing in every mode and corner, DRC, LVS, antennas, IR
drop, equivalence, crossings, constraints). The bench's ``saturated`` run,
and on the top's final netlist the ``workload`` run, failed on the first
model's lookup (``g140_function.rst``), and coverage and mutants, which
need every run to pass, did not start::

   FAIL  bench        15 of 16 items passed                (eoc_partition_g140, first model)
           fail run/test=saturated,seed=3: BENCH FAIL, after: ERROR at 44672.1 ns, hit_window:
           frame 12 (crossing 144, window 1580..1587) carries hit 12750bba stamped at crossing 1326
   FAIL  gatesim      22 of 24 items passed                (eoc_top_g140, first model)
           fail final/test=workload: fails from seed1, seed2, seed3, ones: ... frame 3 (crossing
           131, window 623..662) carries hit 14cc6356 stamped at crossing 141 of epoch 1

With the corrected model every run passes on the RTL and on every netlist,
and coverage and mutants run inside the grade's own configurations. The
partition is signed off, also under the release bars, and the top is open
on its two tool rows alone::

   PASS  bench        16 of 16 items passed, 217 s        (eoc_partition_g140)
   PASS  gatesim      24 of 24 items passed, 763 s
   PASS  coverage     3 of 3 items passed, 295 s
   PASS  mutants      2 of 2 items passed, 936 s
   PASS  drc          3 of 3 items passed, 2981 s
   SIGNOFF PASS eoc_partition_g140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS eoc_partition_g140: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

   PASS  gatesim      24 of 24 items passed, 323 s        (eoc_top_g140)
   PASS  mutants      2 of 2 items passed, 1052 s
   SIGNOFF OPEN eoc_top_g140 (not signed off): 29 passed; open: parasitics, electrical; not applicable: frozen, rebuilt, faults

The top's power now comes from the default workload again, 187.60 mW
against 187.56 mW from seed 2 before, and was recorded with ``--record``.
Every other figure is as in the first runs. The two tool rows were tried
again with signoff 1.6d, and their reasons still hold: the matrix ports
have no top-level wire to extract, and each is buffered inside its
partition.

The project's own checks on the grade (``make g140-checks``) all pass:

::

   PASS flat timing func slow: setup WNS 0.203 ns TNS 0.000 ns, hold WNS 0.357 ns TNS 0.000 ns
   PASS flat timing shift fast: setup WNS 23.017 ns TNS 0.000 ns, hold WNS 0.069 ns TNS 0.000 ns
   PASS clock tree clk_ro slow: insertion 2.876 ns (limit 5.1), skew 0.299 ns (limit 0.6), 25516 registers
   PASS hold buffers eoc_partition: 0.82% of standard cell area (5378 of 658751 um2), limit 8%
   PASS hold buffers eoc_top: 2.01% of standard cell area (4213 of 209527 um2), limit 8%
   PASS utilization: within 51% to 53%
   PASS channels: all 3 at most 40.0 um
   scan shift: 20 passed, 0 failed
   reset check: 1 passed, 0 failed

The worst flat setup path is the held configuration word, from
``u_command_decoder.config_address`` (``clk_bx``) to ``u_config.mask``
(``clk_ro``), at +0.203 ns against its 7.0 ns crossing bound, the same
figure as the top's sign-off. Inside the partitions the worst is the SRAM
read path at +0.348 ns.

Against release 1.1
-------------------

Release 1.1's figures are from its release run (``release.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Grade G140
   * - ``clk_ro`` period
     - 8.474 ns
     - 7.142 ns
   * - Setup, partition / top (sign-off, slow)
     - +0.354 / +1.215 ns
     - +0.348 / +0.203 ns
   * - Hold, partition / top (sign-off)
     - +0.104 / +0.113 ns
     - +0.116 / +0.142 ns
   * - Flat setup / hold
     - +0.354 / +0.080 ns
     - +0.203 / +0.069 ns
   * - Cells at synthesis, partition / top
     - 34,185 / 7,750
     - 34,209 / 7,718
   * - Placed cells, partition / top (own count)
     - 39,914 / 10,915
     - 40,018 / 10,807
   * - Standard-cell area, partition / top (own count)
     - 659,866 / 210,323 um2
     - 658,751 / 209,527 um2
   * - Partition utilization
     - 52.98%
     - 51.98%
   * - Partition outline
     - 1460.64 x 1073.52 um
     - 1460.64 x 1088.64 um
   * - Top outline
     - 5962.08 x 1988.28 um
     - 5962.08 x 2003.40 um
   * - Power, partition / top (workload)
     - 37.46 / 162.99 mW
     - 43.04 / 187.60 mW
   * - Static IR drop, partition / top (limit 1.5% each)
     - 0.10% / 1.05%
     - 0.08% / 1.22%
   * - Hold-buffer share, partition / top
     - 0.61% / 2.77%
     - 0.82% / 2.01%
   * - ``clk_ro`` insertion / skew over both levels
     - 2.826 / 0.408 ns
     - 2.876 / 0.299 ns
   * - Scan chains
     - 20 (16 in the partitions, 4 at the top)
     - 20 (16 in the partitions, 4 at the top)

The cell counts of release 1.1 are those of ECO 1, laid into 1.0's routed
databases, so its utilization rose to 52.98% in 1.0's outline. The grade
was placed afresh with the same cells and came to 53.09% there.

Not run or open
---------------

- The grade's placed partition is proved equal to the grade's RTL by the
  equivalence tool (``make g140-equiv``, in CI), as release 1.0's is. The
  grade's synthesized top was not run through it; sign-off's own
  equivalence check passed at both levels.
- The top's repair sessions in shift mode set the functional crossing
  bounds again on every register of the two clocks, the derandomizer SRAMs'
  clock pins among them, so the flow's shift report shows the SRAMs' own
  read path (``B_CLK`` to ``read_data``) at -0.529 ns against 7.0 ns. Sign-off
  times shift without those bounds and is not affected; the lists were left
  as they are, since the release's top uses the same script.
