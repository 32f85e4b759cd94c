module quote_ingress
  import pelmo_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_port,

  input  logic                    quote_tvalid,
  input  logic [255:0]            quote_tdata,
  input  logic                    quote_tlast,
  output logic                    quote_tready,

  input  logic                    ready_enable,

  output logic                    stage_write_even,
  output logic                    stage_write_odd,
  output logic [STAGE_ADDR_W-1:0] stage_write_addr,
  output staged_entry_t           stage_write_even_data,
  output staged_entry_t           stage_write_odd_data,

  output logic                    message_valid,
  output message_t                message,
  input  logic                    message_taken,
  input  logic [1:0]              buffer_free,

  output logic                    reject_valid,
  output book_record_t            reject_record,
  input  logic                    reject_ready
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_ENTRIES,
    PARSE_DISCARD
  } parse_state_t;

  // pin registers, two deep
  logic [255:0] beat_data [2];
  logic beat_last [2];
  logic [1:0] beat_count;
  logic [1:0] beat_count_next;
  logic write_slot;
  logic read_slot;
  logic accept;
  logic consume;
  logic [255:0] head_data;
  logic head_last;
  logic head_valid;

  assign accept = quote_tvalid && quote_tready;

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data[write_slot] <= quote_tdata;
      beat_last[write_slot] <= quote_tlast;
    end
  end

  assign beat_count_next = beat_count + 2'(accept) - 2'(consume);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      if (accept) begin
        write_slot <= !write_slot;
      end
      if (consume) begin
        read_slot <= !read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      quote_tready <= 1'b0;
    end else begin
      quote_tready <= ready_enable && beat_count_next != 2'd2;
    end
  end

  assign head_valid = beat_count != '0;
  assign head_data = beat_data[read_slot];
  assign head_last = beat_last[read_slot];

  // packet state
  parse_state_t parse_state;
  logic [MAKER_W-1:0] packet_maker;
  logic [COUNT_W-1:0] packet_count;
  logic [MSG_ID_W-1:0] packet_msg_id;
  logic packet_buffer;
  logic [4:0] beat_index;
  logic [4:0] last_index;
  logic reserved_seen;
  logic slot_seen;

  // header fields
  logic [7:0] header_type;
  logic [MAKER_W-1:0] header_maker;
  logic [7:0] header_count;
  logic [MSG_ID_W-1:0] header_msg_id;
  logic header_is_quote;
  logic header_is_config;
  logic header_count_ok;
  logic quote_reserved;
  logic config_reserved;

  assign header_type = head_data[7:0];
  assign header_maker = head_data[13:8];
  assign header_count = head_data[23:16];
  assign header_msg_id = head_data[55:24];
  assign header_is_quote = header_type == TYPE_QUOTE;
  assign header_is_config = header_type == TYPE_CONFIG;
  assign header_count_ok = header_count != 8'd0 && header_count <= 8'd64;
  assign quote_reserved = (|head_data[15:14]) || (|head_data[255:56]);
  assign config_reserved = (|head_data[15:14]) || (|head_data[63:57]) || (|head_data[95:84])
                        || (|head_data[127:116]) || (|head_data[255:137]);

  // entry lanes
  logic [127:0] even_lane;
  logic [127:0] odd_lane;
  logic last_entry_beat;
  logic odd_used;
  logic even_reserved;
  logic odd_reserved;
  logic even_slot_bad;
  logic odd_slot_bad;

  assign even_lane = head_data[127:0];
  assign odd_lane = head_data[255:128];
  assign last_entry_beat = beat_index == last_index;
  assign odd_used = !(last_entry_beat && packet_count[0]);

  assign even_reserved = (|even_lane[15:12]) || (|even_lane[47:42]) || (|even_lane[127:74]);
  assign odd_reserved = odd_used ? ((|odd_lane[15:12]) || (|odd_lane[47:42]) || (|odd_lane[127:74]))
                                 : (|odd_lane);
  assign even_slot_bad = {1'b0, even_lane[BANK_W-1:0]} >= (BANK_W+1)'(NUM_BANKS);
  assign odd_slot_bad = odd_used && {1'b0, odd_lane[BANK_W-1:0]} >= (BANK_W+1)'(NUM_BANKS);

  // buffers and descriptor queue
  logic [1:0] buffer_busy;
  logic buffer_available;
  logic buffer_choice;
  logic [$clog2(QUEUE_DEPTH):0] queue_count;
  logic queue_full;

  assign buffer_available = !(buffer_busy[0] && buffer_busy[1]);
  assign buffer_choice = buffer_busy[0];
  assign queue_full = queue_count == ($clog2(QUEUE_DEPTH)+1)'(QUEUE_DEPTH);

  // packet decisions
  logic stall;
  logic reject_now;
  logic [3:0] reject_reason;
  logic push_message;
  logic push_config;
  logic allocate;
  logic release_packet;
  parse_state_t parse_next;

  // A packet end can only be decided while the reject register is free, so a beat that
  // may end a packet waits for it. Rejects are rare, so the early stall costs nothing.
  always_comb begin
    stall = 1'b0;
    case (parse_state)
      PARSE_HEADER: begin
        stall = reject_valid || queue_full || (header_is_quote && !buffer_available);
      end
      PARSE_ENTRIES: begin
        stall = reject_valid && (head_last || last_entry_beat);
      end
      default: begin
        stall = 1'b0;
      end
    endcase
  end

  assign consume = head_valid && !stall;

  always_comb begin
    reject_now = 1'b0;
    reject_reason = '0;
    push_message = 1'b0;
    push_config = 1'b0;
    allocate = 1'b0;
    release_packet = 1'b0;
    parse_next = parse_state;
    case (parse_state)
      PARSE_HEADER: begin
        if (!header_is_quote && !header_is_config) begin
          reject_now = 1'b1;
          reject_reason = REJECT_TYPE;
          parse_next = head_last ? PARSE_HEADER : PARSE_DISCARD;
        end else if (header_is_quote) begin
          if (!header_count_ok || head_last) begin
            reject_now = 1'b1;
            reject_reason = REJECT_FRAMING;
            parse_next = head_last ? PARSE_HEADER : PARSE_DISCARD;
          end else begin
            allocate = 1'b1;
            parse_next = PARSE_ENTRIES;
          end
        end else begin
          if (header_count != 8'd0 || !head_last) begin
            reject_now = 1'b1;
            reject_reason = REJECT_FRAMING;
            parse_next = head_last ? PARSE_HEADER : PARSE_DISCARD;
          end else if (config_reserved) begin
            reject_now = 1'b1;
            reject_reason = REJECT_RESERVED;
          end else begin
            push_config = 1'b1;
          end
        end
      end
      PARSE_ENTRIES: begin
        if (head_last != last_entry_beat) begin
          reject_now = 1'b1;
          reject_reason = REJECT_FRAMING;
          release_packet = 1'b1;
          parse_next = head_last ? PARSE_HEADER : PARSE_DISCARD;
        end else if (last_entry_beat) begin
          parse_next = PARSE_HEADER;
          if (reserved_seen || even_reserved || odd_reserved) begin
            reject_now = 1'b1;
            reject_reason = REJECT_RESERVED;
          end else if (slot_seen || even_slot_bad || odd_slot_bad) begin
            reject_now = 1'b1;
            reject_reason = REJECT_SLOT;
          end else begin
            push_message = 1'b1;
          end
          release_packet = reject_now;
        end
      end
      default: begin
        if (head_last) begin
          parse_next = PARSE_HEADER;
        end
      end
    endcase
  end

  // packet registers
  always_ff @(posedge clk) begin
    if (rst) begin
      parse_state <= PARSE_HEADER;
    end else if (consume) begin
      parse_state <= parse_next;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && parse_state == PARSE_HEADER) begin
      packet_maker <= header_maker;
      packet_count <= header_count[COUNT_W-1:0];
      packet_msg_id <= header_msg_id;
      packet_buffer <= buffer_choice;
      beat_index <= '0;
      last_index <= 5'((header_count[COUNT_W-1:0] - 7'd1) >> 1);
      reserved_seen <= quote_reserved;
      slot_seen <= 1'b0;
    end else if (consume && parse_state == PARSE_ENTRIES) begin
      beat_index <= beat_index + 5'd1;
      reserved_seen <= reserved_seen || even_reserved || odd_reserved;
      slot_seen <= slot_seen || even_slot_bad || odd_slot_bad;
    end
  end

  // staging writes
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write_even <= 1'b0;
      stage_write_odd <= 1'b0;
    end else begin
      stage_write_even <= consume && parse_state == PARSE_ENTRIES;
      stage_write_odd <= consume && parse_state == PARSE_ENTRIES && odd_used;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && parse_state == PARSE_ENTRIES) begin
      stage_write_addr <= {packet_buffer, beat_index};
      stage_write_even_data <= '{ask_size: even_lane[73:64], ask_price: even_lane[63:48],
                                 bid_size: even_lane[41:32], bid_price: even_lane[31:16],
                                 slot: even_lane[11:0]};
      stage_write_odd_data <= '{ask_size: odd_lane[73:64], ask_price: odd_lane[63:48],
                                bid_size: odd_lane[41:32], bid_price: odd_lane[31:16],
                                slot: odd_lane[11:0]};
    end
  end

  // staging buffers
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_busy <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (buffer_free[i]) begin
          buffer_busy[i] <= 1'b0;
        end
      end
      if (consume && allocate) begin
        buffer_busy[buffer_choice] <= 1'b1;
      end
      if (consume && release_packet) begin
        buffer_busy[packet_buffer] <= 1'b0;
      end
    end
  end

  // descriptor queue, stream order
  message_t queue [QUEUE_DEPTH];
  logic [$clog2(QUEUE_DEPTH)-1:0] queue_head;
  logic [$clog2(QUEUE_DEPTH)-1:0] queue_tail;
  logic queue_push;
  message_t pushed;

  assign queue_push = consume && (push_message || push_config);

  always_comb begin
    pushed.is_config = push_config;
    pushed.maker = push_config ? header_maker : packet_maker;
    pushed.count = push_config ? '0 : packet_count;
    pushed.msg_id = push_config ? header_msg_id : packet_msg_id;
    pushed.buffer = packet_buffer;
    pushed.enable = head_data[56];
    pushed.limits.contracts = head_data[83:64];
    pushed.limits.percentage = head_data[115:96];
    pushed.limits.series = head_data[136:128];
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= pushed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (message_taken) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + ($clog2(QUEUE_DEPTH)+1)'(queue_push)
                                 - ($clog2(QUEUE_DEPTH)+1)'(message_taken);
    end
  end

  assign message_valid = queue_count != '0;
  assign message = queue[queue_head];

  // reject record
  always_ff @(posedge clk) begin
    if (rst) begin
      reject_valid <= 1'b0;
    end else if (consume && reject_now) begin
      reject_valid <= 1'b1;
    end else if (reject_ready) begin
      reject_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && reject_now) begin
      reject_record <= '0;
      reject_record.kind <= KIND_REJECT;
      reject_record.reason <= reject_reason;
      reject_record.maker <= (parse_state == PARSE_HEADER) ? header_maker : packet_maker;
      reject_record.msg_id <= (parse_state == PARSE_HEADER) ? header_msg_id : packet_msg_id;
    end
  end

endmodule
