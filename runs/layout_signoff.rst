Layout sign-off of both levels
==============================

Both levels were built from empty result folders on the committed
netlists (synthesis not rerun), the partition first and the top against
its routed views, on 8 threads, with the constraints that bound the
partition's clk_bx to clk_ro scan step as a crossing and give ``mx_ts`` a
-2.0 ns minimum output delay in shift and capture. Sign-off then ran the
timing, layout and logic groups on each level. The whole layout took
2 minutes 57 seconds, and each sign-off run 5 to 7 minutes.

Commands
--------

::

   rm -rf build/eoc_partition build/eoc_top
   make -o build/synth/eoc_partition/synth.v -o build/synth/eoc_top/synth.v layout flow-pictures
   signoff run signoff/eoc_partition.toml --only timing,layout,logic
   signoff run signoff/eoc_top.toml --only timing,layout,logic

Results
-------

Slack in ns from sign-off, setup at the slow corner and hold at the fast
one. Area is sign-off's cell area (no fill).

.. list-table::
   :header-rows: 1

   * - Figure
     - eoc_partition
     - eoc_top
   * - Setup WNS / TNS, func
     - +1.602 / 0
     - +0.853 / 0
   * - Hold, func / shift / capture
     - +0.118 / +0.118 / +0.118
     - +0.138 / -1.517 / -1.517
   * - Router violations
     - 0
     - 0
   * - Cell area
     - 611,703 um2
     - 212,969 um2
   * - Hold-cell share (``scripts/hold_buffers.tcl``)
     - 0.94%
     - 2.02%
   * - Groups passed
     - 17 of 20
     - 14 of 20

The partition's earlier sign-off run, on the layout before port buffers and
shift repair, had failed ``slack``, ``electrical`` and ``parasitics``::

   fail hold/func/slow_1p08V_125C: -1.055 ns (at least 0), scan_lockup_2_0/Q to window_q[5]$_DFF_PP0_/SCD
   fail output_hold/shift/slow_1p08V_125C: -0.68943 ns (at least 0), timestamp_q[6]$_DFF_PP0_/Q to mx_ts[6]
   fail port_buffers: 747 ports meet logic with no buffer or pad between: ...

All three pass now. The first of these misses is covered by the new
crossing constraint, the second by the shift hold repair
(``runs/shift_hold.rst``) and the third by the port buffers
(``runs/port_buffers.rst``).

Failing items
-------------

Partition:

* ``structure``: ``fail latch: 1 latches not listed under [[allow]] what =
  "latch": scan_lockup_1_0``. The lockup latch is the one the plan asks for
  on a clk_bx to clk_ro chain step. The configuration has no ``[[allow]]``
  entry for lockup latches.
* ``power`` and ``ir``: ``the bench does not build: %Error:
  tb/eoc_tb.sv:6:10: Import package not found: 'eoc_model'``. The bench's
  file list in the design description does not hold the reference model.

Top:

* ``structure``: the same for ``scan_lockup_16_0``, ``scan_lockup_16_1``
  and ``scan_lockup_19_0``.
* ``power`` and ``ir``: the same bench error.
* ``parasitics``: ``3300 of 14423 loaded nets have no or partial
  parasitics``, at every corner. These are the matrix nets, whose port lies
  exactly on a partition's pin, so they have no top-level wire.
* ``electrical``: ``port_buffers: 3300 ports meet logic with no buffer or
  pad between``, the same matrix ports. Their buffers are inside the
  partitions.
* ``slack``: ``output_hold`` in shift and capture on the 23 lanes, worst
  ``-1.9844 ns, u_link_tx.link_data[10]$_DFF_PP0_/Q to link_data[10]`` at
  the slow corner. The lanes' test-mode budget counts from the mean of all
  registers, about 1 ns after the clk_link tree. Timed against ``link_clk``
  in shift (``link_by_pin`` 1), as in functional mode, the same final
  layout gave the lanes +24.1 ns of hold and +20.8 ns of setup. Every other
  end meets hold in shift and capture by at least +0.069 ns.

Pictures
--------

``make flow-pictures`` wrote ``build/eoc_partition/final.png``
(1200 x 831) and ``build/eoc_top/final.png`` (1200 x 425) from the final
DEF files.

Not run
-------

``drc`` and ``lvs`` (the kit's decks), the bench, coverage, mutants,
gate-level simulation and the project checks beyond hold buffers, scan
shift and the floorplan check were not part of these runs.
