package pelmo_pkg;

  // sizes
  localparam int MAKERS = 64;
  localparam int MAKER_W = 6;
  localparam int SLOT_W = 12;
  localparam int ROW_W = 8;
  localparam int BANK_W = 4;
  localparam int PRICE_W = 16;
  localparam int SIZE_W = 10;
  localparam int RECIP_W = 16;
  localparam int TICK_W = 9;
  localparam int BUCKET_W = 4;
  localparam int CUM_W = 22;
  localparam int SERIES_W = 10;
  localparam int LIMIT_W = 20;
  localparam int SERIES_LIMIT_W = 9;
  localparam int TAG_W = 16;
  localparam int MSG_ID_W = 32;
  localparam int COUNT_W = 7;
  localparam int STAGE_ADDR_W = 6;

  // book record kinds
  localparam logic [2:0] KIND_EMPTY = 3'd0;
  localparam logic [2:0] KIND_UPDATE = 3'd1;
  localparam logic [2:0] KIND_DELETE = 3'd2;
  localparam logic [2:0] KIND_REJECT = 3'd3;
  localparam logic [2:0] KIND_CONFIG = 3'd4;

  // reject reasons
  localparam logic [3:0] REJECT_TYPE = 4'd1;
  localparam logic [3:0] REJECT_FRAMING = 4'd2;
  localparam logic [3:0] REJECT_RESERVED = 4'd3;
  localparam logic [3:0] REJECT_SLOT = 4'd4;
  localparam logic [3:0] REJECT_DISABLED = 4'd5;
  localparam logic [3:0] REJECT_TRIPPED = 4'd6;

  // grant status
  localparam logic [2:0] STATUS_GRANTED = 3'd0;
  localparam logic [2:0] STATUS_MAKER = 3'd1;
  localparam logic [2:0] STATUS_STALE = 3'd2;
  localparam logic [2:0] STATUS_PRICE = 3'd3;
  localparam logic [2:0] STATUS_QUANTITY = 3'd4;

  // quote header types
  localparam logic [7:0] TYPE_QUOTE = 8'd1;
  localparam logic [7:0] TYPE_CONFIG = 8'd2;

  typedef struct packed {
    logic [PRICE_W-1:0] price;
    logic [SIZE_W-1:0] remaining;
    logic [SIZE_W-1:0] quoted;
    logic [RECIP_W-1:0] recip;
  } side_t;

  // one quote slot, exactly 128 bits
  typedef struct packed {
    logic [6:0] spare;
    side_t ask;
    side_t bid;
    logic stamp_valid;
    logic [TICK_W-1:0] stamp;
    logic valid;
    logic [MAKER_W-1:0] maker;
  } slot_t;

  // entry as staged, exactly 64 bits
  typedef struct packed {
    logic [SIZE_W-1:0] ask_size;
    logic [PRICE_W-1:0] ask_price;
    logic [SIZE_W-1:0] bid_size;
    logic [PRICE_W-1:0] bid_price;
    logic [SLOT_W-1:0] slot;
  } staged_entry_t;

  // commit operation on quote port A or B
  typedef struct packed {
    logic valid;
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0] row;
    logic [MAKER_W-1:0] maker;
    logic slot_valid;
    side_t bid;
    side_t ask;
  } commit_op_t;

  // execution read, valid in the issue cycle
  typedef struct packed {
    logic valid;
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0] row;
  } exec_read_t;

  // execution write-back, valid in the cycle before the write edge
  typedef struct packed {
    logic valid;
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0] row;
    slot_t data;
  } exec_write_t;

  // row operation of the walks, broadcast to every bank
  typedef struct packed {
    logic valid;
    logic clear;
    logic [ROW_W-1:0] row;
    logic [MAKERS-1:0] sweep_mask;
    logic [TICK_W-1:0] tick_now;
  } walk_op_t;

  typedef struct packed {
    logic [LIMIT_W-1:0] contracts;
    logic [LIMIT_W-1:0] percentage;
    logic [SERIES_LIMIT_W-1:0] series;
  } limits_t;

  // validated packet, from ingress to the scheduler
  typedef struct packed {
    logic is_config;
    logic [MAKER_W-1:0] maker;
    logic [COUNT_W-1:0] count;
    logic [MSG_ID_W-1:0] msg_id;
    logic buffer;
    logic enable;
    limits_t limits;
  } message_t;

  typedef struct packed {
    logic [5:0] zero_top;
    logic [SIZE_W-1:0] ask_size;
    logic [PRICE_W-1:0] ask_price;
    logic [5:0] zero_mid;
    logic [SIZE_W-1:0] bid_size;
    logic [PRICE_W-1:0] bid_price;
    logic [MSG_ID_W-1:0] msg_id;
    logic [3:0] zero_slot;
    logic [SLOT_W-1:0] slot;
    logic [1:0] zero_maker;
    logic [MAKER_W-1:0] maker;
    logic [3:0] reason;
    logic zero_kind;
    logic [2:0] kind;
  } book_record_t;

  // series action of an execution
  localparam logic [1:0] SERIES_SAME = 2'd0;
  localparam logic [1:0] SERIES_NEW = 2'd1;
  localparam logic [1:0] SERIES_MOVE = 2'd2;

endpackage
