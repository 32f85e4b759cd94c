module commit_scheduler
  import pelmo_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    tick,

  input  logic                    message_valid,
  input  message_t                message,
  output logic                    message_taken,
  output logic [1:0]              buffer_free,

  output logic                    stage_read_enable,
  output logic [STAGE_ADDR_W-1:0] stage_read_addr,
  input  staged_entry_t           stage_read_even_data,
  input  staged_entry_t           stage_read_odd_data,

  output commit_op_t              port_a,
  output commit_op_t              port_b,
  input  logic [NUM_BANKS-1:0]    commit_done,

  output logic                    record_valid,
  output logic [255:0]            record_pair,
  output logic                    record_last,
  input  logic                    record_ready,
  input  logic                    record_sent,

  output logic                    issue_hold,
  output logic                    port_close,
  input  logic                    port_empty,
  input  logic                    pipe_empty,

  output logic                    tick_start,
  input  logic                    tick_done,
  output logic                    cfg_valid,
  output logic [MAKER_W-1:0]      cfg_maker,
  output logic                    cfg_enable,
  output limits_t                 cfg_limits,
  input  logic                    cfg_done,
  input  logic [MAKERS-1:0]       maker_enabled,
  input  logic [MAKERS-1:0]       maker_tripped,

  output logic                    sweep_pause,
  input  logic                    sweep_quiet,
  output logic                    scrub_request
);

  localparam int SERVICE_CYCLES = 16;
  localparam int DEPTH = 5;

  typedef enum logic [3:0] {
    MODE_EXEC,
    MODE_DRAIN,
    MODE_SETTLE,
    MODE_WAIT,
    MODE_COMMIT,
    MODE_DROP,
    MODE_CONFIG,
    MODE_CONFIG_RECORD,
    MODE_TICK_DRAIN,
    MODE_TICK_WALK
  } mode_t;

  function automatic commit_op_t build_op(staged_entry_t entry, logic [RECIP_W-1:0] bid_recip,
                                          logic [RECIP_W-1:0] ask_recip,
                                          logic [MAKER_W-1:0] maker);
    commit_op_t op;
    op.valid = 1'b1;
    op.bank = entry.slot[BANK_W-1:0];
    op.row = entry.slot[SLOT_W-1:BANK_W];
    op.maker = maker;
    op.slot_valid = entry.bid_size != '0 || entry.ask_size != '0;
    op.bid = '{price: entry.bid_price, remaining: entry.bid_size, quoted: entry.bid_size,
               recip: bid_recip};
    op.ask = '{price: entry.ask_price, remaining: entry.ask_size, quoted: entry.ask_size,
               recip: ask_recip};
    return op;
  endfunction

  function automatic book_record_t build_record(logic [2:0] kind, logic [3:0] reason,
                                                logic [MAKER_W-1:0] maker,
                                                logic [MSG_ID_W-1:0] msg_id,
                                                staged_entry_t entry);
    book_record_t record;
    record = '0;
    record.kind = kind;
    record.reason = reason;
    record.maker = maker;
    record.msg_id = msg_id;
    if (kind == KIND_UPDATE) begin
      record.slot = entry.slot;
      record.bid_price = entry.bid_price;
      record.bid_size = entry.bid_size;
      record.ask_price = entry.ask_price;
      record.ask_size = entry.ask_size;
    end
    return record;
  endfunction

  mode_t mode;

  // current message
  message_t current;
  logic loaded;
  logic [5:0] pair_total;

  assign message_taken = message_valid && !loaded;
  assign pair_total = 6'((current.count + 7'd1) >> 1);

  always_ff @(posedge clk) begin
    if (message_taken) begin
      current <= message;
    end
  end

  // maker flags of the current message
  logic current_enabled;
  logic current_tripped;
  logic [3:0] drop_reason;

  assign current_enabled = maker_enabled[current.maker];
  assign current_tripped = maker_tripped[current.maker];

  // staging reads, prefetched as soon as the message is known
  logic [5:0] read_count;
  logic [5:0] fill_count;
  logic [5:0] even_count;
  logic [5:0] odd_count;
  logic [5:0] record_count;
  logic [5:0] oldest_count;
  logic [5:0] reserved;
  logic prefetch;
  logic read_issue;
  logic read_capture;
  logic data_valid;
  staged_entry_t data_even;
  staged_entry_t data_odd;
  logic flush;

  assign oldest_count = (even_count < odd_count) ? ((even_count < record_count) ? even_count : record_count)
                                                 : ((odd_count < record_count) ? odd_count : record_count);
  assign reserved = read_count - oldest_count;
  assign prefetch = loaded && !current.is_config && mode != MODE_DROP;
  assign read_issue = prefetch && read_count < pair_total && reserved < 6'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_read_enable <= 1'b0;
      read_capture <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      stage_read_enable <= read_issue;
      read_capture <= stage_read_enable;
      data_valid <= read_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      stage_read_addr <= {current.buffer, read_count[4:0]};
    end
    if (read_capture) begin
      data_even <= stage_read_even_data;
      data_odd <= stage_read_odd_data;
    end
  end

  // reciprocals
  logic [RECIP_W-1:0] even_bid_recip;
  logic [RECIP_W-1:0] even_ask_recip;
  logic [RECIP_W-1:0] odd_bid_recip;
  logic [RECIP_W-1:0] odd_ask_recip;

  reciprocal u_even_bid (.size(data_even.bid_size), .recip(even_bid_recip));
  reciprocal u_even_ask (.size(data_even.ask_size), .recip(even_ask_recip));
  reciprocal u_odd_bid (.size(data_odd.bid_size), .recip(odd_bid_recip));
  reciprocal u_odd_ask (.size(data_odd.ask_size), .recip(odd_ask_recip));

  // prepared pairs, read by the even, odd and record consumers at their own pace
  logic pair_has_odd [DEPTH];
  staged_entry_t pair_even [DEPTH];
  staged_entry_t pair_odd [DEPTH];
  logic [RECIP_W-1:0] pair_even_bid_recip [DEPTH];
  logic [RECIP_W-1:0] pair_even_ask_recip [DEPTH];
  logic [RECIP_W-1:0] pair_odd_bid_recip [DEPTH];
  logic [RECIP_W-1:0] pair_odd_ask_recip [DEPTH];
  logic [2:0] fill_slot;
  logic [2:0] even_slot;
  logic [2:0] odd_slot;
  logic [2:0] record_slot;

  function automatic logic [2:0] next_slot(logic [2:0] slot);
    return (slot == 3'(DEPTH - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (data_valid) begin
      pair_has_odd[fill_slot] <= !(fill_count == pair_total - 6'd1 && current.count[0]);
      pair_even[fill_slot] <= data_even;
      pair_odd[fill_slot] <= data_odd;
      pair_even_bid_recip[fill_slot] <= even_bid_recip;
      pair_even_ask_recip[fill_slot] <= even_ask_recip;
      pair_odd_bid_recip[fill_slot] <= odd_bid_recip;
      pair_odd_ask_recip[fill_slot] <= odd_ask_recip;
    end
  end

  // send order
  staged_entry_t even_entry;
  staged_entry_t odd_entry;
  logic even_ready;
  logic odd_ready;
  logic odd_exists;
  logic [BANK_W-1:0] even_bank;
  logic [BANK_W-1:0] odd_bank;
  logic [1:0] even_credit;
  logic [1:0] odd_credit;
  logic [1:0] credit [NUM_BANKS];
  logic send_even;
  logic send_odd;
  logic sending;

  assign sending = mode == MODE_COMMIT;
  assign even_entry = pair_even[even_slot];
  assign odd_entry = pair_odd[odd_slot];
  assign even_ready = sending && even_count < fill_count;
  assign odd_ready = sending && odd_count < fill_count;
  assign odd_exists = pair_has_odd[odd_slot];
  assign even_bank = even_entry.slot[BANK_W-1:0];
  assign odd_bank = odd_entry.slot[BANK_W-1:0];
  always_comb begin
    even_credit = '0;
    odd_credit = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (even_bank == BANK_W'(bank)) begin
        even_credit = credit[bank];
      end
      if (odd_bank == BANK_W'(bank)) begin
        odd_credit = credit[bank];
      end
    end
  end

  // Entries go strictly in entry order. In one cycle a bank takes port A ahead of
  // port B, so an odd entry followed by the next even entry may share a cycle only
  // when their banks differ.
  always_comb begin
    send_even = 1'b0;
    send_odd = 1'b0;
    if (even_count == odd_count) begin
      send_even = even_ready && even_credit != 2'd0;
      if (!odd_exists) begin
        send_odd = send_even;
      end else if (odd_bank == even_bank) begin
        send_odd = send_even && odd_ready && even_credit == 2'd2;
      end else begin
        send_odd = send_even && odd_ready && odd_credit != 2'd0;
      end
    end else begin
      send_odd = odd_ready && (!odd_exists || odd_credit != 2'd0);
      send_even = send_odd && odd_exists && even_ready && even_bank != odd_bank
               && even_credit != 2'd0;
    end
  end

  // bank credits, two per bank
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_credit
    logic taken_even;
    logic taken_odd;

    assign taken_even = send_even && even_bank == BANK_W'(bank);
    assign taken_odd = send_odd && odd_exists && odd_bank == BANK_W'(bank);

    always_ff @(posedge clk) begin
      if (rst) begin
        credit[bank] <= 2'd2;
      end else begin
        credit[bank] <= credit[bank] + 2'(commit_done[bank]) - 2'(taken_even) - 2'(taken_odd);
      end
    end
  end

  logic credits_home;

  always_comb begin
    credits_home = 1'b1;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (credit[bank] != 2'd2) begin
        credits_home = 1'b0;
      end
    end
  end

  // quote ports
  commit_op_t even_op;
  commit_op_t odd_op;

  assign even_op = build_op(even_entry, pair_even_bid_recip[even_slot],
                            pair_even_ask_recip[even_slot], current.maker);
  assign odd_op = build_op(odd_entry, pair_odd_bid_recip[odd_slot],
                           pair_odd_ask_recip[odd_slot], current.maker);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_a.valid <= 1'b0;
    end else if (send_even) begin
      port_a <= even_op;
    end else begin
      port_a.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_b.valid <= 1'b0;
    end else if (send_odd && odd_exists) begin
      port_b <= odd_op;
    end else begin
      port_b.valid <= 1'b0;
    end
  end

  // book records
  logic record_ready_pair;
  logic single_record;
  book_record_t single;
  logic record_accept;
  logic packet_open;
  logic [2:0] packets_pending;

  assign record_ready_pair = sending && record_count < fill_count;
  assign single_record = mode == MODE_DROP || mode == MODE_CONFIG_RECORD;

  always_comb begin
    single = build_record(KIND_CONFIG, '0, current.maker, current.msg_id, '0);
    if (mode == MODE_DROP) begin
      single = build_record(KIND_REJECT, drop_reason, current.maker, current.msg_id, '0);
    end
  end

  logic single_done;

  assign record_valid = record_ready_pair || (single_record && !single_done);
  assign record_last = single_record || record_count == pair_total - 6'd1;
  assign record_accept = record_valid && record_ready;

  always_comb begin
    if (single_record) begin
      record_pair = {128'b0, single};
    end else begin
      record_pair[127:0] = build_record(KIND_UPDATE, '0, current.maker, current.msg_id,
                                        pair_even[record_slot]);
      record_pair[255:128] = pair_has_odd[record_slot]
                           ? build_record(KIND_UPDATE, '0, current.maker, current.msg_id,
                                          pair_odd[record_slot])
                           : '0;
    end
  end

  // Packets handed to egress but not yet out at the pins. Executions wait for the
  // first record of a commit to leave, so their grants follow it on the book side.
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
      packets_pending <= '0;
    end else begin
      if (record_accept) begin
        packet_open <= !record_last;
      end
      packets_pending <= packets_pending + 3'(record_accept && !packet_open) - 3'(record_sent);
    end
  end

  // consumer counts
  assign flush = (mode == MODE_DROP && single_done && read_count == fill_count);

  logic commit_finished;

  assign commit_finished = mode == MODE_COMMIT && even_count == pair_total && odd_count == pair_total
                        && record_count == pair_total && credits_home && packets_pending == '0;

  always_ff @(posedge clk) begin
    if (rst || flush || commit_finished) begin
      read_count <= '0;
      fill_count <= '0;
      even_count <= '0;
      odd_count <= '0;
      record_count <= '0;
      fill_slot <= '0;
      even_slot <= '0;
      odd_slot <= '0;
      record_slot <= '0;
    end else begin
      if (read_issue) begin
        read_count <= read_count + 6'd1;
      end
      if (data_valid) begin
        fill_count <= fill_count + 6'd1;
        fill_slot <= next_slot(fill_slot);
      end
      if (send_even) begin
        even_count <= even_count + 6'd1;
        even_slot <= next_slot(even_slot);
      end
      if (send_odd) begin
        odd_count <= odd_count + 6'd1;
        odd_slot <= next_slot(odd_slot);
      end
      if (record_accept && !single_record) begin
        record_count <= record_count + 6'd1;
        record_slot <= next_slot(record_slot);
      end
    end
  end

  // mode control
  logic [4:0] service_count;
  logic tick_pending;
  logic tick_close;
  logic hold;
  logic settled;

  assign issue_hold = hold;
  assign port_close = tick || tick_close;
  assign cfg_maker = current.maker;
  assign cfg_enable = current.enable;
  assign cfg_limits = current.limits;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_EXEC;
      loaded <= 1'b0;
      hold <= 1'b0;
      sweep_pause <= 1'b0;
      tick_pending <= 1'b0;
      tick_close <= 1'b0;
      tick_start <= 1'b0;
      scrub_request <= 1'b0;
      cfg_valid <= 1'b0;
      buffer_free <= '0;
      service_count <= '0;
      settled <= 1'b0;
      single_done <= 1'b0;
    end else begin
      tick_start <= 1'b0;
      scrub_request <= 1'b0;
      buffer_free <= '0;
      settled <= 1'b0;

      if (tick) begin
        tick_pending <= 1'b1;
        tick_close <= 1'b1;
      end

      if (message_taken) begin
        loaded <= 1'b1;
      end

      if (mode == MODE_EXEC && service_count != 5'(SERVICE_CYCLES)) begin
        service_count <= service_count + 5'd1;
      end

      if (single_record && record_accept) begin
        single_done <= 1'b1;
      end

      case (mode)
        MODE_EXEC: begin
          if (tick_pending) begin
            tick_pending <= 1'b0;
            mode <= MODE_TICK_DRAIN;
          end else if (loaded && (service_count == 5'(SERVICE_CYCLES) || port_empty)) begin
            mode <= MODE_DRAIN;
          end
        end

        // The port buffer drains into the pipeline before issue is held. Sweeps pause
        // at the same time, since a trip in the drained executions can only join a
        // walk and a message of that maker is dropped below.
        MODE_DRAIN: begin
          if (tick_pending) begin
            tick_pending <= 1'b0;
            mode <= MODE_TICK_DRAIN;
          end else if (port_empty) begin
            hold <= 1'b1;
            sweep_pause <= !current.is_config;
            mode <= MODE_SETTLE;
          end
        end

        // one cycle for an issue or a row started at the edge that raised hold and pause
        MODE_SETTLE: begin
          mode <= MODE_WAIT;
        end

        MODE_WAIT: begin
          if (tick_pending) begin
            tick_pending <= 1'b0;
            hold <= 1'b0;
            sweep_pause <= 1'b0;
            mode <= MODE_TICK_DRAIN;
          end else if (pipe_empty && current.is_config) begin
            cfg_valid <= 1'b1;
            mode <= MODE_CONFIG;
          end else if (pipe_empty && sweep_quiet) begin
            if (current_enabled && !current_tripped) begin
              mode <= MODE_COMMIT;
            end else begin
              drop_reason <= current_enabled ? REJECT_TRIPPED : REJECT_DISABLED;
              single_done <= 1'b0;
              mode <= MODE_DROP;
            end
          end
        end

        MODE_COMMIT: begin
          if (commit_finished) begin
            buffer_free[current.buffer] <= 1'b1;
            loaded <= 1'b0;
            hold <= 1'b0;
            sweep_pause <= 1'b0;
            service_count <= '0;
            mode <= MODE_EXEC;
          end
        end

        MODE_DROP: begin
          if (flush) begin
            buffer_free[current.buffer] <= 1'b1;
            loaded <= 1'b0;
            hold <= 1'b0;
            sweep_pause <= 1'b0;
            mode <= MODE_EXEC;
          end
        end

        MODE_CONFIG: begin
          if (cfg_done) begin
            cfg_valid <= 1'b0;
            single_done <= 1'b0;
            mode <= MODE_CONFIG_RECORD;
          end
        end

        MODE_CONFIG_RECORD: begin
          if (single_done && packets_pending == '0) begin
            loaded <= 1'b0;
            hold <= 1'b0;
            service_count <= '0;
            mode <= MODE_EXEC;
          end
        end

        // requests accepted up to the tick issue before the walk
        MODE_TICK_DRAIN: begin
          if (port_empty && pipe_empty) begin
            settled <= 1'b1;
            if (settled) begin
              tick_start <= 1'b1;
              mode <= MODE_TICK_WALK;
            end
          end
        end

        MODE_TICK_WALK: begin
          if (tick_done) begin
            scrub_request <= 1'b1;
            tick_close <= 1'b0;
            mode <= MODE_EXEC;
          end
        end

        default: begin
          mode <= MODE_EXEC;
        end
      endcase
    end
  end

endmodule
