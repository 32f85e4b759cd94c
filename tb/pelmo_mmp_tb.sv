`timescale 1ns / 1ps

module pelmo_mmp_tb;
  import pelmo_model_pkg::*;

`ifdef BENCH_NUM_BANKS
  localparam int NUM_BANKS = `BENCH_NUM_BANKS;
`else
  localparam int NUM_BANKS = 16;
`endif

  localparam int TICK_SPACING = 2048;
  localparam int GRANT_BOUND = 200;
  localparam int LATENCY_BOUND = 7;
  localparam real RATE_BOUND = 1.2;
  localparam int WALK_BOUND = 400;
  localparam int READY_RISE_EDGE = 265;
  localparam int TRIP_EVENT_DELAY = 3;
  localparam int SWEEP_BOUND = 4200;
  localparam int WALK_MIN_CYCLES = 256 * 8;
  localparam int COMMIT_PAUSE = 100;
  localparam int EGRESS_MARGIN = 64;
  localparam int QUIET_LIMIT = 1000;
  localparam int FULL_LIMIT = (1 << 20) - 1;

  logic clk;
  logic rst_n;
  logic tick;
  logic quote_tvalid;
  logic [255:0] quote_tdata;
  logic quote_tlast;
  logic quote_tready;
  logic exec_req_valid;
  logic [63:0] exec_req_data;
  logic exec_req_ready;
  logic exec_grant_valid;
  logic [31:0] exec_grant_data;
  logic book_tvalid;
  logic [255:0] book_tdata;
  logic book_tlast;
  logic book_tready;
  logic trip_valid;
  logic [63:0] trip_data;
  logic trip_ready;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

`ifdef BENCH_NUM_BANKS
  pelmo_mmp #(.NUM_BANKS(NUM_BANKS)) dut (
`else
  pelmo_mmp dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .tick(tick),
    .quote_tvalid(quote_tvalid),
    .quote_tdata(quote_tdata),
    .quote_tlast(quote_tlast),
    .quote_tready(quote_tready),
    .exec_req_valid(exec_req_valid),
    .exec_req_data(exec_req_data),
    .exec_req_ready(exec_req_ready),
    .exec_grant_valid(exec_grant_valid),
    .exec_grant_data(exec_grant_data),
    .book_tvalid(book_tvalid),
    .book_tdata(book_tdata),
    .book_tlast(book_tlast),
    .book_tready(book_tready),
    .trip_valid(trip_valid),
    .trip_data(trip_data),
    .trip_ready(trip_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct {
    bit [255:0] data;
    bit last;
  } beat_t;

  pelmo_model model;
  string test_name;
  int seed;
  real period_ns;

  // cycle state, sampled at the falling edge
  int edges;
  int cycle;
  event stepped;
  bit checking;
  bit finished;

  // drivers
  beat_t quote_queue[$];
  bit [63:0] request_queue[$];
  bit quote_taken;
  bit request_taken;
  int quote_gap_percent;
  int request_gap_percent;
  int book_ready_percent;
  int trip_ready_percent;
  bit tick_pending;
  int last_tick_cycle;
  int tick_cycle;
  bit walk_bound_check;
  bit ready_after_tick;
  int last_quote_accept;
  int last_request_accept;

  // output handshakes held from an earlier cycle
  bit book_waiting;
  bit [256:0] book_held;
  bit trip_waiting;
  bit [63:0] trip_held;
  int trip_due_cycle;
  int trips_timed;

  // reset sequencing
  int reset_state;
  int reset_first_edge;
  int release_edges;
  int ready_rise_cycle;

  // progress, and the end of a sweep walk that may still run
  int progress_cycle;
  int seen_join;
  int sweep_deadline;
  int seen_resolved;

  // statistics
  int next_id;
  int next_tag;
  int max_latency;
  int max_wait;
  int excused_cycle;
  bit walk_deadline_check;
  bit trace;

  // clock
  initial begin
    clk = 0;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) edges <= edges + 1;

  task automatic fail(string text);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
      $display("outstanding: %s", model.outstanding_text());
      $finish;
    end
  endtask

  task automatic check_model();
    if (model.errors.size() != 0) fail(model.errors[0]);
  endtask

  function automatic bit chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  // one cycle: sample the outputs before the coming edge, then drive the inputs for it
  task automatic step();
    bit quote_transfer;
    bit request_transfer;
    cycle = edges + 1;
    model.now = cycle;

    // a simulation never samples rst_n metastable, so the outputs fall at the third edge
    if (reset_state == 1 && edges >= reset_first_edge + 2) begin
      reset_state = 2;
      model.reset();
      checking = 1;
      book_waiting = 0;
      trip_waiting = 0;
    end
    if (reset_state == 2) check_reset_outputs();

    if (checking && reset_state != 2) begin
      if ($isunknown({quote_tready, exec_req_ready, exec_grant_valid, book_tvalid, trip_valid})) begin
        fail("ready or valid output unknown after reset");
      end
      if (book_tvalid) begin
        if (book_waiting) begin
          if ({book_tlast, book_tdata} !== book_held) fail("book beat changed before its transfer");
        end else begin
          if (trace) begin
            $display("%0d book %s | %s last %0d", cycle, record_text(book_tdata[127:0]),
                     record_text(book_tdata[255:128]), book_tlast);
          end
          model.book_beat(book_tdata, book_tlast);
          check_model();
          progress_cycle = cycle;
          book_held = {book_tlast, book_tdata};
        end
      end else if (book_waiting) begin
        fail("book_tvalid fell before the transfer");
      end
      if (exec_grant_valid) begin
        bit trip_queue_empty;
        trip_queue_empty = !trip_valid && model.trip_events.size() == 0;
        if (trace) $display("%0d grant %s", cycle, grant_text(exec_grant_data));
        model.grant(exec_grant_data, cycle);
        check_model();
        if (exec_grant_data[19] && trip_queue_empty && reset_state == 0) begin
          trip_due_cycle = cycle + TRIP_EVENT_DELAY;
        end
        progress_cycle = cycle;
        if (model.last_latency > max_latency) max_latency = model.last_latency;
        if (model.last_wait > max_wait) max_wait = model.last_wait;
      end
      if (model.requests.size() != 0 && model.requests[0].cycle > excused_cycle) begin
        int allowed;
        allowed = GRANT_BOUND + model.commit_excess_total - model.requests[0].excess_base;
        if (cycle - model.requests[0].cycle > allowed) begin
          fail($sformatf("request (%s) accepted in cycle %0d not granted within %0d cycles",
                         request_text(model.requests[0].data), model.requests[0].cycle, allowed));
        end
      end
      if (trip_valid) begin
        if (trip_waiting) begin
          if (trip_data !== trip_held) fail("trip event changed before its transfer");
        end else begin
          if (trace) $display("%0d trip %s", cycle, trip_text(trip_data));
          model.trip_event(trip_data);
          check_model();
          progress_cycle = cycle;
          trip_held = trip_data;
        end
      end else if (trip_waiting) begin
        fail("trip_valid fell before the transfer");
      end

      // trip event delay
      if (trip_due_cycle != 0) begin
        if (reset_state != 0) begin
          trip_due_cycle = 0;
        end else if (cycle < trip_due_cycle && trip_valid) begin
          fail($sformatf("trip event offered %0d cycles after its grant, expected %0d",
                         cycle - (trip_due_cycle - TRIP_EVENT_DELAY), TRIP_EVENT_DELAY));
        end else if (cycle == trip_due_cycle) begin
          if (!trip_valid) begin
            fail($sformatf("no trip event offered %0d cycles after its grant in cycle %0d", TRIP_EVENT_DELAY,
                           trip_due_cycle - TRIP_EVENT_DELAY));
          end
          trip_due_cycle = 0;
          trips_timed++;
        end
      end

      track_sweep();
      if (walk_deadline_check && model.pending_delete.size() != 0 && seen_join != 0 &&
          cycle > sweep_deadline + EGRESS_MARGIN) begin
        fail($sformatf("%0d delete records still to come %0d cycles after the last join, over the walk's bound",
                       model.pending_delete.size(), cycle - seen_join));
      end
      if (tick_cycle != 0 && cycle == tick_cycle + 1 && exec_req_ready) begin
        fail("exec_req_ready high in the cycle after a tick");
      end
      // the port buffer can hold ready low as well, so only its first rise is timed
      if (tick_cycle != 0 && cycle > tick_cycle + 1 && exec_req_ready) ready_after_tick = 1;
      if (walk_bound_check && tick_cycle != 0 && cycle == tick_cycle + WALK_BOUND + 1 && !ready_after_tick) begin
        fail("exec_req_ready still low 400 cycles after a tick");
      end
    end

    // inputs
    book_tready = chance(book_ready_percent);
    trip_ready = chance(trip_ready_percent);
    tick = tick_pending;
    tick_pending = 0;
    if (quote_taken) void'(quote_queue.pop_front());
    if (request_taken) void'(request_queue.pop_front());
    if (quote_queue.size() != 0 && ((quote_tvalid && !quote_taken) || !chance(quote_gap_percent))) begin
      quote_tvalid = 1;
      quote_tdata = quote_queue[0].data;
      quote_tlast = quote_queue[0].last;
    end else begin
      quote_tvalid = 0;
    end
    if (request_queue.size() != 0 && (request_tvalid_held() || !chance(request_gap_percent))) begin
      exec_req_valid = 1;
      exec_req_data = request_queue[0];
    end else begin
      exec_req_valid = 0;
    end

    // transfers at the coming edge
    quote_transfer = quote_tvalid && quote_tready === 1'b1;
    request_transfer = exec_req_valid && exec_req_ready === 1'b1;
    quote_taken = quote_transfer;
    request_taken = request_transfer;
    if (checking && reset_state != 2) begin
      book_waiting = book_tvalid && !book_tready;
      trip_waiting = trip_valid && !trip_ready;
      if (quote_transfer) begin
        if (trace) $display("%0d beat %h last %0d", cycle, quote_tdata, quote_tlast);
        model.quote_beat(quote_tdata, quote_tlast, cycle);
        last_quote_accept = cycle;
        progress_cycle = cycle;
      end
      if (request_transfer) begin
        if (trace) $display("%0d request %s", cycle, request_text(exec_req_data));
        model.request(exec_req_data, cycle);
        last_request_accept = cycle;
        progress_cycle = cycle;
      end
      if (tick) begin
        if (trace) $display("%0d tick", cycle);
        model.tick();
        tick_cycle = cycle;
        ready_after_tick = 0;
      end
    end

    // the grant bound holds only with both readys high, no tick and no enabling applied
    if (!book_tready || !trip_ready || tick || reset_state != 0 || (tick_cycle != 0 && !ready_after_tick) ||
        model.enabling_applied(WALK_MIN_CYCLES)) begin
      excused_cycle = cycle;
    end
    -> stepped;
  endtask

  // A walk ends within SWEEP_BOUND cycles of the last join, plus its pauses for commits
  // and for book_tready. Each mass quote that reaches its turn is counted as one pause.
  task automatic track_sweep();
    if (model.last_join != seen_join) begin
      seen_join = model.last_join;
      sweep_deadline = seen_join + SWEEP_BOUND;
    end
    if (cycle <= sweep_deadline) begin
      if (book_tvalid && !book_tready) sweep_deadline++;
      sweep_deadline += COMMIT_PAUSE * (model.quotes_resolved - seen_resolved);
    end
    seen_resolved = model.quotes_resolved;
  endtask

  function automatic bit request_tvalid_held();
    return exec_req_valid && !request_taken;
  endfunction

  // reset: outputs low from the third edge after rst_n falls, readys together after the walk
  // a change seen here was made at edge edges - release_edges after the rise of rst_n
  task automatic check_reset_outputs();
    if ({quote_tready, exec_req_ready} === 2'b00) begin
      if (rst_n && edges - release_edges > READY_RISE_EDGE) begin
        fail($sformatf("readys still low after rising edge %0d from the rise of rst_n, expected up at edge %0d or %0d",
                       edges - release_edges, READY_RISE_EDGE, READY_RISE_EDGE + 1));
      end
    end else if (!rst_n || {quote_tready, exec_req_ready} !== 2'b11) begin
      fail($sformatf("ready outputs %b during reset or rising apart", {quote_tready, exec_req_ready}));
    end else if (edges - release_edges < READY_RISE_EDGE) begin
      fail($sformatf("readys rose at rising edge %0d from the rise of rst_n, expected edge %0d or %0d",
                     edges - release_edges, READY_RISE_EDGE, READY_RISE_EDGE + 1));
    end else begin
      reset_state = 0;
      ready_rise_cycle = cycle;
      if (trace) $display("%0d readys rise", cycle);
    end
    if ({exec_grant_valid, book_tvalid, trip_valid} !== 3'b000) begin
      fail($sformatf("valid outputs %b after reset took effect", {exec_grant_valid, book_tvalid, trip_valid}));
    end
  endtask

  always @(negedge clk) begin
    if (!finished) step();
  end

  always @(negedge rst_n) begin
    if ($realtime > 0) begin
      reset_first_edge = edges + 1;
      reset_state = 1;
      if (trace) $display("%0d rst_n falls before edge %0d", cycle, reset_first_edge);
    end
  end

  always @(posedge rst_n) begin
    release_edges = edges;
    if (trace) $display("%0d rst_n rises after edge %0d", cycle, release_edges);
  end

  // stimulus helpers

  task automatic wait_cycles(int count);
    repeat (count) @(stepped);
  endtask

  // A drain may wait as long as a walk can still run. Outside that, the block must show
  // progress at a port within QUIET_LIMIT cycles, which covers a tick's walk.
  task automatic wait_idle();
    int since;
    since = cycle;
    while (!(quote_queue.size() == 0 && request_queue.size() == 0 && !quote_tvalid && !exec_req_valid &&
             model.drained() && !book_tvalid && !trip_valid && !exec_grant_valid)) begin
      if (progress_cycle > since) since = progress_cycle;
      if (sweep_deadline > since) since = sweep_deadline;
      if (cycle - since > QUIET_LIMIT) begin
        fail($sformatf("no progress at any port for %0d cycles while draining, with no walk left to wait for (%0d beats and %0d requests to send, valid %b, ready %b)",
                       QUIET_LIMIT, quote_queue.size(), request_queue.size(),
                       {quote_tvalid, exec_req_valid, book_tvalid, trip_valid, exec_grant_valid},
                       {quote_tready, exec_req_ready, book_tready, trip_ready}));
      end
      @(stepped);
    end
  endtask

  task automatic wait_ready();
    int start;
    start = cycle;
    while (!(quote_tready && exec_req_ready && reset_state == 0)) begin
      if (cycle - start > 2000) fail("readys never rose");
      @(stepped);
    end
  endtask

  task automatic pulse_tick();
    while (cycle - last_tick_cycle < TICK_SPACING + 4) @(stepped);
    tick_pending = 1;
    last_tick_cycle = cycle + 1;
    @(stepped);
  endtask

  function automatic entry_t make_entry(int slot, int bid_price, int bid_size, int ask_price, int ask_size);
    entry_t entry;
    entry.slot = slot;
    entry.bid_price = bid_price;
    entry.bid_size = bid_size;
    entry.ask_price = ask_price;
    entry.ask_size = ask_size;
    return entry;
  endfunction

  function automatic int slot_of(int row, int bank);
    return (row << 4) | bank;
  endfunction

  function automatic int random_slot();
    return slot_of($urandom_range(0, 255), $urandom_range(0, NUM_BANKS - 1));
  endfunction

  function automatic bit [255:0] config_header(int maker, bit enable, int contracts, int percentage, int series, int id);
    bit [255:0] beat;
    beat = '0;
    beat[7:0] = 2;
    beat[13:8] = maker[5:0];
    beat[55:24] = id;
    beat[56] = enable;
    beat[83:64] = contracts[19:0];
    beat[115:96] = percentage[19:0];
    beat[136:128] = series[8:0];
    return beat;
  endfunction

  function automatic bit [255:0] quote_header(int maker, int count, int id);
    bit [255:0] beat;
    beat = '0;
    beat[7:0] = 1;
    beat[13:8] = maker[5:0];
    beat[23:16] = count[7:0];
    beat[55:24] = id;
    return beat;
  endfunction

  function automatic bit [127:0] entry_lane(entry_t entry);
    bit [127:0] lane;
    lane = '0;
    lane[11:0] = entry.slot[11:0];
    lane[31:16] = entry.bid_price[15:0];
    lane[41:32] = entry.bid_size[9:0];
    lane[63:48] = entry.ask_price[15:0];
    lane[73:64] = entry.ask_size[9:0];
    return lane;
  endfunction

  task automatic push_beat(bit [255:0] data, bit last);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    quote_queue.push_back(beat);
  endtask

  task automatic send_config(int maker, bit enable, int contracts, int percentage, int series, output int id);
    id = next_id++;
    push_beat(config_header(maker, enable, contracts, percentage, series, id), 1);
  endtask

  task automatic enable_maker(int maker, int contracts, int percentage, int series);
    int id;
    send_config(maker, 1, contracts, percentage, series, id);
  endtask

  task automatic send_quote(int maker, entry_t entries[$], output int id);
    id = next_id++;
    push_beat(quote_header(maker, entries.size(), id), 0);
    for (int i = 0; i < entries.size(); i += 2) begin
      bit [255:0] beat;
      beat = '0;
      beat[127:0] = entry_lane(entries[i]);
      if (i + 1 < entries.size()) beat[255:128] = entry_lane(entries[i + 1]);
      push_beat(beat, i + 2 >= entries.size());
    end
  endtask

  task automatic quote(int maker, entry_t entries[$]);
    int id;
    send_quote(maker, entries, id);
  endtask

  function automatic bit [63:0] request_data(int maker, int slot, int side, int price, int quantity);
    bit [63:0] data;
    data = '0;
    data[15:0] = next_tag[15:0];
    data[21:16] = maker[5:0];
    data[33:22] = slot[11:0];
    data[34] = side[0];
    data[50:35] = price[15:0];
    data[60:51] = quantity[9:0];
    next_tag++;
    return data;
  endfunction

  task automatic send_request(int maker, int slot, int side, int price, int quantity);
    request_queue.push_back(request_data(maker, slot, side, price, quantity));
  endtask

  // a request at the side's own price, as the model sees the slot now
  task automatic send_at_price(int slot, int side, int quantity);
    slot_state_t state;
    state = model.slots[slot];
    send_request(state.maker, slot, side, side ? state.ask_price : state.bid_price, quantity);
  endtask

  function automatic int remaining_of(int slot, int side);
    return side ? model.slots[slot].ask_remaining : model.slots[slot].bid_remaining;
  endfunction

  function automatic bit pick_live(output int slot, output int side);
    for (int attempt = 0; attempt < 40; attempt++) begin
      slot = random_slot();
      side = $urandom_range(0, 1);
      if (model.slots[slot].valid && remaining_of(slot, side) > 0 && model.enabled[model.slots[slot].maker] &&
          !model.tripped[model.slots[slot].maker]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic expect_outcome(int id, int expected, int reason, string what);
    int seen;
    seen = model.message_outcome(id);
    if (seen != expected) begin
      fail($sformatf("%s: message id %0d outcome %0d, expected %0d", what, id, seen, expected));
    end
    if (expected == OUTCOME_REJECTED && model.reject_reason[id] != reason) begin
      fail($sformatf("%s: message id %0d rejected with reason %0d, expected %0d", what, id,
                     model.reject_reason[id], reason));
    end
  endtask

  task automatic expect_tripped(int maker, bit expected, string what);
    if (model.tripped[maker] != expected) begin
      fail($sformatf("%s: maker %0d tripped %0d, expected %0d", what, maker, model.tripped[maker], expected));
    end
  endtask

  // reset at a given offset into the cycle, held low for a whole number of cycles
  task automatic apply_reset(int low_cycles, real offset);
    realtime fall;
    @(stepped);
    #(offset * period_ns);
    rst_n = 0;
    fall = $realtime;
    while (reset_state != 2) @(stepped);
    quote_queue.delete();
    request_queue.delete();
    quote_taken = 0;
    request_taken = 0;
    #(fall + low_cycles * period_ns - $realtime);
    rst_n = 1;
  endtask

  `include "workload.svh"
  `include "latency.svh"
  `include "ordering.svh"
  `include "validation.svh"
  `include "sweep.svh"
  `include "window.svh"
  `include "reset.svh"
  `include "mix.svh"
  `include "slots.svh"
  `include "hot_bank.svh"

  initial begin
    int limit_cycles;
    edges = 0;
    cycle = 0;
    checking = 0;
    finished = 0;
    rst_n = 0;
    tick = 0;
    quote_tvalid = 0;
    quote_tdata = '0;
    quote_tlast = 0;
    exec_req_valid = 0;
    exec_req_data = '0;
    book_tready = 1;
    trip_ready = 1;
    scan_en = 0;
    scan_in = '0;
    quote_taken = 0;
    request_taken = 0;
    quote_gap_percent = 0;
    request_gap_percent = 0;
    book_ready_percent = 100;
    trip_ready_percent = 100;
    tick_pending = 0;
    last_tick_cycle = -TICK_SPACING;
    tick_cycle = 0;
    walk_bound_check = 0;
    ready_after_tick = 0;
    book_waiting = 0;
    trip_waiting = 0;
    trip_due_cycle = 0;
    trips_timed = 0;
    reset_state = 1;
    reset_first_edge = 1;
    release_edges = 0;
    ready_rise_cycle = 0;
    next_id = 1;
    next_tag = 0;
    max_latency = 0;
    max_wait = 0;
    excused_cycle = 0;
    last_quote_accept = 0;
    last_request_accept = 0;
    progress_cycle = 0;
    seen_join = 0;
    sweep_deadline = 0;
    seen_resolved = 0;
    model = new(NUM_BANKS);

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    walk_deadline_check = 1;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    limit_cycles = 60000;
    void'($value$plusargs("cycles=%d", limit_cycles));

    fork
      begin
        #(real'(limit_cycles) * period_ns);
        fail($sformatf("watchdog: run %s not finished after %0d cycles", test_name, limit_cycles));
      end
    join_none

    #(10.3 * period_ns);
    rst_n = 1;
    wait_ready();

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "ordering": run_ordering();
      "validation": run_validation();
      "slot_range": run_slot_range();
      "sweep": run_sweep();
      "window": run_window();
      "reset": run_reset();
      "mix": run_mix();
      "slots": run_slots();
      "hot_bank": run_hot_bank();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    wait_cycles(20);
    if (book_tvalid || trip_valid || exec_grant_valid) fail("output valid after the drain");
    model.finish();
    check_model();
    $display("run %s: %0d grants (%0d granted), %0d trips (%0d events timed), %0d entries committed, longest grant %0d cycles, %0d without bank excess",
             test_name, model.grants, model.granted, model.trips, trips_timed, model.entries_committed, max_latency,
             max_wait);
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
