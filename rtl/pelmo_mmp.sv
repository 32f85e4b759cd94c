module pelmo_mmp
  import pelmo_pkg::*;
#(
  parameter int NUM_BANKS = 16
)
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tick,

  input  logic         quote_tvalid,
  input  logic [255:0] quote_tdata,
  input  logic         quote_tlast,
  output logic         quote_tready,

  input  logic         exec_req_valid,
  input  logic [63:0]  exec_req_data,
  output logic         exec_req_ready,
  output logic         exec_grant_valid,
  output logic [31:0]  exec_grant_data,

  output logic         book_tvalid,
  output logic [255:0] book_tdata,
  output logic         book_tlast,
  input  logic         book_tready,

  output logic         trip_valid,
  output logic [63:0]  trip_data,
  input  logic         trip_ready,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // reset
  logic rst;
  logic rst_port;

  reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_port (rst_port),
    .rst      (rst)
  );

  // execution pipeline and protection
  logic                issue_hold;
  logic                pipe_decided;
  logic [15:0]         bank_busy;
  logic                port_close;
  logic                ready_enable;
  logic                trip_queue_full;
  logic                decrement_full;
  logic                port_empty;
  logic                pipe_empty;
  exec_read_t          bank_read;
  slot_t               bank_rdata;
  exec_write_t         bank_write;
  logic                prot_issue_valid;
  logic [MAKER_W-1:0]  prot_issue_maker;
  logic [TICK_W-1:0]   tick_now;
  logic                check_valid;
  logic [MAKER_W-1:0]  check_maker;
  logic                check_slot_ok;
  logic [SIZE_W-1:0]   check_qty;
  logic [CUM_W-1:0]    check_pct;
  logic [1:0]          check_series;
  logic [BUCKET_W-1:0] check_old_bucket;
  logic [TAG_W-1:0]    check_tag;
  logic                prot_refuse;
  logic                prot_trip;
  logic [MAKERS-1:0]   maker_enabled;
  logic [MAKERS-1:0]   maker_tripped;
  logic                tick_start;
  logic                tick_done;
  logic                cfg_valid;
  logic [MAKER_W-1:0]  cfg_maker;
  logic                cfg_enable;
  limits_t             cfg_limits;
  logic                cfg_done;
  logic [MAKERS-1:0]   sweep_covered;
  logic                trip_event_valid;
  logic [63:0]         trip_event_data;
  logic                disable_valid;
  logic [MAKER_W-1:0]  disable_maker;
  logic                protection_init_done;
  logic                sweep_init_done;

  assign ready_enable = protection_init_done && sweep_init_done;

  exec_pipeline #(
    .NUM_BANKS (NUM_BANKS)
  ) u_exec_pipeline (
    .clk              (clk),
    .rst              (rst),
    .rst_port         (rst_port),
    .scan_en          (scan_en),
    .exec_req_valid   (exec_req_valid),
    .exec_req_data    (exec_req_data),
    .exec_req_ready   (exec_req_ready),
    .exec_grant_valid (exec_grant_valid),
    .exec_grant_data  (exec_grant_data),
    .issue_hold       (issue_hold),
    .bank_busy        (bank_busy),
    .port_close       (port_close),
    .ready_enable     (ready_enable),
    .trip_queue_full  (trip_queue_full),
    .decrement_full   (decrement_full),
    .port_empty       (port_empty),
    .pipe_empty       (pipe_empty),
    .pipe_decided     (pipe_decided),
    .bank_read        (bank_read),
    .bank_rdata       (bank_rdata),
    .bank_write       (bank_write),
    .prot_issue_valid (prot_issue_valid),
    .prot_issue_maker (prot_issue_maker),
    .tick_now         (tick_now),
    .check_valid      (check_valid),
    .check_maker      (check_maker),
    .check_slot_ok    (check_slot_ok),
    .check_qty        (check_qty),
    .check_pct        (check_pct),
    .check_series     (check_series),
    .check_old_bucket (check_old_bucket),
    .check_tag        (check_tag),
    .prot_refuse      (prot_refuse),
    .prot_trip        (prot_trip)
  );

  protection u_protection (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .prot_issue_valid (prot_issue_valid),
    .prot_issue_maker (prot_issue_maker),
    .check_valid      (check_valid),
    .check_maker      (check_maker),
    .check_slot_ok    (check_slot_ok),
    .check_qty        (check_qty),
    .check_pct        (check_pct),
    .check_series     (check_series),
    .check_old_bucket (check_old_bucket),
    .check_tag        (check_tag),
    .prot_refuse      (prot_refuse),
    .prot_trip        (prot_trip),
    .maker_enabled    (maker_enabled),
    .maker_tripped    (maker_tripped),
    .tick_now         (tick_now),
    .decrement_full   (decrement_full),
    .tick_start       (tick_start),
    .tick_done        (tick_done),
    .cfg_valid        (cfg_valid),
    .cfg_maker        (cfg_maker),
    .cfg_enable       (cfg_enable),
    .cfg_limits       (cfg_limits),
    .cfg_done         (cfg_done),
    .sweep_covered    (sweep_covered),
    .trip_event_valid (trip_event_valid),
    .trip_event_data  (trip_event_data),
    .disable_valid    (disable_valid),
    .disable_maker    (disable_maker),
    .init_done        (protection_init_done)
  );

  // quote path
  logic                    stage_write_even;
  logic                    stage_write_odd;
  logic [STAGE_ADDR_W-1:0] stage_write_addr;
  staged_entry_t           stage_write_even_data;
  staged_entry_t           stage_write_odd_data;
  logic                    message_valid;
  message_t                message;
  logic                    message_taken;
  logic [1:0]              buffer_free;
  logic                    reject_valid;
  book_record_t            reject_record;
  logic                    reject_ready;
  logic                    stage_read_enable;
  logic [STAGE_ADDR_W-1:0] stage_read_addr;
  staged_entry_t           stage_read_even_data;
  staged_entry_t           stage_read_odd_data;

  quote_ingress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_quote_ingress (
    .clk                   (clk),
    .rst                   (rst),
    .rst_port              (rst_port),
    .quote_tvalid          (quote_tvalid),
    .quote_tdata           (quote_tdata),
    .quote_tlast           (quote_tlast),
    .quote_tready          (quote_tready),
    .ready_enable          (ready_enable),
    .stage_write_even      (stage_write_even),
    .stage_write_odd       (stage_write_odd),
    .stage_write_addr      (stage_write_addr),
    .stage_write_even_data (stage_write_even_data),
    .stage_write_odd_data  (stage_write_odd_data),
    .message_valid         (message_valid),
    .message               (message),
    .message_taken         (message_taken),
    .buffer_free           (buffer_free),
    .reject_valid          (reject_valid),
    .reject_record         (reject_record),
    .reject_ready          (reject_ready)
  );

  message_stage u_message_stage (
    .clk             (clk),
    .write_even      (stage_write_even),
    .write_odd       (stage_write_odd),
    .write_addr      (stage_write_addr),
    .write_even_data (stage_write_even_data),
    .write_odd_data  (stage_write_odd_data),
    .read_enable     (stage_read_enable),
    .read_addr       (stage_read_addr),
    .read_even_data  (stage_read_even_data),
    .read_odd_data   (stage_read_odd_data)
  );

  // commits
  commit_op_t           port_a;
  commit_op_t           port_b;
  logic [NUM_BANKS-1:0] commit_done;
  logic                 record_valid;
  logic [255:0]         record_pair;
  logic                 record_last;
  logic                 record_ready;
  logic                 record_sent;
  logic                 sweep_pause;
  logic                 sweep_quiet;
  logic                 scrub_request;

  commit_scheduler #(
    .NUM_BANKS (NUM_BANKS)
  ) u_commit_scheduler (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .tick                 (tick),
    .message_valid        (message_valid),
    .message              (message),
    .message_taken        (message_taken),
    .buffer_free          (buffer_free),
    .stage_read_enable    (stage_read_enable),
    .stage_read_addr      (stage_read_addr),
    .stage_read_even_data (stage_read_even_data),
    .stage_read_odd_data  (stage_read_odd_data),
    .port_a               (port_a),
    .port_b               (port_b),
    .commit_done          (commit_done),
    .record_valid         (record_valid),
    .record_pair          (record_pair),
    .record_last          (record_last),
    .record_ready         (record_ready),
    .record_sent          (record_sent),
    .issue_hold           (issue_hold),
    .bank_busy            (bank_busy),
    .port_close           (port_close),
    .port_empty           (port_empty),
    .pipe_empty           (pipe_empty),
    .pipe_decided         (pipe_decided),
    .tick_start           (tick_start),
    .tick_done            (tick_done),
    .cfg_valid            (cfg_valid),
    .cfg_maker            (cfg_maker),
    .cfg_enable           (cfg_enable),
    .cfg_limits           (cfg_limits),
    .cfg_done             (cfg_done),
    .maker_enabled        (maker_enabled),
    .maker_tripped        (maker_tripped),
    .sweep_pause          (sweep_pause),
    .sweep_quiet          (sweep_quiet),
    .sweep_covered        (sweep_covered),
    .scrub_request        (scrub_request)
  );

  // banks and sweep
  walk_op_t                           walk_op;
  logic [NUM_BANKS-1:0]               walk_ack;
  logic [NUM_BANKS-1:0]               delete_valid;
  logic [NUM_BANKS-1:0][ROW_W-1:0]    delete_row;
  logic [NUM_BANKS-1:0][MAKER_W-1:0]  delete_maker;
  logic [NUM_BANKS-1:0]               delete_ready;

  bank_crossbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_bank_crossbar (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .bank_read    (bank_read),
    .bank_rdata   (bank_rdata),
    .bank_write   (bank_write),
    .port_a       (port_a),
    .port_b       (port_b),
    .commit_done  (commit_done),
    .walk_op      (walk_op),
    .walk_ack     (walk_ack),
    .delete_valid (delete_valid),
    .delete_row   (delete_row),
    .delete_maker (delete_maker),
    .delete_ready (delete_ready)
  );

  trip_sequencer #(
    .NUM_BANKS (NUM_BANKS)
  ) u_trip_sequencer (
    .clk              (clk),
    .rst              (rst),
    .rst_port         (rst_port),
    .scan_en          (scan_en),
    .trip_valid       (trip_valid),
    .trip_data        (trip_data),
    .trip_ready       (trip_ready),
    .trip_event_valid (trip_event_valid),
    .trip_event_data  (trip_event_data),
    .disable_valid    (disable_valid),
    .disable_maker    (disable_maker),
    .trip_queue_full  (trip_queue_full),
    .tick_now         (tick_now),
    .walk_op          (walk_op),
    .walk_ack         (walk_ack),
    .sweep_pause      (sweep_pause),
    .sweep_quiet      (sweep_quiet),
    .scrub_request    (scrub_request),
    .sweep_covered    (sweep_covered),
    .init_done        (sweep_init_done)
  );

  // book-update stream
  book_egress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_book_egress (
    .clk           (clk),
    .rst           (rst),
    .rst_port      (rst_port),
    .record_valid  (record_valid),
    .record_pair   (record_pair),
    .record_last   (record_last),
    .record_ready  (record_ready),
    .record_sent   (record_sent),
    .reject_valid  (reject_valid),
    .reject_record (reject_record),
    .reject_ready  (reject_ready),
    .delete_valid  (delete_valid),
    .delete_row    (delete_row),
    .delete_maker  (delete_maker),
    .delete_ready  (delete_ready),
    .book_tvalid   (book_tvalid),
    .book_tdata    (book_tdata),
    .book_tlast    (book_tlast),
    .book_tready   (book_tready)
  );

endmodule
