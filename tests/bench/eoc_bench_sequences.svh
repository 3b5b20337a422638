// Start and end of a run for the regression and scan-rate benches: reset
// sequence, settings, saturated partitions and the final drain and checks.

  // The clk_ro and clk_link resets end first, then clk_bx, whose first
  // crossing acts as a clear.
  task automatic startup();
    int unsigned seed_value;
    clear_settings();
    reset_all();
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    seed(seed_value);
    verbose = $test$plusargs("verbose");
    #(1.0);
    rst_bx_n = 1'b0;
    rst_ro_n = 1'b0;
    rst_link_n = 1'b0;
    bx_reset_asserted();
    ro_reset_asserted();
    link_in_reset = 1;
    #(150.0);
    fork
      begin
        @(negedge clk_ro);
        rst_ro_n = 1'b1;
        repeat (3) @(posedge clk_ro);
        ro_reset_released(cycle);
        matrix_active = 1;
      end
      release_link_reset();
    join
    link_active = 1;
    repeat (4) @(posedge clk_ro);
    @(negedge clk_bx);
    #(0.1);
    rst_bx_n = 1'b1;
    repeat (2) @(posedge clk_bx);
    #(0.02);
    bx_reset_released();
    #(0.03);
    wait_crossings(3);
  endtask

  task automatic configure(int new_latency, int new_window, int new_settle, int new_age);
    write_register(4, new_latency);
    write_register(5, new_window);
    write_register(6, new_settle);
    write_register(7, new_age);
  endtask

  function automatic void saturate_partition(int p, bit on);
    for (int d = 0; d < 16; d++)
      saturate[p][d] = on;
  endfunction

  // A few hits in every partition, all latched in one crossing, and a
  // trigger whose window starts there. They must all be sent.
  task automatic probe_hits(int first_region);
    int stamp;
    int start_hits;
    wait_crossings(1);
    wait_cycles(1);
    stamp = crossing - 1;
    start_hits = hits.size();
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 4; k++)
        hit(p, 4 * k + p, first_region + k, k, 8 * p + k);
    wait_crossing(stamp + latency);
    send_trigger();
    wait_crossings(window + settle + 8);
    for (int i = start_hits; i < hits.size(); i++)
      if (hits[i].state != HIT_SENT)
        fail("probe_hits", $sformatf("hit of partition %0d column %0d region %0d, stamp %0d, not sent with the trigger over it",
                                     hits[i].partition, hits[i].column, hits[i].region, hits[i].stamp));
  endtask

  // Every request must be served once the hits stop, and a last trigger
  // over fresh hits must send them. A merge that has stopped for good
  // fails both.
  task automatic finish_run();
    longint start;
    int pending;
    stop_all();
    start = cycle;
    do begin
      wait_cycles(16);
      pending = 0;
      for (int p = 0; p < 4; p++)
        pending += pending_requests[p] + directed_waiting(p);
    end while (pending > 0 && cycle - start < 6000);
    expect_true("matrix", pending == 0,
                $sformatf("%0d requests still waiting %0d cycles after the hits stopped", pending, cycle - start));
    wait_crossings(4);
    probe_hits(8);
    begin
      longint limit;
      limit = cycle + 20000;
      while (unresolved_triggers() > 0 && cycle < limit)
        wait_cycles(32);
    end
    wait_link_quiet(200);
    expect_true("frame_sequence", unresolved_triggers() == 0,
                $sformatf("%0d triggers still without a frame at the end", unresolved_triggers()));
    final_checks();
  endtask
