Hold repair in scan shift
=========================

The functional constraints hold ``scan_en`` at 0, so the flow's hold repair
never saw a chain step, and the scan ports' and timestamp's test-mode
budgets were left to sign-off. Both levels now repair hold a second time
after each functional repair, in the clock tree stage on estimated wires
and in the ECO stage on extracted ones. The shift constraints
(``constraints/*_shift.sdc``) take the functional ones' place in the same
session (``set_mode shift``), and ``repair_timing -hold`` runs at both
corners with the same 0.1 ns margin. Hold cells of both repairs count
against the 8% budget.

Commands
--------

::

   rm -rf build/eoc_partition build/eoc_top
   make layout
   make check-hold-buffers
   signoff run signoff/eoc_partition.toml --only timing,layout,logic
   signoff run signoff/eoc_top.toml --only timing,layout,logic

Partition
---------

Before the shift repair, on placement estimates after the tree::

   timing: setup worst slack 23.158 ns, tns 0.000 ns, hold worst slack -2.871 ns

The worst ends were the eight ``mx_ts`` outputs. Their shift and capture
budget is now a minimum output delay of -2.0 ns against the mean clock of
all registers, which the clk_bx tree reaches 1.3 ns earlier than the clk_ro
tree at the slow corner. A minimum output delay of -2.0 ns asks the data to
stay 2.0 ns after the edge, so it tightens the check. The repair put 11
to 15 cells (mostly sg13g2_dlygate4sd3_1) on each of them, and padded the
chain steps and the acknowledges' shift budget. The worst hold end in every
mode is now the input of the lockup latch on the one clk_bx to clk_ro
chain step, at +0.118 ns (fast corner).

Top
---

The first top run repaired the lanes (``link_data``, ``link_check``,
``link_frame``) in shift too. Their shift budget of -1.0 ns counts from the
mean of all registers, about 1 ns after the clk_link tree that clocks the
lane registers, so each lane took seven delay cells. That broke the lanes'
functional setup against ``link_clk``, and the route stage's setup repair
then removed 186 buffers, the pads of other chain steps with them::

   [INFO RSZ-0094] Found 23 endpoints with setup violations.
   [INFO RSZ-0059] Removed 186 buffers.

With the lanes left out, the pads at the configuration crossing still fell
short once the wires were extracted, because the clk_ro trunk came out
later against the clk_bx tree than the clock tree stage's estimate::

   fail hold/shift/slow_1p08V_125C: -0.43227 ns (at least 0),
   u_command_decoder.config_address[7]$_DFFE_PN0P_/Q to u_config.age_limit[3]$_DFFE_PP0P_/D;
   28 of 6712 endpoints miss

The ECO stage now repairs shift hold once more on the extracted wires,
which closed these. The lanes stay out of the repair (a hold false path in
the repair session only): their test-mode budget cannot be met together
with their functional setup. The ``p*_mx_ts`` ports run straight from the
partitions' pins, which the top does not touch, and met shift hold at
sign-off on the partition's padding.

Results
-------

Slack in ns. Stage figures are the flow's own (estimates in the clock tree
stage, the platform's extraction in the ECO stage); the last rows are
sign-off's, at the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Shift hold before / after the clock tree stage's repair
     - -2.871 / +0.101
     - -0.517 / -0.079
   * - Shift hold before / after the ECO stage's repair
     - +0.095 / +0.122
     - -0.241 / +0.033
   * - Hold cells of the clock tree stage, functional and shift
     - 73 and 109
     - 70 and 72
   * - Cells added by the ECO stage
     - 325
     - 147
   * - Hold-cell share of standard-cell area (``scripts/hold_buffers.tcl``)
     - 0.94%
     - 2.02%
   * - Sign-off hold, func / shift / capture
     - +0.118 / +0.118 / +0.118
     - +0.138 / -1.517 / -1.517
   * - Sign-off hold in shift and capture without the 23 lanes
     - as above
     - +0.069

Most of the partition's 325 ECO cells pad ends that met shift hold by less
than the 0.1 ns margin, on the acknowledges' shift budget. The
``scripts/scan_shift_sim.py`` simulation passed all 20 chains on the final
netlists.

Not checked
-----------

Capture mode gets no repair of its own. The shift repair covers its paths,
since the timer checks the functional data pins in shift too, and sign-off
found capture equal to shift at both levels.
