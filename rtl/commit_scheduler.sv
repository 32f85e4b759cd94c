module commit_scheduler
  import pelmo_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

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
  output logic [15:0]             bank_busy,
  output logic                    port_close,
  input  logic                    port_empty,
  input  logic                    pipe_empty,
  input  logic                    pipe_decided,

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
  input  logic [MAKERS-1:0]       sweep_covered,
  output logic                    scrub_request
);

  localparam int SERVICE_CYCLES = 32;
  localparam int WINDOW = 16;
  localparam int WINDOW_COUNT_W = $clog2(WINDOW + 1);
  localparam int RECORDS = 6;
  localparam int RECORD_INDEX_W = $clog2(RECORDS);
  localparam int RECORD_COUNT_W = $clog2(RECORDS + 1);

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

  // staged entry with its reciprocals and the message it belongs to
  typedef struct packed {
    logic message;
    logic [RECIP_W-1:0] bid_recip;
    logic [RECIP_W-1:0] ask_recip;
    staged_entry_t entry;
  } window_entry_t;

  // one beat of book records
  typedef struct packed {
    logic message;
    logic last;
    logic has_odd;
    staged_entry_t even;
    staged_entry_t odd;
  } record_entry_t;

  // tag of a staging read, carried down the read pipeline
  typedef struct packed {
    logic message;
    logic last;
    logic has_odd;
  } read_tag_t;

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

  function automatic logic [5:0] pair_count(logic [COUNT_W-1:0] count);
    return 6'((count + 7'd1) >> 1);
  endfunction

  mode_t mode;
  logic sending;

  assign sending = mode == MODE_COMMIT;

  // head message (index 0) and the message chained behind it (index 1)
  message_t current;
  logic [MAKER_W-1:0] chained_maker;
  logic [COUNT_W-1:0] chained_count;
  logic [MSG_ID_W-1:0] chained_msg_id;
  logic chained_buffer;
  logic loaded;
  logic chained_loaded;
  logic chain_take;
  logic tick_pending;
  logic tail;

  assign chain_take = sending && !tail && !chained_loaded && !tick_pending && message_valid
                   && !message.is_config && maker_enabled[message.maker]
                   && !maker_tripped[message.maker];
  assign message_taken = message_valid && (!loaded || chain_take);

  always_ff @(posedge clk) begin
    if (message_valid && !loaded) begin
      current <= message;
    end
    if (chain_take) begin
      chained_maker <= message.maker;
      chained_count <= message.count;
      chained_msg_id <= message.msg_id;
      chained_buffer <= message.buffer;
    end
  end

  logic current_enabled;
  logic current_tripped;
  logic enabling;
  logic [3:0] drop_reason;

  assign current_enabled = maker_enabled[current.maker];
  assign current_tripped = maker_tripped[current.maker];
  assign enabling = current.is_config && current.enable && (!current_enabled || current_tripped);

  // staging reads, two entries a cycle, prefetched as soon as the message is known
  logic read_message;
  logic [5:0] read_pair;
  logic [5:0] read_total;
  logic read_source;
  logic read_issue;
  logic read_last;
  logic [WINDOW_COUNT_W-1:0] window_claim;
  logic [RECORD_COUNT_W-1:0] record_claim;
  logic flush;
  logic commit_finished;

  assign read_total = pair_count(read_message ? chained_count : current.count);
  assign read_source = read_message ? chained_loaded
                                    : loaded && !current.is_config && mode != MODE_DROP;
  assign read_issue = read_source && read_pair != read_total
                   && window_claim <= WINDOW_COUNT_W'(WINDOW - 2)
                   && record_claim != RECORD_COUNT_W'(RECORDS);
  assign read_last = read_pair == read_total - 6'd1;

  always_ff @(posedge clk) begin
    if (rst || flush || commit_finished) begin
      read_message <= 1'b0;
      read_pair <= '0;
    end else if (read_issue) begin
      if (read_last && !read_message) begin
        read_message <= 1'b1;
        read_pair <= '0;
      end else begin
        read_pair <= read_pair + 6'd1;
      end
    end
  end

  read_tag_t issue_tag;
  read_tag_t landing_tag;
  logic landing;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_read_enable <= 1'b0;
      landing <= 1'b0;
    end else begin
      stage_read_enable <= read_issue;
      landing <= stage_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      stage_read_addr <= {read_message ? chained_buffer : current.buffer, read_pair[4:0]};
      issue_tag.message <= read_message;
      issue_tag.last <= read_last;
      issue_tag.has_odd <= !(read_last && (read_message ? chained_count[0] : current.count[0]));
    end
    landing_tag <= issue_tag;
  end

  // Read data goes straight into the window and the record queue. The reciprocals
  // follow one cycle later into the same places, in time for the port registers.
  logic recip_landing;
  logic capture_clk;
  logic [SIZE_W-1:0] even_bid_size;
  logic [SIZE_W-1:0] even_ask_size;
  logic [SIZE_W-1:0] odd_bid_size;
  logic [SIZE_W-1:0] odd_ask_size;

  always_ff @(posedge clk) begin
    if (rst) begin
      recip_landing <= 1'b0;
    end else begin
      recip_landing <= landing;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (landing),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    even_bid_size <= stage_read_even_data.bid_size;
    even_ask_size <= stage_read_even_data.ask_size;
    odd_bid_size <= stage_read_odd_data.bid_size;
    odd_ask_size <= stage_read_odd_data.ask_size;
  end

  // reciprocals
  logic [RECIP_W-1:0] even_bid_recip;
  logic [RECIP_W-1:0] even_ask_recip;
  logic [RECIP_W-1:0] odd_bid_recip;
  logic [RECIP_W-1:0] odd_ask_recip;

  reciprocal u_even_bid (.size(even_bid_size), .recip(even_bid_recip));
  reciprocal u_even_ask (.size(even_ask_size), .recip(even_ask_recip));
  reciprocal u_odd_bid (.size(odd_bid_size), .recip(odd_bid_recip));
  reciprocal u_odd_ask (.size(odd_ask_size), .recip(odd_ask_recip));

  // Lookahead window. A landed entry takes any free place, and the age matrix keeps
  // entry order: older[i][j] is set when the entry in place j is older than the one in
  // place i. same_older[i][j] adds that both go to the same bank.
  window_entry_t window [WINDOW];
  logic [BANK_W-1:0] window_bank [WINDOW];
  logic [WINDOW-1:0] occupied;
  logic [WINDOW-1:0] older [WINDOW];
  logic [WINDOW-1:0] same_older [WINDOW];
  logic [WINDOW-1:0] free_places;
  logic [WINDOW-1:0] rest_places;
  logic [WINDOW-1:0] land_even;
  logic [WINDOW-1:0] land_odd;
  logic [WINDOW-1:0] landed;
  logic [WINDOW-1:0] recip_even;
  logic [WINDOW-1:0] recip_odd;
  logic [WINDOW-1:0] same_as_even;
  logic [WINDOW-1:0] same_as_odd;
  logic [WINDOW-1:0] pick_first;
  logic [WINDOW-1:0] pick_second;
  logic [WINDOW-1:0] picked;
  logic [BANK_W-1:0] even_bank;
  logic [BANK_W-1:0] odd_bank;

  assign free_places = ~occupied;
  assign rest_places = free_places & (free_places - WINDOW'(1));
  assign land_even = landing ? free_places & ~(free_places - WINDOW'(1)) : '0;
  assign land_odd = landing && landing_tag.has_odd ? rest_places & ~(rest_places - WINDOW'(1)) : '0;
  assign landed = land_even | land_odd;
  assign picked = pick_first | pick_second;
  assign even_bank = stage_read_even_data.slot[BANK_W-1:0];
  assign odd_bank = stage_read_odd_data.slot[BANK_W-1:0];

  always_ff @(posedge clk) begin
    recip_even <= land_even;
    recip_odd <= land_odd;
  end

  always_comb begin
    for (int place = 0; place < WINDOW; place++) begin
      same_as_even[place] = window_bank[place] == even_bank;
      same_as_odd[place] = window_bank[place] == odd_bank;
    end
  end

  for (genvar place = 0; place < WINDOW; place++) begin : g_place
    logic entry_clk;
    logic recip_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (landed[place]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    clock_gate u_recip_gate (
      .clk         (clk),
      .enable      (recip_landing && (recip_even[place] || recip_odd[place])),
      .test_enable (scan_en),
      .gated_clk   (recip_clk)
    );

    logic place_message;
    staged_entry_t place_entry;
    logic [RECIP_W-1:0] place_bid_recip;
    logic [RECIP_W-1:0] place_ask_recip;

    always_ff @(posedge entry_clk) begin
      place_message <= landing_tag.message;
      place_entry <= land_even[place] ? stage_read_even_data : stage_read_odd_data;
    end

    always_ff @(posedge recip_clk) begin
      place_bid_recip <= recip_even[place] ? even_bid_recip : odd_bid_recip;
      place_ask_recip <= recip_even[place] ? even_ask_recip : odd_ask_recip;
    end

    assign window[place].message = place_message;
    assign window[place].entry = place_entry;
    assign window[place].bid_recip = place_bid_recip;
    assign window[place].ask_recip = place_ask_recip;

    assign window_bank[place] = window[place].entry.slot[BANK_W-1:0];

    always_ff @(posedge clk) begin
      if (land_even[place]) begin
        older[place] <= occupied;
        same_older[place] <= occupied & same_as_even;
      end else if (land_odd[place]) begin
        older[place] <= occupied | land_even;
        same_older[place] <= (occupied & same_as_odd) | (even_bank == odd_bank ? land_even : '0);
      end else begin
        older[place] <= older[place] & ~landed;
        same_older[place] <= same_older[place] & ~landed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      occupied <= '0;
    end else begin
      occupied <= (occupied & ~picked) | landed;
    end
  end

  // bank credits, two per bank. A commit_done pulse counts in the same cycle, and the
  // picks of the last cycle count before they reach the credit registers.
  logic [1:0] credit [16];
  logic [15:0] credit_two;
  logic [15:0] credit_one;
  logic [15:0] done_now;
  logic [15:0] taken;
  logic credits_home;

  always_comb begin
    done_now = '0;
    done_now[NUM_BANKS-1:0] = commit_done;
    taken = '0;
    for (int place = 0; place < WINDOW; place++) begin
      if (picked[place]) begin
        taken[window_bank[place]] = 1'b1;
      end
    end
  end

  for (genvar bank = 0; bank < 16; bank++) begin : g_credit
    if (bank < NUM_BANKS) begin : g_present
      always_ff @(posedge clk) begin
        if (rst) begin
          credit[bank] <= 2'd2;
        end else begin
          credit[bank] <= credit[bank] + 2'(done_now[bank]) - 2'(taken[bank]);
        end
      end
    end else begin : g_absent
      assign credit[bank] = 2'd0;
    end

    assign credit_two[bank] = credit[bank] == 2'd2;
    assign credit_one[bank] = credit[bank] == 2'd1;
  end

  always_comb begin
    credits_home = 1'b1;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (!credit_two[bank] && !(credit_one[bank] && done_now[bank])) begin
        credits_home = 1'b0;
      end
    end
  end

  // Dispatch, out of entry order across banks. An entry is eligible when no older
  // unsent entry goes to its bank and the bank has a credit. The two oldest eligible
  // entries are picked, and they reach the quote ports one cycle later.
  logic [WINDOW-1:0] eligible;
  logic [WINDOW-1:0] first;
  logic [WINDOW-1:0] second;

  always_comb begin
    for (int place = 0; place < WINDOW; place++) begin
      logic blocked;
      logic recent;
      logic bank_ok;
      blocked = |(same_older[place] & occupied & ~picked);
      recent = |(same_older[place] & picked);
      bank_ok = done_now[window_bank[place]] || credit_two[window_bank[place]]
             || (credit_one[window_bank[place]] && !recent);
      eligible[place] = sending && occupied[place] && !picked[place] && !blocked && bank_ok;
    end
    for (int place = 0; place < WINDOW; place++) begin
      first[place] = eligible[place] && !(|(older[place] & eligible));
    end
    for (int place = 0; place < WINDOW; place++) begin
      second[place] = eligible[place] && !first[place] && !(|(older[place] & eligible & ~first));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_first <= '0;
      pick_second <= '0;
    end else begin
      pick_first <= first;
      pick_second <= second;
    end
  end

  // quote ports, port A with the older entry of the two
  window_entry_t first_item;
  window_entry_t second_item;

  always_comb begin
    first_item = '0;
    second_item = '0;
    for (int place = 0; place < WINDOW; place++) begin
      if (pick_first[place]) begin
        first_item = first_item | window[place];
      end
      if (pick_second[place]) begin
        second_item = second_item | window[place];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_a.valid <= 1'b0;
    end else if (|pick_first) begin
      port_a <= build_op(first_item.entry, first_item.bid_recip, first_item.ask_recip,
                         first_item.message ? chained_maker : current.maker);
    end else begin
      port_a.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_b.valid <= 1'b0;
    end else if (|pick_second) begin
      port_b <= build_op(second_item.entry, second_item.bid_recip, second_item.ask_recip,
                         second_item.message ? chained_maker : current.maker);
    end else begin
      port_b.valid <= 1'b0;
    end
  end

  logic [1:0] picked_count;

  assign picked_count = 2'(|pick_first) + 2'(|pick_second);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      window_claim <= '0;
    end else begin
      window_claim <= window_claim
                    + (read_issue ? WINDOW_COUNT_W'(2) : '0)
                    - ((landing && !landing_tag.has_odd) ? WINDOW_COUNT_W'(1) : '0)
                    - WINDOW_COUNT_W'(picked_count);
    end
  end

  // book records, in entry order straight from the staging reads
  record_entry_t record_store [RECORDS];
  logic [RECORD_INDEX_W-1:0] record_head;
  logic [RECORD_INDEX_W-1:0] record_tail;
  logic [RECORD_COUNT_W-1:0] record_count;
  record_entry_t record_front;
  logic record_accept;
  logic single_record;
  logic single_done;
  logic pair_accept;
  book_record_t single;

  function automatic logic [RECORD_INDEX_W-1:0] next_record(logic [RECORD_INDEX_W-1:0] index);
    return (index == RECORD_INDEX_W'(RECORDS - 1)) ? '0 : index + RECORD_INDEX_W'(1);
  endfunction

  for (genvar index = 0; index < RECORDS; index++) begin : g_record
    logic record_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (landing && record_tail == RECORD_INDEX_W'(index)),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    record_entry_t stored;

    always_ff @(posedge record_clk) begin
      stored <= '{message: landing_tag.message, last: landing_tag.last,
                  has_odd: landing_tag.has_odd, even: stage_read_even_data,
                  odd: stage_read_odd_data};
    end

    assign record_store[index] = stored;
  end

  always_comb begin
    record_front = record_store[0];
    for (int index = 1; index < RECORDS; index++) begin
      if (record_head == RECORD_INDEX_W'(index)) begin
        record_front = record_store[index];
      end
    end
  end
  assign single_record = mode == MODE_DROP || mode == MODE_CONFIG_RECORD;
  assign record_valid = (sending && record_count != '0) || (single_record && !single_done);
  assign record_last = single_record || record_front.last;
  assign record_accept = record_valid && record_ready;
  assign pair_accept = record_accept && !single_record;

  always_comb begin
    single = build_record(KIND_CONFIG, '0, current.maker, current.msg_id, '0);
    if (mode == MODE_DROP) begin
      single = build_record(KIND_REJECT, drop_reason, current.maker, current.msg_id, '0);
    end
  end

  logic [MAKER_W-1:0] record_maker;
  logic [MSG_ID_W-1:0] record_msg_id;

  assign record_maker = record_front.message ? chained_maker : current.maker;
  assign record_msg_id = record_front.message ? chained_msg_id : current.msg_id;

  always_comb begin
    if (single_record) begin
      record_pair = {128'b0, single};
    end else begin
      record_pair[127:0] = build_record(KIND_UPDATE, '0, record_maker, record_msg_id,
                                        record_front.even);
      record_pair[255:128] = record_front.has_odd
                           ? build_record(KIND_UPDATE, '0, record_maker, record_msg_id,
                                          record_front.odd)
                           : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
      record_claim <= '0;
    end else begin
      if (landing) begin
        record_tail <= next_record(record_tail);
      end
      if (pair_accept) begin
        record_head <= next_record(record_head);
      end
      record_count <= record_count + RECORD_COUNT_W'(landing) - RECORD_COUNT_W'(pair_accept);
      record_claim <= record_claim + RECORD_COUNT_W'(read_issue) - RECORD_COUNT_W'(pair_accept);
    end
  end

  // Packets handed to egress but not yet out at the pins. Executions wait for the
  // first record of a commit to leave, so their grants follow it on the book side.
  logic packet_open;
  logic [2:0] packets_pending;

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

  // end of a commit or a drop
  logic reads_idle;

  assign reads_idle = !stage_read_enable && !landing && !recip_landing;
  assign flush = mode == MODE_DROP && single_done && reads_idle;
  assign commit_finished = sending && !chain_take && reads_idle
                        && !(read_source && read_pair != read_total)
                        && occupied == '0 && picked == '0 && record_count == '0
                        && credits_home && packets_pending == '0;

  // Once every entry is sent and the first record of each packet has left, requests
  // issue again to banks whose credits are all home. A bank writes its entries in
  // order, so such a request reads the slot after the whole message.
  logic dispatch_done;

  assign dispatch_done = sending && reads_idle
                      && !(read_source && read_pair != read_total)
                      && occupied == '0 && picked == '0 && packets_pending == '0
                      && (chained_loaded || !message_valid);

  for (genvar bank = 0; bank < 16; bank++) begin : g_busy
    assign bank_busy[bank] = tail && !credit_two[bank] && bank < NUM_BANKS;
  end

  // a staging buffer is released once its last pair has been read, and the head
  // message's buffer at a drop if that has not happened yet
  logic released;
  logic [1:0] landing_free;
  logic landing_buffer;

  assign landing_buffer = landing_tag.message ? chained_buffer : current.buffer;

  always_comb begin
    landing_free = '0;
    if (landing && landing_tag.last) begin
      landing_free[landing_buffer] = 1'b1;
    end
    if (flush && !released) begin
      landing_free[current.buffer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_free <= '0;
      released <= 1'b0;
    end else begin
      buffer_free <= landing_free;
      if (flush || commit_finished) begin
        released <= 1'b0;
      end else if (landing && landing_tag.last && !landing_tag.message) begin
        released <= 1'b1;
      end
    end
  end

  // mode control
  logic [5:0] service_count;
  logic [1:0] settle_count;
  logic tick_close;
  logic hold;
  logic settled;
  logic enable_waits;

  // an enabling waits at the head while a sweep covers its maker, and executions go on
  assign enable_waits = enabling && sweep_covered[current.maker];

  assign issue_hold = hold;
  assign port_close = tick || tick_close || mode == MODE_DRAIN;
  assign cfg_maker = current.maker;
  assign cfg_enable = current.enable;
  assign cfg_limits = current.limits;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_EXEC;
      loaded <= 1'b0;
      chained_loaded <= 1'b0;
      tail <= 1'b0;
      hold <= 1'b0;
      sweep_pause <= 1'b0;
      tick_pending <= 1'b0;
      tick_close <= 1'b0;
      tick_start <= 1'b0;
      scrub_request <= 1'b0;
      cfg_valid <= 1'b0;
      service_count <= '0;
      settle_count <= '0;
      settled <= 1'b0;
      single_done <= 1'b0;
    end else begin
      tick_start <= 1'b0;
      scrub_request <= 1'b0;
      settled <= 1'b0;

      if (tick) begin
        tick_pending <= 1'b1;
        tick_close <= 1'b1;
      end

      if (message_valid && !loaded) begin
        loaded <= 1'b1;
      end

      if (chain_take) begin
        chained_loaded <= 1'b1;
      end

      if (mode == MODE_EXEC && service_count != 6'(SERVICE_CYCLES)) begin
        service_count <= service_count + 6'd1;
      end

      if (single_record && record_accept) begin
        single_done <= 1'b1;
      end

      case (mode)
        MODE_EXEC: begin
          if (tick_pending) begin
            tick_pending <= 1'b0;
            mode <= MODE_TICK_DRAIN;
          end else if (loaded && !enable_waits
                       && (service_count == 6'(SERVICE_CYCLES) || port_empty)) begin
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
            settle_count <= '0;
            mode <= MODE_SETTLE;
          end
        end

        // one cycle for an issue or a row started at the edge that raised hold and pause
        MODE_SETTLE: begin
          mode <= MODE_WAIT;
        end

        // A drained execution can trip the maker of an enable, and its sweep starts
        // two cycles after the trip event, so sweep_covered is read three cycles after
        // the pipeline has emptied. An enabling that finds a sweep goes back to the head.
        MODE_WAIT: begin
          if (tick_pending) begin
            tick_pending <= 1'b0;
            hold <= 1'b0;
            sweep_pause <= 1'b0;
            mode <= MODE_TICK_DRAIN;
          end else if (pipe_empty && current.is_config) begin
            if (current.enable && settle_count != 2'd3) begin
              settle_count <= settle_count + 2'd1;
            end else if (enable_waits) begin
              hold <= 1'b0;
              mode <= MODE_EXEC;
            end else begin
              cfg_valid <= 1'b1;
              mode <= MODE_CONFIG;
            end
          // A commit starts once the last execution has its grant and trip decision.
          // Its write-back lands at the next edge, before any commit operation
          // reaches a bank.
          end else if (pipe_decided && sweep_quiet && !current.is_config) begin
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
          if (dispatch_done && !chain_take && !tail) begin
            tail <= 1'b1;
            hold <= 1'b0;
          end
          if (commit_finished) begin
            loaded <= 1'b0;
            chained_loaded <= 1'b0;
            tail <= 1'b0;
            hold <= 1'b0;
            sweep_pause <= 1'b0;
            service_count <= '0;
            mode <= MODE_EXEC;
          end
        end

        MODE_DROP: begin
          if (flush) begin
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

  // a bank never gets more commit operations than its fifo holds
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        assert (3'(credit[bank]) + 3'(done_now[bank]) >= 3'(taken[bank]));
      end
    end
  end

endmodule
