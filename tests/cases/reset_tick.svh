// A reset held low for 8 cycles, rising just after a clock edge, and one tick sampled at the
// given edge after the rise of rst_n, or while rst_n is low for edge 0. Maker 1 is enabled
// with a contracts limit of 0 and quotes one slot, all taken once quote_tready rises. A
// request of maker 1 waits from the cycle after the tick and must be taken in the cycle in
// which exec_req_ready rises. A later trip of maker 1 tells whether the tick was counted.
task automatic tick_after_reset(int tick_edge);
  entry_t list[$];
  int rise_edge;
  int rise_cycle;
  int tag;
  int released;
  while (cycle - last_tick_cycle < TICK_SPACING) @(stepped);
  fork
    apply_reset(8, 0.7);
    if (tick_edge == 0) begin
      while (reset_state != 2) @(stepped);
      wait_cycles(2);
      tick_pending = 1;
      last_tick_cycle = cycle + 1;
    end
  join
  released = edges;
  enable_maker(1, 0, FULL_LIMIT, 511);
  list = {make_entry(slot_of(30, 3), 10, 100, 11, 100)};
  quote(1, list);
  if (tick_edge != 0) begin
    while (cycle < released + tick_edge - 1) @(stepped);
    tick_pending = 1;
    last_tick_cycle = cycle + 1;
  end
  @(stepped);
  tag = next_tag;
  send_request(1, slot_of(30, 3), 0, 10, 1);
  @(stepped);
  while (exec_req_ready !== 1'b1) begin
    if (cycle > released + tick_edge + READY_RISE_EDGE + WALK_BOUND) begin
      fail($sformatf("exec_req_ready still low at edge %0d after the rise of rst_n, with a tick at edge %0d",
                     cycle - released, tick_edge));
    end
    @(stepped);
  end
  rise_cycle = cycle;
  rise_edge = cycle - 1 - released;
  wait_idle();
  if (last_request_accept != rise_cycle) begin
    fail($sformatf("tick at edge %0d: exec_req_ready rose in cycle %0d, request taken in %0d", tick_edge, rise_cycle,
                   last_request_accept));
  end
  if (!grant_by_tag.exists(tag & 16'hffff)) fail($sformatf("tick at edge %0d: request at the rise not granted", tick_edge));

  if (!model.tripped[1]) begin
    send_request(1, slot_of(30, 3), 0, 10, 1);
    wait_idle();
  end
  expect_tripped(1, 1, "one contract at a limit of 0 after reset");
  if (model.tick_count != (tick_edge >= TICK_COUNT_EDGE) || trip_held[40:32] != model.tick_count) begin
    fail($sformatf("tick at edge %0d after the rise of rst_n: trip event %s, %0d ticks expected", tick_edge,
                   trip_text(trip_held), tick_edge >= TICK_COUNT_EDGE));
  end
  $display("reset tick at edge %0d: quote_tready up at edge %0d, exec_req_ready up at edge %0d, tick %s", tick_edge,
           ready_rise_cycle - 1 - released, rise_edge, model.tick_count != 0 ? "counted" : "ignored");
endtask

task automatic run_reset_tick();
  int edges_list[$];
  int chosen;
  edges_list = {100, 0, 1, 2, 3, 4, 5, 20, 128, 200, 250, 255, 256, 258, 260, 262, 263, 264, 265, 266, 270, 300};
  if ($value$plusargs("edge=%d", chosen)) edges_list = {chosen};
  foreach (edges_list[i]) tick_after_reset(edges_list[i]);
endtask
