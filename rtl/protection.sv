module protection
  import pelmo_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic prot_issue_valid,
  input  logic [MAKER_W-1:0] prot_issue_maker,
  input  logic check_valid,
  input  logic [MAKER_W-1:0] check_maker,
  input  logic check_slot_ok,
  input  logic [SIZE_W-1:0] check_qty,
  input  logic [CUM_W-1:0] check_pct,
  input  logic [1:0] check_series,
  input  logic [BUCKET_W-1:0] check_old_bucket,
  input  logic [TAG_W-1:0] check_tag,
  output logic prot_refuse,
  output logic prot_trip,

  output logic [MAKERS-1:0] maker_enabled,
  output logic [MAKERS-1:0] maker_tripped,
  output logic [TICK_W-1:0] tick_now,
  output logic decrement_full,
  input  logic tick_start,
  output logic tick_done,
  input  logic cfg_valid,
  input  logic [MAKER_W-1:0] cfg_maker,
  input  logic cfg_enable,
  input  limits_t cfg_limits,
  output logic cfg_done,
  input  logic [MAKERS-1:0] sweep_covered,
  output logic trip_event_valid,
  output logic [63:0] trip_event_data,
  output logic disable_valid,
  output logic [MAKER_W-1:0] disable_maker,
  output logic init_done
);

  // macro words
  typedef struct packed {
    logic [SERIES_W-1:0] bucket_series;
    logic [SERIES_W-1:0] window_series;
    logic [CUM_W-1:0] percentage;
    logic [CUM_W-1:0] contracts;
  } counter_word_t;

  typedef struct packed {
    logic [SERIES_W-1:0] zero;
    logic [SERIES_W-1:0] series;
    logic [CUM_W-1:0] percentage;
    logic [CUM_W-1:0] contracts;
  } snapshot_word_t;

  typedef struct packed {
    logic [14:0] zero;
    logic [SERIES_LIMIT_W-1:0] series;
    logic [LIMIT_W-1:0] percentage;
    logic [LIMIT_W-1:0] contracts;
  } limit_word_t;

  // totals of one execution, cumulative and over the window
  typedef struct packed {
    logic [CUM_W-1:0] contracts;
    logic [CUM_W-1:0] percentage;
    logic [CUM_W-1:0] window_contracts;
    logic [CUM_W-1:0] window_percentage;
    logic [SERIES_W-1:0] window_series;
    logic [SERIES_W-1:0] bucket_series;
  } totals_t;

  typedef struct packed {
    logic [BUCKET_W-1:0] bucket;
    logic [MAKER_W-1:0] maker;
  } decrement_t;

  typedef enum logic [2:0] {
    STATE_INIT,
    STATE_IDLE,
    STATE_TICK_DRAIN,
    STATE_TICK_WALK,
    STATE_CFG_WAIT,
    STATE_CFG_APPLY
  } state_t;

  typedef enum logic [1:0] {
    DECREMENT_IDLE,
    DECREMENT_READ,
    DECREMENT_WRITE
  } decrement_state_t;

  localparam int QUEUE_DEPTH = 16;

  function automatic totals_t accumulate(
    totals_t previous,
    logic [SIZE_W-1:0] qty,
    logic [CUM_W-1:0] percentage,
    logic [1:0] series
  );
    totals_t updated;
    updated.contracts = previous.contracts + CUM_W'(qty);
    updated.percentage = previous.percentage + percentage;
    updated.window_contracts = previous.window_contracts + CUM_W'(qty);
    updated.window_percentage = previous.window_percentage + percentage;
    updated.window_series = previous.window_series + SERIES_W'(series == SERIES_NEW);
    updated.bucket_series = previous.bucket_series + SERIES_W'(series != SERIES_SAME);
    return updated;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] exceeded(totals_t totals, limits_t limits);
    logic [2:0] cause;
    cause[0] = totals.window_contracts > CUM_W'(limits.contracts);
    cause[1] = totals.window_percentage > CUM_W'(limits.percentage);
    cause[2] = totals.window_series > SERIES_W'(limits.series);
    return cause;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  state_t state;
  logic [BUCKET_W-1:0] current_bucket;
  logic [BUCKET_W-1:0] oldest_bucket;

  assign current_bucket = tick_now[BUCKET_W-1:0];

  // macros
  logic counter_read_enable;
  logic [MAKER_W-1:0] counter_read_addr;
  counter_word_t counter_rdata;
  logic counter_write_enable;
  logic [MAKER_W-1:0] counter_write_addr;
  counter_word_t counter_wdata;

  logic limit_write_enable;
  logic [MAKER_W-1:0] limit_write_addr;
  limit_word_t limit_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  limit_word_t limit_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [3:0] snapshot_ce;
  logic [3:0] snapshot_we;
  logic [ROW_W-1:0] snapshot_addr [4];
  snapshot_word_t snapshot_wdata [4];
  snapshot_word_t snapshot_rdata [4];

  sram_1r1w_64x64 u_counters (
    .clk          (clk),
    .read_enable  (counter_read_enable),
    .read_addr    (counter_read_addr),
    .read_data    (counter_rdata),
    .write_enable (counter_write_enable),
    .write_addr   (counter_write_addr),
    .write_data   (counter_wdata)
  );

  sram_1r1w_64x64 u_limits (
    .clk          (clk),
    .read_enable  (prot_issue_valid),
    .read_addr    (prot_issue_maker),
    .read_data    (limit_rdata),
    .write_enable (limit_write_enable),
    .write_addr   (limit_write_addr),
    .write_data   (limit_wdata)
  );

  for (genvar k = 0; k < 4; k++) begin : g_snapshot
    sram_sp_256x64 u_snapshot (
      .clk   (clk),
      .ce    (snapshot_ce[k]),
      .we    (snapshot_we[k]),
      .addr  (snapshot_addr[k]),
      .wdata (snapshot_wdata[k]),
      .rdata (snapshot_rdata[k])
    );
  end

  // issue reads, registered at edge I+2
  logic read_valid;
  logic [MAKER_W-1:0] read_maker;
  logic base_valid;
  logic [MAKER_W-1:0] base_maker;
  counter_word_t read_counter;
  limits_t read_limits;
  logic [CUM_W-1:0] oldest_contracts;
  logic [CUM_W-1:0] oldest_percentage;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      base_valid <= 1'b0;
    end else begin
      read_valid <= prot_issue_valid;
      base_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_maker <= prot_issue_maker;
    base_maker <= read_maker;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_counter <= counter_rdata;
    read_limits.contracts <= limit_rdata.contracts;
    read_limits.percentage <= limit_rdata.percentage;
    read_limits.series <= limit_rdata.series;
    oldest_contracts <= snapshot_rdata[oldest_bucket[1:0]].contracts;
    oldest_percentage <= snapshot_rdata[oldest_bucket[1:0]].percentage;
  end

  // results of the last three executions, index 0 the youngest
  logic [2:0] result_granted;
  logic [MAKER_W-1:0] result_maker [3];
  totals_t result_totals [3];
  logic result_trip;
  logic [2:0] result_cause;
  logic [TAG_W-1:0] result_tag;
  logic result_move;
  logic [BUCKET_W-1:0] result_bucket;

  // check 1: forward from the results registered so far, else from the counter
  // read. the counter write of the execution issued at I-4 meets this read at
  // edge I+1 and is not seen, so three results are kept.
  totals_t read_totals;
  totals_t base_next;
  totals_t base_totals;
  limits_t base_limits;
  logic base_clk;

  assign read_totals.contracts = read_counter.contracts;
  assign read_totals.percentage = read_counter.percentage;
  assign read_totals.window_contracts = read_counter.contracts - oldest_contracts;
  assign read_totals.window_percentage = read_counter.percentage - oldest_percentage;
  assign read_totals.window_series = read_counter.window_series;
  assign read_totals.bucket_series = read_counter.bucket_series;

  always_comb begin
    if (result_granted[0] && result_maker[0] == base_maker) begin
      base_next = result_totals[0];
    end else if (result_granted[1] && result_maker[1] == base_maker) begin
      base_next = result_totals[1];
    end else if (result_granted[2] && result_maker[2] == base_maker) begin
      base_next = result_totals[2];
    end else begin
      base_next = read_totals;
    end
  end

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_valid),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_totals <= base_next;
    base_limits <= read_limits;
  end

  // check 2: the result registered at the last edge, else the check 1 choice.
  // both sums are formed and compared before the select to keep the select
  // out of the adder path.
  logic [MAKERS-1:0] enabled;
  logic [MAKERS-1:0] tripped;
  logic forward_hit;
  totals_t forward_after;
  totals_t base_after;
  totals_t result_next;
  logic [2:0] cause;
  logic granted;

  assign forward_hit = result_granted[0] && result_maker[0] == check_maker;
  assign forward_after = accumulate(result_totals[0], check_qty, check_pct, check_series);
  assign base_after = accumulate(base_totals, check_qty, check_pct, check_series);
  assign result_next = forward_hit ? forward_after : base_after;
  assign cause = forward_hit ? exceeded(forward_after, base_limits) : exceeded(base_after, base_limits);

  assign prot_refuse = !enabled[check_maker] || tripped[check_maker];
  assign granted = check_valid && check_slot_ok && !prot_refuse;
  assign prot_trip = granted && cause != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_granted <= 3'd0;
      result_trip <= 1'b0;
    end else begin
      result_granted <= {result_granted[1:0], granted};
      result_trip <= prot_trip;
    end
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (check_valid || result_granted[0] || result_granted[1]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_maker[0] <= check_maker;
    result_maker[1] <= result_maker[0];
    result_maker[2] <= result_maker[1];
    result_totals[0] <= result_next;
    result_totals[1] <= result_totals[0];
    result_totals[2] <= result_totals[1];
    result_cause <= cause;
    result_tag <= check_tag;
    result_move <= check_series == SERIES_MOVE;
    result_bucket <= check_old_bucket;
  end

  // trip event
  always_ff @(posedge clk) begin
    if (rst) begin
      trip_event_valid <= 1'b0;
    end else begin
      trip_event_valid <= result_trip;
    end
  end

  always_ff @(posedge clk) begin
    trip_event_data <= {23'd0, tick_now, result_tag, 5'd0, result_cause, 2'd0, result_maker[0]};
  end

  // decrement queue
  decrement_t queue [QUEUE_DEPTH];
  logic [3:0] queue_write;
  logic [3:0] queue_read;
  logic [4:0] queue_count;
  logic [4:0] queue_count_next;
  logic enqueue;
  logic dequeue;
  decrement_t queue_head;

  assign enqueue = result_granted[0] && result_move;
  assign queue_head = queue[queue_read];
  assign queue_count_next = queue_count + 5'(enqueue) - 5'(dequeue);

  always_ff @(posedge clk) begin
    if (enqueue) begin
      queue[queue_write] <= '{bucket: result_bucket, maker: result_maker[0]};
    end
  end

  // issue holds while the executions that can still enqueue might not fit
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 4'd0;
      queue_read <= 4'd0;
      queue_count <= 5'd0;
      decrement_full <= 1'b0;
    end else begin
      queue_write <= queue_write + 4'(enqueue);
      queue_read <= queue_read + 4'(dequeue);
      queue_count <= queue_count_next;
      decrement_full <= queue_count_next >= 5'(QUEUE_DEPTH - 7);
    end
  end

  // decrement read-modify-write, yielding to issue reads
  decrement_state_t decrement_state;
  logic [1:0] decrement_macro;
  logic [ROW_W-1:0] decrement_addr;
  logic issue_on_decrement_macro;
  logic decrement_allowed;
  logic decrement_start;
  logic decrement_write;
  snapshot_word_t decrement_word;
  snapshot_word_t decrement_source;
  logic decrement_clk;

  assign decrement_macro = queue_head.bucket[1:0];
  assign decrement_addr = {queue_head.bucket[3:2], queue_head.maker};
  assign issue_on_decrement_macro = prot_issue_valid && oldest_bucket[1:0] == decrement_macro;
  assign decrement_allowed = state == STATE_IDLE || state == STATE_TICK_DRAIN || state == STATE_CFG_WAIT;
  assign decrement_start = decrement_state == DECREMENT_IDLE
                        && queue_count != 5'd0
                        && decrement_allowed
                        && !issue_on_decrement_macro;
  assign decrement_write = decrement_state == DECREMENT_WRITE && !issue_on_decrement_macro;
  assign dequeue = decrement_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      decrement_state <= DECREMENT_IDLE;
    end else begin
      case (decrement_state)
        DECREMENT_IDLE: begin
          if (decrement_start) begin
            decrement_state <= DECREMENT_READ;
          end
        end
        DECREMENT_READ: begin
          decrement_state <= DECREMENT_WRITE;
        end
        default: begin
          if (decrement_write) begin
            decrement_state <= DECREMENT_IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    decrement_source = snapshot_rdata[decrement_macro];
    decrement_word = decrement_source;
    decrement_word.series = decrement_source.series - SERIES_W'(1);
  end

  snapshot_word_t decrement_data;

  clock_gate u_decrement_gate (
    .clk         (clk),
    .enable      (decrement_state == DECREMENT_READ),
    .test_enable (scan_en),
    .gated_clk   (decrement_clk)
  );

  always_ff @(posedge decrement_clk) begin
    decrement_data <= decrement_word;
  end

  // initialization
  logic [ROW_W-1:0] init_index;
  logic init_write;
  logic init_small_write;

  assign init_write = state == STATE_INIT;
  assign init_small_write = init_write && init_index[ROW_W-1:MAKER_W] == '0;

  // tick walk: reads for maker m in even steps, its writes in the odd step
  // three edges later, so reads and writes never meet on a snapshot macro
  logic [ROW_W-1:0] walk_step;
  logic walk_read;
  logic walk_load;
  logic walk_write;
  logic [MAKER_W-1:0] walk_read_maker;
  logic [MAKER_W-1:0] walk_maker;
  /* verilator lint_off UNUSEDSIGNAL */
  snapshot_word_t walk_current;
  snapshot_word_t walk_oldest;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CUM_W-1:0] walk_contracts;
  logic [CUM_W-1:0] walk_percentage;
  logic [SERIES_W-1:0] walk_window_series;
  logic [SERIES_W-1:0] walk_bucket_series;
  logic [CUM_W-1:0] walk_current_contracts;
  logic [CUM_W-1:0] walk_current_percentage;
  logic walk_clk;
  logic walk_last;

  assign walk_read = state == STATE_TICK_WALK && !walk_step[0] && !walk_step[ROW_W-1];
  assign walk_load = state == STATE_TICK_WALK && walk_step[0] && !walk_step[ROW_W-1];
  assign walk_write = state == STATE_TICK_WALK && walk_step[0] && walk_step >= ROW_W'(3);
  assign walk_last = state == STATE_TICK_WALK && walk_step == ROW_W'(2 * MAKERS + 1);
  assign walk_read_maker = walk_step[MAKER_W:1];
  assign walk_current = snapshot_rdata[current_bucket[1:0]];
  assign walk_oldest = snapshot_rdata[oldest_bucket[1:0]];

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_load),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_maker <= walk_read_maker;
    walk_contracts <= counter_rdata.contracts;
    walk_percentage <= counter_rdata.percentage;
    walk_window_series <= counter_rdata.window_series - walk_oldest.series;
    walk_bucket_series <= counter_rdata.bucket_series;
    walk_current_contracts <= walk_current.contracts;
    walk_current_percentage <= walk_current.percentage;
  end

  // configuration
  logic [MAKER_W-1:0] config_maker;
  logic config_enable;
  limits_t config_limits;
  logic [1:0] config_settle;
  logic [1:0] config_index;
  logic config_enabling;
  logic config_enabling_next;
  logic config_ready;
  logic config_clear;
  logic tick_accept;
  logic config_accept;

  // a request may be held up to its own done pulse, so it is not taken again in that cycle
  assign tick_accept = state == STATE_IDLE && tick_start && !tick_done;
  assign config_accept = state == STATE_IDLE && !tick_accept && cfg_valid && !cfg_done;

  assign config_enabling_next = config_enable && (!enabled[config_maker] || tripped[config_maker]);

  // the trip sequencer adds a maker to the sweep two cycles after its trip
  // event, so sweep_covered is sampled only after the settle count
  assign config_ready = config_settle == 2'd3
                     && queue_count == 5'd0
                     && decrement_state == DECREMENT_IDLE
                     && !(config_enabling_next && sweep_covered[config_maker]);
  assign config_clear = state == STATE_CFG_APPLY && config_enabling;

  always_ff @(posedge clk) begin
    if (config_accept) begin
      config_maker <= cfg_maker;
      config_enable <= cfg_enable;
      config_limits <= cfg_limits;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_INIT;
      init_index <= '0;
      init_done <= 1'b0;
      walk_step <= '0;
      config_settle <= 2'd0;
      config_index <= 2'd0;
      config_enabling <= 1'b0;
      tick_now <= '0;
      oldest_bucket <= BUCKET_W'(1);
      tick_done <= 1'b0;
      cfg_done <= 1'b0;
      disable_valid <= 1'b0;
      disable_maker <= '0;
    end else begin
      tick_done <= 1'b0;
      cfg_done <= 1'b0;
      disable_valid <= 1'b0;
      case (state)
        STATE_INIT: begin
          init_index <= init_index + ROW_W'(1);
          if (init_index == '1) begin
            init_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (tick_accept) begin
            state <= STATE_TICK_DRAIN;
          end else if (config_accept) begin
            config_settle <= 2'd0;
            state <= STATE_CFG_WAIT;
          end
        end
        STATE_TICK_DRAIN: begin
          walk_step <= '0;
          if (queue_count == 5'd0 && decrement_state == DECREMENT_IDLE) begin
            state <= STATE_TICK_WALK;
          end
        end
        STATE_TICK_WALK: begin
          walk_step <= walk_step + ROW_W'(1);
          if (walk_last) begin
            tick_now <= tick_now + TICK_W'(1);
            oldest_bucket <= oldest_bucket + BUCKET_W'(1);
            tick_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        STATE_CFG_WAIT: begin
          if (config_settle != 2'd3) begin
            config_settle <= config_settle + 2'd1;
          end
          config_index <= 2'd0;
          config_enabling <= config_enabling_next;
          if (config_ready) begin
            state <= STATE_CFG_APPLY;
          end
        end
        STATE_CFG_APPLY: begin
          config_index <= config_index + 2'd1;
          if (config_index == 2'd3) begin
            cfg_done <= 1'b1;
            disable_valid <= !config_enable && enabled[config_maker] && !tripped[config_maker];
            disable_maker <= config_maker;
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // maker flags; a trip sets its flag at edge I+4 for the next check
  always_ff @(posedge clk) begin
    if (rst) begin
      enabled <= '0;
      tripped <= '0;
    end else if (state == STATE_CFG_APPLY && config_index == 2'd3) begin
      if (config_enabling) begin
        enabled[config_maker] <= 1'b1;
        tripped[config_maker] <= 1'b0;
      end else if (!config_enable && !tripped[config_maker]) begin
        enabled[config_maker] <= 1'b0;
      end
    end else if (prot_trip) begin
      tripped[check_maker] <= 1'b1;
    end
  end

  assign maker_enabled = enabled;
  assign maker_tripped = tripped;

  // counter ports
  always_comb begin
    if (prot_issue_valid) begin
      counter_read_enable = 1'b1;
      counter_read_addr = prot_issue_maker;
    end else begin
      counter_read_enable = walk_read;
      counter_read_addr = walk_read_maker;
    end
  end

  always_comb begin
    counter_write_enable = 1'b0;
    counter_write_addr = result_maker[0];
    counter_wdata = '{
      bucket_series: result_totals[0].bucket_series,
      window_series: result_totals[0].window_series,
      percentage: result_totals[0].percentage,
      contracts: result_totals[0].contracts
    };
    if (result_granted[0]) begin
      counter_write_enable = 1'b1;
    end else if (init_small_write) begin
      counter_write_enable = 1'b1;
      counter_write_addr = init_index[MAKER_W-1:0];
      counter_wdata = '0;
    end else if (walk_write) begin
      counter_write_enable = 1'b1;
      counter_write_addr = walk_maker;
      counter_wdata = '{
        bucket_series: '0,
        window_series: walk_window_series,
        percentage: walk_percentage,
        contracts: walk_contracts
      };
    end else if (config_clear && config_index == 2'd0) begin
      counter_write_enable = 1'b1;
      counter_write_addr = config_maker;
      counter_wdata = '0;
    end
  end

  // limit ports
  always_comb begin
    limit_write_enable = 1'b0;
    limit_write_addr = config_maker;
    limit_wdata = '{
      zero: '0,
      series: config_limits.series,
      percentage: config_limits.percentage,
      contracts: config_limits.contracts
    };
    if (init_small_write) begin
      limit_write_enable = 1'b1;
      limit_write_addr = init_index[MAKER_W-1:0];
      limit_wdata = '0;
    end else if (state == STATE_CFG_APPLY && config_index == 2'd0) begin
      limit_write_enable = 1'b1;
    end
  end

  // snapshot ports; an issue read of the oldest bucket always wins
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      snapshot_ce[k] = 1'b0;
      snapshot_we[k] = 1'b0;
      snapshot_addr[k] = {oldest_bucket[3:2], prot_issue_maker};
      snapshot_wdata[k] = '0;
      if (prot_issue_valid && oldest_bucket[1:0] == 2'(k)) begin
        snapshot_ce[k] = 1'b1;
      end else if (init_write) begin
        snapshot_ce[k] = 1'b1;
        snapshot_we[k] = 1'b1;
        snapshot_addr[k] = init_index;
      end else if (walk_read && current_bucket[1:0] == 2'(k)) begin
        snapshot_ce[k] = 1'b1;
        snapshot_addr[k] = {current_bucket[3:2], walk_read_maker};
      end else if (walk_read && oldest_bucket[1:0] == 2'(k)) begin
        snapshot_ce[k] = 1'b1;
        snapshot_addr[k] = {oldest_bucket[3:2], walk_read_maker};
      end else if (walk_write && current_bucket[1:0] == 2'(k)) begin
        snapshot_ce[k] = 1'b1;
        snapshot_we[k] = 1'b1;
        snapshot_addr[k] = {current_bucket[3:2], walk_maker};
        snapshot_wdata[k] = '{
          zero: '0,
          series: walk_bucket_series,
          percentage: walk_current_percentage,
          contracts: walk_current_contracts
        };
      end else if (walk_write && oldest_bucket[1:0] == 2'(k)) begin
        snapshot_ce[k] = 1'b1;
        snapshot_we[k] = 1'b1;
        snapshot_addr[k] = {oldest_bucket[3:2], walk_maker};
        snapshot_wdata[k] = '{
          zero: '0,
          series: '0,
          percentage: walk_percentage,
          contracts: walk_contracts
        };
      end else if (config_clear) begin
        snapshot_ce[k] = 1'b1;
        snapshot_we[k] = 1'b1;
        snapshot_addr[k] = {config_index, config_maker};
      end else if (decrement_start && decrement_macro == 2'(k)) begin
        snapshot_ce[k] = 1'b1;
        snapshot_addr[k] = decrement_addr;
      end else if (decrement_write && decrement_macro == 2'(k)) begin
        snapshot_ce[k] = 1'b1;
        snapshot_we[k] = 1'b1;
        snapshot_addr[k] = decrement_addr;
        snapshot_wdata[k] = decrement_data;
      end
    end
  end

endmodule
