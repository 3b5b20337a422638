Release runs
============

Release 2.0
-----------

Release 2.0, the speed grade G140, is commit 426cfe0, with the lock's
corrected reference model. On a new machine, a fresh clone of it, with an
empty ``build/`` and an empty home folder, ran ``.ci/run`` alone, then
``make -j3 signoff``, then ``make handoff`` (release 1.1's views and the
grade's) beside the sign-off of both ECO 1's and the grade's partitions
under ``--release``, and then ``make handoff-abstract``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``.ci/run`` (``make ci``), alone
     - passed, with both placed partitions proved equal to their RTL and
       the regression and scan-rate benches passing at 7.142 and 8.474 ns
     - 14 min 49 s (889 s)
   * - ``make -j3 signoff``
     - every part exit 0: ``eoc_partition``, ``eoc_partition_eco1`` and
       ``eoc_partition_g140`` SIGNOFF PASS, ``eoc_top``, ``eoc_top_eco1``
       and ``eoc_top_g140`` SIGNOFF OPEN on the two tool rows alone, the own
       checks of all three passing
     - 96 min (5,762 s), three chains side by side
   * - ``make handoff``
     - ``PASS hand-off manifest build/g140/handoff/MANIFEST.tsv: 30 files``
       (the grade's, with its abstract comparison) and ``PASS hand-off
       manifest build/handoff/MANIFEST.tsv: 29 files`` (release 1.1's)
     - 18 min (1,105 s), beside the two ``--release`` runs
   * - ``make handoff-abstract``
     - release 1.1's comparison added: ``... build/handoff/MANIFEST.tsv: 30
       files``
     - under 1 min (12 s)
   * - ``signoff run signoff/eoc_partition_g140.toml --release``
     - ``SIGNOFF PASS eoc_partition_g140: 29 passed; not applicable: lock,
       frozen, rebuilt, levels, faults``
     - 21 min (1,240 s), beside the hand-off
   * - ``signoff run signoff/eoc_partition_eco1.toml --release``
     - ``SIGNOFF PASS eoc_partition_eco1: 30 passed; not applicable: lock,
       rebuilt, levels, faults``, release 1.1 under the release bars
     - 22 min (1,296 s), beside the hand-off

The same runs on a clean clone of 75cfb79, which differs from 426cfe0 only
in the extra benches, before they shared one harness, and in records, gave
the same verdicts and figures, with ``make -j3 signoff`` in 98 min (5,856
s); ``.ci/run`` on a clean clone of 8c09e41 passed alone in 15 min 35 s
(935 s).

The verdicts::

   SIGNOFF PASS eoc_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS eoc_partition_g140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS eoc_partition_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN eoc_top (not signed off): 28 passed; open: parasitics, electrical; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF OPEN eoc_top_g140 (not signed off): 28 passed; open: parasitics, electrical; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF OPEN eoc_top_eco1 (not signed off): 29 passed; open: parasitics, electrical; not applicable: lock, rebuilt, faults

``lock`` is not applicable in the clone, which has no locked reference
copies beside it; in the working tree it passes for every configuration.
Every configuration gave the setup and hold slack, power and IR drop of its
record again, and its ``record`` check passed against
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup / hold (ns)
     - Power (mW)
     - IR drop
   * - ``eoc_partition`` (1.0)
     - +1.692 / +0.125
     - 36.82
     - 0.10%
   * - ``eoc_top`` (1.0)
     - +1.266 / +0.115
     - 160.43
     - 1.03%
   * - ``eoc_partition_eco1`` (1.1)
     - +0.354 / +0.104
     - 37.46
     - 0.10%
   * - ``eoc_top_eco1`` (1.1)
     - +1.215 / +0.113
     - 162.99
     - 1.05%
   * - ``eoc_partition_g140``
     - +0.348 / +0.116
     - 43.04
     - 0.08%
   * - ``eoc_top_g140``
     - +0.203 / +0.142
     - 187.60
     - 1.22%

With the corrected model the bench, gate simulation (24 of 24 runs at each
level), coverage and mutants pass at every configuration. The grade's top
draw is caught 29 of 30 and 18 of 20 by the locked bench alone, which binds
at a release, with survivor 92 left after the extra benches; the partition's
is 30 of 30 and 19 of 20, with survivor 110. Releases 1.0 and 1.1 keep their
survivors (1.0's top 95, 108 and 109; 1.1's top 92 and 96, whose configuration
does not take the scan-rate bench).

The own checks on the grade (``build/checks/g140``)::

   PASS flat timing func slow: setup WNS 0.203 ns TNS 0.000 ns, hold WNS 0.357 ns TNS 0.000 ns
   PASS flat timing shift fast: setup WNS 23.017 ns TNS 0.000 ns, hold WNS 0.069 ns TNS 0.000 ns
   PASS clock tree clk_ro slow: insertion 2.876 ns (limit 5.1), skew 0.299 ns (limit 0.6), 25516 registers
   PASS clock tree clk_bx slow: insertion 1.698 ns (limit 2.7), skew 0.097 ns (limit 0.5), 210 registers
   PASS clock tree clk_link slow: insertion 1.806 ns (limit 2.7), skew 0.149 ns (limit 0.5), 296 registers
   PASS hold buffers eoc_partition: 0.82% of standard cell area (5378 of 658751 um2), limit 8%
   PASS hold buffers eoc_top: 2.01% of standard cell area (4213 of 209527 um2), limit 8%
   PASS channels: all 3 at most 40.0 um
   PASS utilization: within 51% to 53%        (eoc_partition: 51.98%, 40018 cells)
   scan shift: eoc_top passes, 20 chains
   scan shift: eoc_partition passes, 4 chains
   xcheck_reset: every output of the top is known from reset on

The floorplan and pin checks of both placed grade levels passed as part of
``make g140-checks``.

The grade's top timed over the partition's Liberty against flat timing
(``build/g140/handoff/reports/abstract_comparison.txt``)::

   mode     corner abstract setup flat setup difference abstract hold flat hold difference
   func     slow            0.149      0.203     -0.054         0.422     0.357     +0.065
   func     fast            1.789      1.814     -0.025         0.142     0.117     +0.025
   shift    fast           23.016     23.017     -0.001         0.112     0.069     +0.043

Release 2.0, first candidate
----------------------------

The first candidate of release 2.0, the speed grade G140, was commit 97fdfa9. A fresh clone of it,
with an empty ``build/``, ran ``make -j4 signoff``, then ``make handoff``
(release 1.1's views and the grade's), ``make handoff-abstract`` and the
grade partition's sign-off under ``--release``. Later fresh clones ran ``.ci/run`` with an empty home folder: d5d4ce9
beside the hand-off and ``--release`` runs, 96a1e30 alone, and 32b6ecc
alone after the grade's CI parts were put side by side. Between 97fdfa9 and
these, the commits add failing tests, records, documents and a check target,
and change nothing that sign-off runs.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make -j4 signoff``
     - every part exit 0: ``eoc_partition`` and ``eoc_partition_eco1``
       SIGNOFF PASS, ``eoc_top`` and ``eoc_top_eco1`` SIGNOFF OPEN on the two
       tool rows, ``eoc_partition_g140`` and ``eoc_top_g140`` SIGNOFF OPEN on
       their pending rows, the own checks of all three passing
     - 75 min (4,510 s), three chains side by side, load up to about 48
   * - ``make handoff``
     - ``PASS hand-off manifest build/g140/handoff/MANIFEST.tsv: 30 files``
       (the grade's, with its abstract comparison) and ``PASS hand-off
       manifest build/handoff/MANIFEST.tsv: 29 files`` (release 1.1's)
     - 9 min, beside the CI run
   * - ``make handoff-abstract``
     - release 1.1's comparison added: ``... build/handoff/MANIFEST.tsv: 30
       files``
     - under 1 min
   * - ``signoff run signoff/eoc_partition_g140.toml --release``
     - ``SIGNOFF FAIL eoc_partition_g140 (not signed off): 25 passed; failed:
       bench, coverage, mutants, gatesim``; the release bars allow no
       pending row, so the bench fault's runs fail there
     - 14 min, beside the CI run
   * - ``.ci/run`` (``make ci``), d5d4ce9
     - passed
     - 22 min 58 s, beside the hand-off and ``--release`` runs
   * - ``.ci/run`` (``make ci``), 96a1e30, alone
     - passed
     - 20 min 2 s, over the 20-minute aim, with the grade's parts in a row
   * - ``.ci/run`` (``make ci``), 32b6ecc, alone
     - passed
     - 15 min 57 s, the grade's bench, regression builds and placement side
       by side

The verdicts::

   SIGNOFF PASS eoc_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS eoc_partition_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN eoc_top (not signed off): 28 passed; open: parasitics, electrical; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF OPEN eoc_top_eco1 (not signed off): 29 passed; open: parasitics, electrical; not applicable: lock, rebuilt, faults
   SIGNOFF OPEN eoc_partition_g140 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN eoc_top_g140 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, parasitics, electrical, levels; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in the clone, which has no locked reference
copies beside it; in the working tree it passes. The top's ``levels`` is open because the grade's
partition is. Releases 1.0 and 1.1 gave their release notes' setup and
hold slack, power and IR drop again (compared to three decimals), and their
``record`` checks passed against ``runs/signoff.csv``.

The own checks on the grade (``build/checks/g140``)::

   PASS flat timing func slow: setup WNS 0.203 ns TNS 0.000 ns, hold WNS 0.357 ns TNS 0.000 ns
   PASS flat timing shift fast: setup WNS 23.017 ns TNS 0.000 ns, hold WNS 0.069 ns TNS 0.000 ns
   PASS clock tree clk_ro slow: insertion 2.876 ns (limit 5.1), skew 0.299 ns (limit 0.6), 25516 registers
   PASS clock tree clk_bx slow: insertion 1.698 ns (limit 2.7), skew 0.097 ns (limit 0.5), 210 registers
   PASS clock tree clk_link slow: insertion 1.806 ns (limit 2.7), skew 0.149 ns (limit 0.5), 296 registers
   PASS hold buffers eoc_partition: 0.82% of standard cell area (5378 of 658751 um2), limit 8%
   PASS hold buffers eoc_top: 2.01% of standard cell area (4213 of 209527 um2), limit 8%
   PASS channels: all 3 at most 40.0 um
   PASS utilization: within 51% to 53%
   scan shift: eoc_top passes, 20 chains
   scan shift: eoc_partition passes, 4 chains
   xcheck_reset: every output of the top is known from reset on

The release commit's ``make g140-checks`` did not yet include the
floorplan and pin checks; they were run on the clone's placed grade levels
with ``scripts/check_floorplan.tcl`` (partition 14 and top 16 items
passed), and the target runs them from d5d4ce9 on.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eoc_partition_g140``
     - ``eoc_top_g140``
   * - Setup / hold, sign-off
     - +0.348 / +0.116 ns
     - +0.203 / +0.142 ns
   * - Power in the workload
     - 43.04 mW
     - 187.56 mW, the block (workload at seed 2)
   * - Static IR drop
     - 0.08%
     - 1.22%
   * - Cells at synthesis
     - 34,209
     - 7,718
   * - Outline
     - 1460.64 x 1088.64 um
     - 5962.08 x 2003.40 um
   * - Mutants and coverage
     - not run: the bench's ``saturated`` run fails
     - not run, as the partition


Release 1.1
-----------

Release 1.1 is commit e6a54f2. A fresh clone of it, with an empty
``build/``, ran ``make -j3 signoff`` and then ``make handoff`` and
``make handoff-abstract``; a second fresh clone ran ``.ci/run`` (``make
ci``) with an empty home folder beside it, and a third one alone after
them. CI now runs the bench of the ECO's patched copy as well as 1.0's.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make -j3 signoff``
     - every part exit 0: ``eoc_partition`` and ``eoc_partition_eco1``
       SIGNOFF PASS, ``eoc_top`` and ``eoc_top_eco1`` SIGNOFF OPEN on the two
       tool rows, ``checks`` and ``eco1-checks`` passing
     - 78 min
   * - ``make handoff``
     - ``PASS hand-off manifest build/handoff/MANIFEST.tsv: 29 files``
     - 4 min
   * - ``make handoff-abstract``
     - ``PASS hand-off manifest build/handoff/MANIFEST.tsv: 30 files``
     - under 1 min
   * - ``.ci/run`` (``make ci``), second clone
     - passed
     - 1384 s, beside the ``make -j3 signoff`` run (load about 20)
   * - ``.ci/run`` (``make ci``), third clone, after the others
     - passed
     - 771 s

The verdicts::

   SIGNOFF PASS eoc_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS eoc_partition_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN eoc_top (not signed off): 28 passed; open: parasitics, electrical; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF OPEN eoc_top_eco1 (not signed off): 29 passed; open: parasitics, electrical; not applicable: lock, rebuilt, faults

The own checks on ECO 1 (``build/checks/eco1``)::

   PASS flat timing func slow: setup WNS 0.354 ns TNS 0.000 ns, hold WNS 0.326 ns TNS 0.000 ns
   PASS flat timing shift fast: setup WNS 22.999 ns TNS 0.000 ns, hold WNS 0.080 ns TNS 0.000 ns
   PASS clock tree clk_ro slow: insertion 2.826 ns (limit 5.1), skew 0.408 ns (limit 0.6), 25516 registers
   PASS hold buffers eoc_partition: 0.61% of standard cell area (4019 of 659866 um2), limit 8%
   PASS hold buffers eoc_top: 2.77% of standard cell area (5819 of 210323 um2), limit 8%
   PASS channels: all 3 at most 40.0 um
   PASS utilization: within 51% to 53%
   scan shift: eoc_top passes, 20 chains
   scan shift: eoc_partition passes, 4 chains
   xcheck_reset: every output of the top is known from reset on

The ``clk_ro`` skew over both levels grows from 0.280 ns at 1.0 to 0.408 ns,
within the limit of 0.6 ns: the new registers' clock leaves hang one level
up in the partition's tree, and their arrival spreads further.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eoc_partition_eco1``
     - ``eoc_top_eco1``
   * - Setup / hold, sign-off
     - +0.354 / +0.104 ns
     - +1.215 / +0.113 ns
   * - Power in the workload
     - 37.46 mW
     - 162.99 mW, the block
   * - Static IR drop
     - 0.10%
     - 1.05%
   * - Mutants, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 100% / 99.5%
     - 100% / 99.4%
   * - Cells at synthesis
     - 34,185
     - 7,750
   * - Frozen: cells added / removed / resized / moved, nets rerouted
     - 1,809 / 1,040 / 3 / 0, 4,203
     - 56 / 27 / 5 / 0, 138

The comparison of the top timed over the partition's Liberty with flat
timing (``make handoff-abstract``, figures from the partition's abstract
are estimates)::

   mode     corner abstract setup flat setup difference abstract hold flat hold difference
   func     slow            1.130      0.354     +0.776         0.388     0.326     +0.062
   func     fast            1.976      1.971     +0.005         0.113     0.104     +0.009
   shift    fast           23.017     22.999     +0.018         0.130     0.080     +0.050

At ``func`` slow the worst flat path is the partition's own (+0.354 ns, in
the matcher), which the top's view of a partition does not contain, so the
two differ by 0.776 ns there. Elsewhere they agree within 64 ps.


Release 1.0
-----------

Release 1.0 is commit cf37de8. Three fresh clones of it were run side by
side on one machine, each with an empty home folder and an empty
``build/``, and ``make ci`` once more on a fourth clone with less beside it.

.. list-table::
   :header-rows: 1

   * - Clone
     - Commands
     - Result
   * - A
     - ``make signoff``, ``make handoff``, ``make handoff-abstract``
     - partition SIGNOFF PASS, top SIGNOFF OPEN on two items, every own
       check passing; 30 hand-off files
   * - B
     - ``make layout``, ``signoff run signoff/eoc_partition.toml --release``,
       ``signoff run signoff/eoc_top.toml --release``
     - partition SIGNOFF PASS, top SIGNOFF FAIL on two items
   * - C
     - ``.ci/run`` (``make ci``)
     - passed in 1342 s, beside clones A and B
   * - D
     - ``.ci/run`` (``make ci``)
     - passed in 899 s, beside clone A alone

``lock`` is not applicable in a clone, as in CI, because no locked copy
lies beside it.

Release bars
~~~~~~~~~~~~

The release bars allow nothing open, so the top's two pending items fail
there::

   SIGNOFF PASS eoc_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  parasitics   0 of 3 items passed, 248 s
         fail slow_1p08V_125C: 3300 of 14427 loaded nets have no or partial parasitics (unrouted or open?): p0_mx_ack[0], ...
   FAIL  electrical   27 of 28 items passed, 257 s
         fail port_buffers: 3300 ports meet logic with no buffer or pad between: p0_mx_ack[0], ...
   PASS  slack        72 of 72 items passed, 261 s
   PASS  ir           2 of 2 items passed, 973 s
   PASS  drc          3 of 3 items passed, 1547 s
   PASS  lvs          11 of 11 items passed, 1759 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL eoc_top (not signed off): 28 passed; failed: parasitics, electrical; not applicable: lock, frozen, rebuilt, faults

Both are the tool rows of ``signoff/pending``: the 3,300 matrix ports meet
the partitions' pins by abutment, with no top-level wire to extract and
their port buffers inside the partitions.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup at slow
     - +1.692 ns
     - +1.266 ns
   * - Hold, every mode and corner
     - +0.125 ns
     - +0.115 ns
   * - IR drop, ``VDD``
     - 0.10%
     - 1.04%
   * - Power in the workload
     - 36.8 mW
     - 160.4 mW, whole block
   * - Mutants, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 17 of 20
   * - Coverage, lines / branches
     - 100% / 99.4%
     - 100% / 99.3%
   * - Die area
     - 1,568,026 um2
     - 11,854,284 um2
   * - DRC
     - clean, with the kit's extra rules
     - clean, without them

Clean checkout
~~~~~~~~~~~~~~

On clone A, ``make signoff`` rebuilt both levels from the RTL and ended
with exit code 0 after 5296 s, beside clones B, C and D::

   SIGNOFF PASS eoc_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN eoc_top (not signed off): 28 passed; open: parasitics, electrical; not applicable: lock, frozen, rebuilt, faults
   PASS flat timing func slow: setup WNS 1.265 ns TNS 0.000 ns, hold WNS 0.330 ns TNS 0.000 ns
   PASS flat timing shift fast: setup WNS 22.999 ns TNS 0.000 ns, hold WNS 0.119 ns TNS 0.000 ns
   PASS clock tree clk_ro slow: insertion 2.721 ns (limit 5.1), skew 0.280 ns (limit 0.6), 25136 registers
   PASS utilization: within 51% to 53%
   PASS hold buffers eoc_top: 2.75% of standard cell area (5782 of 209897 um2), limit 8%
   scan shift: eoc_top passes, 20 chains
   xcheck_reset: every output of the top is known from reset on

Both ``record`` checks passed (18 of 18 figures within 2% of
``runs/signoff.csv``), and every figure of the README's table came out as
in the closure runs. ``make handoff`` then built every view in 228 s, and
``make handoff-abstract`` added the comparison in 12 s::

   PASS keep-out in build/handoff/lef/eoc_top.lef: open on all 7 obstructed layers (Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2), obstructions cover the rest of the die
   PASS hand-off manifest build/handoff/MANIFEST.tsv: 30 files

Every file of the manifest names commit cf37de8. The comparison of the top
timed over the partition's Liberty with flat timing equals the one in
``handoff.rst``.
