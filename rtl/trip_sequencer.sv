module trip_sequencer
  import pelmo_pkg::*;
#(
  parameter int NUM_BANKS = 16
)
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_port,
  input  logic                 scan_en,

  output logic                 trip_valid,
  output logic [63:0]          trip_data,
  input  logic                 trip_ready,

  input  logic                 trip_event_valid,
  input  logic [63:0]          trip_event_data,
  input  logic                 disable_valid,
  input  logic [MAKER_W-1:0]   disable_maker,
  output logic                 trip_queue_full,

  input  logic [TICK_W-1:0]    tick_now,
  output walk_op_t             walk_op,
  input  logic [NUM_BANKS-1:0] walk_ack,
  input  logic                 sweep_pause,
  output logic                 sweep_quiet,
  input  logic                 scrub_request,
  output logic [MAKERS-1:0]    sweep_covered,
  output logic                 init_done
);

  // trip event queue behind the port register
  // Eight entries cover the five executions past issue and the registered full flag.
  // The full flag ignores the pop of the same cycle, so trip_ready only reaches the
  // port register's load enable and the queue head.
  localparam int QUEUE_DEPTH = 8;
  localparam int EVENT_W = 34;

  logic [EVENT_W-1:0] queue_entry [QUEUE_DEPTH];
  logic [EVENT_W-1:0] event_packed;
  logic [EVENT_W-1:0] head_event;
  logic [2:0]         queue_head;
  logic [2:0]         queue_tail;
  logic [3:0]         queue_count;
  logic [3:0]         queue_count_next;
  logic               queue_pop;
  logic               port_advance;

  // maker, cause, tag and tick number
  assign event_packed = {trip_event_data[40:16], trip_event_data[10:8], trip_event_data[5:0]};

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    logic               entry_clk;
    logic [EVENT_W-1:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (trip_event_valid && queue_tail == index),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= event_packed;
    end

    assign queue_entry[index] = entry;
  end

  // trip_ready reaches only the port register's load enable
  assign port_advance = !trip_valid || trip_ready;
  assign queue_pop = port_advance && queue_count != 4'd0 && !rst_port;
  assign queue_count_next = queue_count + 4'(trip_event_valid) - 4'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
      trip_queue_full <= 1'b0;
    end else begin
      queue_head <= queue_head + 3'(queue_pop);
      queue_tail <= queue_tail + 3'(trip_event_valid);
      queue_count <= queue_count_next;
      trip_queue_full <= queue_count + 4'(trip_event_valid) >= 4'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      trip_valid <= 1'b0;
    end else if (port_advance) begin
      trip_valid <= queue_count != 4'd0;
    end
  end

  assign head_event = queue_entry[queue_head];

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      trip_data <= {23'd0, head_event[EVENT_W-1:9], 5'd0, head_event[8:6], 2'd0, head_event[5:0]};
    end
  end

  // makers joining the sweep
  logic               join_trip_valid;
  logic [MAKER_W-1:0] join_trip_maker;
  logic               join_trip_delayed;
  logic [MAKER_W-1:0] join_trip_delayed_maker;
  logic [MAKERS-1:0]  join_bits;
  logic [MAKERS-1:0]  pending_bits;

  // a trip joins two cycles after its event, once its write-back has landed
  always_ff @(posedge clk) begin
    if (rst) begin
      join_trip_valid <= 1'b0;
      join_trip_delayed <= 1'b0;
    end else begin
      join_trip_valid <= trip_event_valid;
      join_trip_delayed <= join_trip_valid;
    end
  end

  always_ff @(posedge clk) begin
    join_trip_maker <= trip_event_data[MAKER_W-1:0];
    join_trip_delayed_maker <= join_trip_maker;
  end

  always_comb begin
    join_bits = '0;
    pending_bits = '0;
    if (join_trip_delayed) begin
      join_bits[join_trip_delayed_maker] = 1'b1;
    end
    if (disable_valid) begin
      join_bits[disable_maker] = 1'b1;
    end
    if (trip_event_valid) begin
      pending_bits[trip_event_data[MAKER_W-1:0]] = 1'b1;
    end
    if (join_trip_valid) begin
      pending_bits[join_trip_maker] = 1'b1;
    end
  end

  // walk state
  logic [MAKERS-1:0]    sweep_set;
  logic [8:0]           rows_left;
  logic [ROW_W-1:0]     sweep_row;
  logic [ROW_W-1:0]     scrub_row;
  logic                 scrub_pending;
  logic [3:0]           scrub_count;
  logic                 row_active;
  logic [NUM_BANKS-1:0] ack_seen;
  logic                 init_active;
  logic [8:0]           init_acks;
  logic                 can_start;
  logic                 start_scrub;
  logic                 start_sweep;
  logic                 start_init;
  logic                 row_start;
  logic                 row_finish;
  logic                 sweep_finish;
  logic                 joining;

  assign can_start = !init_active && !row_active && !sweep_pause;
  assign scrub_pending = scrub_count != '0;
  assign start_scrub = can_start && scrub_pending;
  assign start_sweep = can_start && !scrub_pending && rows_left != 9'd0;
  assign start_init = init_active && rows_left != 9'd0;
  assign row_start = start_scrub || start_sweep || start_init;
  assign row_finish = row_active && (ack_seen | walk_ack) == '1;
  assign sweep_finish = !init_active && !row_active && rows_left == 9'd0;
  assign joining = join_bits != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_set <= '0;
      rows_left <= 9'd256;
      sweep_row <= '0;
      scrub_row <= '0;
      scrub_count <= '0;
      row_active <= 1'b0;
      init_active <= 1'b1;
      init_acks <= '0;
      init_done <= 1'b0;
    end else begin
      sweep_set <= (sweep_finish ? '0 : sweep_set) | join_bits;
      if (joining && !init_active) begin
        rows_left <= 9'd256;
      end else if (start_sweep || start_init) begin
        rows_left <= rows_left - 9'd1;
      end
      if (start_sweep || start_init) begin
        sweep_row <= sweep_row + 1'b1;
      end
      if (start_scrub) begin
        scrub_row <= scrub_row + 1'b1;
      end
      // Requests are counted, so a tick whose row waits behind a long pause is not lost.
      scrub_count <= scrub_count + 4'(scrub_request && scrub_count != 4'hf) - 4'(start_scrub);
      row_active <= (start_scrub || start_sweep) || (row_active && !row_finish);
      // banks clear in lockstep, so every bank acknowledges the same cycle
      if (init_active && walk_ack == '1) begin
        init_acks <= init_acks + 9'd1;
      end
      if (init_acks == 9'd256) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      ack_seen <= '0;
    end else begin
      ack_seen <= ack_seen | walk_ack;
    end
  end

  // row operation, held until every bank has acknowledged
  logic              walk_clk;
  logic              walk_valid;
  logic              walk_clear;
  logic [ROW_W-1:0]  walk_row;
  logic [MAKERS-1:0] walk_mask;
  logic [TICK_W-1:0] walk_tick;

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (row_start),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_clear <= start_init;
    walk_row <= start_scrub ? scrub_row : sweep_row;
    walk_mask <= start_init ? '0 : sweep_set;
    walk_tick <= tick_now;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
    end else begin
      walk_valid <= row_start;
    end
  end

  assign walk_op.valid = walk_valid;
  assign walk_op.clear = walk_clear;
  assign walk_op.row = walk_row;
  assign walk_op.sweep_mask = walk_mask;
  assign walk_op.tick_now = walk_tick;

  assign sweep_quiet = !init_active && !row_active;
  assign sweep_covered = sweep_set | pending_bits;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(trip_event_valid && queue_count == 4'(QUEUE_DEPTH) && !queue_pop));
      assert (!init_active || walk_ack == '0 || walk_ack == '1);
      assert (!trip_event_valid || (trip_event_data[63:41] == '0 && trip_event_data[15:11] == '0 && trip_event_data[7:6] == '0));
    end
  end

endmodule
