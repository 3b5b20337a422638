Reset crossings of releases 1.2 and 2.1
=======================================

The reset-crossing check (``make rdc-check``, plan section "Reset
crossings") was run on the RTL of the delivered function: release 2.1's
copy (``build/g140_eco2``), release 1.2's copy (``build/eco2``) and a copy
made by ``eco/copy_sources.py`` with ECO 1's and ECO 2's RTL, model and
bench patches at 8.474 ns. All three give the same list, because the clock
patch changes no register. Each run took 13 to 15 s, of which the
elaboration took about 11 s.

The check fails on all three with 104 source and receiver pairs in four
groups::

   FAIL crossing under rst_bx_n alone: sources reset by rst_crossing_bx_n (rst_bx_n, rst_ro_n), receivers on clk_ro reset by rst_ro_local_n (rst_ro_n)
     u_command_decoder.config_address, u_command_decoder.config_data (clk_bx) -> u_config.age_limit, u_config.latency, u_config.mask[0..3], u_config.settle, u_config.window (96 receiving bits)
   FAIL crossing under rst_bx_n alone: sources reset by rst_crossing_ro_n (rst_bx_n, rst_ro_n), receivers on clk_ro reset by rst_ro_local_n (rst_ro_n)
     u_config.toggle_seen, u_config.u_toggle_sync.stage_2 (clk_ro) -> u_config.age_limit, u_config.latency, u_config.mask[0..3], u_config.settle, u_config.window (96 receiving bits)
     u_crossing_sync.clear (clk_ro) -> u_frame_builder.bx_clear (1 receiving bit)
     u_crossing_sync.now (clk_ro) -> u_frame_builder.bx_now, u_frame_builder.queue_crossing[0..7] (72 receiving bits)
     u_crossing_sync.strobe (clk_ro) -> u_frame_builder.bx_clear, u_frame_builder.bx_strobe, u_frame_builder.bx_trigger, u_frame_builder.open_triggers[0..3], u_frame_builder.queue_count, u_frame_builder.queue_crossing[0..7], u_frame_builder.queue_write_index, u_frame_builder.refused (98 receiving bits)
     u_crossing_sync.trigger (clk_ro) -> u_frame_builder.bx_trigger, u_frame_builder.open_triggers[0..3], u_frame_builder.queue_count, u_frame_builder.queue_crossing[0..7], u_frame_builder.queue_write_index, u_frame_builder.refused (96 receiving bits)
   FAIL crossing under rst_link_n alone: sources reset by rst_derandomizer_ro_n (rst_ro_n, rst_link_n), receivers on clk_ro reset by rst_ro_local_n (rst_ro_n)
     u_derandomizer.write_ready (clk_ro) -> u_frame_builder.frame_valid, u_frame_builder.frame_word, u_frame_builder.skid_valid, u_frame_builder.skid_word (66 receiving bits)
   FAIL crossing under rst_ro_n alone: sources reset by rst_derandomizer_link_n (rst_ro_n, rst_link_n), receivers on clk_link reset by rst_link_sync_n (rst_link_n)
     u_derandomizer.queue[0..3], u_derandomizer.queue_count, u_derandomizer.queue_read_index (clk_link) -> u_link_tx.link_check, u_link_tx.link_data, u_link_tx.link_frame, u_link_tx.lower_half (39 receiving bits)
   reset crossings: 104 source and receiver pairs in 4 groups, 14 s
   FAIL reset crossings

Cause
-----

Every crossing structure is reset when either of its domains is, as the
plan asks, but the logic around it is not. The read side of the crossing
FIFO and the configuration toggle synchronizer are reset by
``rst_crossing_ro_n``, which ``rst_bx_n`` asserts at any moment through
``u_reset_bx_in_ro`` and the crossing stage, while the frame builder and
the configuration registers are reset by ``rst_ro_local_n`` alone. The
derandomizer's read side is reset by ``rst_derandomizer_link_n``, which
``rst_ro_n`` asserts, while ``eoc_link_tx`` is reset by ``rst_link_sync_n``
alone. Its write side (``write_ready``) is reset by
``rst_derandomizer_ro_n``, which ``rst_link_n`` asserts, while the frame
builder chooses between its output and skid registers on it.

We compared the list with the fault record of these releases. Every
crossing it names is found.

.. list-table::
   :header-rows: 1

   * - Crossing in the fault record
     - Found
   * - ``strobe``, ``trigger`` and ``now`` into ``bx_trigger``, the four
       ``open_triggers`` and the frame queue, under ``rst_bx_n``
     - yes, in the group of ``rst_crossing_ro_n``
   * - the derandomizer's queue and ``queue_count`` into the lanes of
       ``eoc_link_tx``, under ``rst_ro_n``
     - yes, also ``queue_read_index``
   * - ``write_ready`` into the frame builder's output and skid registers,
       under ``rst_link_n``
     - yes
   * - the toggle synchronizer into the configuration registers, under
       ``rst_bx_n``
     - yes (``stage_2`` and ``toggle_seen``)

The check finds more than the record names, and each extra is a real
crossing of one of the same structures:

- ``clear`` into ``bx_clear``, ``strobe`` into ``bx_strobe`` and
  ``refused``, and ``now`` into ``bx_now``. A clear that lands in the
  presenting cycle can pass a half-cleared clear, strobe or count to the
  partitions and to the count of refused triggers.
- ``config_address`` and ``config_data`` in the command decoder into the
  configuration registers. They are reset by ``rst_crossing_bx_n``, so
  ``rst_bx_n`` clears the held word at any moment. This matters only in
  the cycle in which a write is taken, but that is exactly the cycle that
  the toggle synchronizer's own clear can create. Together the two
  findings are the write of 0 into a register that the design review
  gives for ``rst_bx_n`` alone (R5).

No finding was silenced. The rules that keep findings out are written in
the script with their reasons. Without the clock-gate and SRAM rules the
check gives 836 pairs in 13 groups, because every column clock gate and
every SRAM write port of the partitions and the derandomizer would count
as a receiver that no reset reaches.

.. list-table::
   :header-rows: 1

   * - Run
     - Pairs
     - Groups
   * - release 2.1, every receiver without a reset of its own
     - 836
     - 13
   * - release 2.1, clock gates with their registers' resets and SRAM
       write ports with their writers' resets
     - 104
     - 4
   * - release 1.2 and the copy at 8.474 ns, same rules
     - 104
     - 4
   * - case ``unsafe`` (``tests/cases/reset_crossings``)
     - 3
     - 2
   * - case ``safe``
     - 0 (PASS, two synchronizer first stages passed)
     - 0

The case ``unknown_reset`` stops with ``unknown reset source: data_out is
reset from port data_in at level 1``. A missing source, a source with a
syntax error, a top without registers, a missing elaboration tool and an
elaboration past its time limit each ended with ``reset crossings: FAIL``
and exit status 1 when tried by hand.

The mend is RTL work of its own and is not part of this run, so ``make
rdc-check`` has not been seen to pass on a mended copy. The synthesis
tool's earliest bit-level form was tried as the elaborator and not taken,
because it joins and renames registers before the check could see them
(25,552 register bits against 26,307 in the RTL, and the top's three
reset stage registers are gone). Yosys elaborates without optimization
instead.
