module book_egress
  import pelmo_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               rst_port,

  input  logic                               record_valid,
  input  logic [255:0]                       record_pair,
  input  logic                               record_last,
  output logic                               record_ready,
  output logic                               record_sent,

  input  logic                               reject_valid,
  input  book_record_t                       reject_record,
  output logic                               reject_ready,

  input  logic [NUM_BANKS-1:0]               delete_valid,
  input  logic [NUM_BANKS-1:0][ROW_W-1:0]    delete_row,
  input  logic [NUM_BANKS-1:0][MAKER_W-1:0]  delete_maker,
  output logic [NUM_BANKS-1:0]               delete_ready,

  output logic                               book_tvalid,
  output logic [255:0]                       book_tdata,
  output logic                               book_tlast,
  input  logic                               book_tready
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic first;
    logic last;
    logic [255:0] data;
  } beat_t;

  // deletes held next to egress, one per bank
  logic [NUM_BANKS-1:0] held_valid;
  logic [ROW_W-1:0] held_row [NUM_BANKS];
  logic [MAKER_W-1:0] held_maker [NUM_BANKS];
  logic [NUM_BANKS-1:0] held_taken;

  assign delete_ready = ~held_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= '0;
    end else begin
      held_valid <= (held_valid & ~held_taken) | (delete_valid & delete_ready);
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (delete_valid[bank] && delete_ready[bank]) begin
        held_row[bank] <= delete_row[bank];
        held_maker[bank] <= delete_maker[bank];
      end
    end
  end

  // two deletes to a beat
  logic [BANK_W-1:0] first_bank;
  logic [BANK_W-1:0] second_bank;
  logic first_found;
  logic second_found;
  book_record_t first_delete;
  book_record_t second_delete;

  always_comb begin
    first_bank = '0;
    second_bank = '0;
    first_found = 1'b0;
    second_found = 1'b0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (held_valid[bank]) begin
        if (!first_found) begin
          first_bank = BANK_W'(bank);
          first_found = 1'b1;
        end else if (!second_found) begin
          second_bank = BANK_W'(bank);
          second_found = 1'b1;
        end
      end
    end
  end

  always_comb begin
    first_delete = '0;
    first_delete.kind = KIND_DELETE;
    first_delete.maker = held_maker[first_bank];
    first_delete.slot = {held_row[first_bank], first_bank};
    second_delete = '0;
    if (second_found) begin
      second_delete.kind = KIND_DELETE;
      second_delete.maker = held_maker[second_bank];
      second_delete.slot = {held_row[second_bank], second_bank};
    end
  end

  // source choice
  // A commit packet is never split. Outside one, deletes go first, because a commit
  // starts only once every earlier delete has reached egress.
  beat_t queue [QUEUE_DEPTH];
  logic [$clog2(QUEUE_DEPTH)-1:0] queue_head;
  logic [$clog2(QUEUE_DEPTH)-1:0] queue_tail;
  logic [$clog2(QUEUE_DEPTH):0] queue_count;
  logic queue_space;
  logic queue_push;
  logic queue_pop;
  logic commit_open;
  logic take_record;
  logic take_deletes;
  logic take_reject;
  beat_t incoming;

  assign queue_space = queue_count != ($clog2(QUEUE_DEPTH)+1)'(QUEUE_DEPTH);
  assign record_ready = queue_space && (commit_open || !first_found);
  assign reject_ready = queue_space && !commit_open && !first_found && !record_valid;
  assign take_record = record_valid && record_ready;
  assign take_deletes = queue_space && !commit_open && first_found;
  assign take_reject = reject_valid && reject_ready;
  assign queue_push = take_record || take_deletes || take_reject;

  always_comb begin
    held_taken = '0;
    if (take_deletes) begin
      held_taken[first_bank] = 1'b1;
      if (second_found) begin
        held_taken[second_bank] = 1'b1;
      end
    end
  end

  always_comb begin
    if (take_record) begin
      incoming = '{first: !commit_open, last: record_last, data: record_pair};
    end else if (take_deletes) begin
      incoming = '{first: 1'b0, last: 1'b1, data: {second_delete, first_delete}};
    end else begin
      incoming = '{first: 1'b0, last: 1'b1, data: {128'b0, reject_record}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_open <= 1'b0;
    end else if (take_record) begin
      commit_open <= !record_last;
    end
  end

  // output queue
  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= incoming;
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
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + ($clog2(QUEUE_DEPTH)+1)'(queue_push)
                                 - ($clog2(QUEUE_DEPTH)+1)'(queue_pop);
    end
  end

  // output registers
  // book_tready is registered at its pin, so whether a beat left is known one cycle
  // late. Two output registers alternate: the pins show the second one as soon as
  // the registered ready reports that the first one left, and a register is refilled
  // only once it is known to be free.
  logic ready_seen;
  logic shown_valid;
  logic shown_slot;
  logic moved;
  logic show;
  logic other_free;
  logic [1:0] out_valid;
  logic [1:0] out_last;
  logic [1:0] out_first;
  logic [255:0] out_data [2];

  always_ff @(posedge clk) begin
    ready_seen <= book_tready;
  end

  assign moved = shown_valid && ready_seen;
  assign show = shown_valid ? shown_slot ^ ready_seen : !shown_slot;
  assign other_free = !out_valid[!show] || moved;
  assign queue_pop = other_free && queue_count != '0;

  assign book_tvalid = out_valid[show];
  assign book_tdata = out_data[show];
  assign book_tlast = out_last[show];
  assign record_sent = moved && out_first[shown_slot];

  always_ff @(posedge clk) begin
    if (rst_port) begin
      out_valid <= '0;
      out_last <= '0;
      shown_valid <= 1'b0;
      shown_slot <= 1'b0;
    end else begin
      shown_valid <= out_valid[show];
      shown_slot <= show;
      if (other_free) begin
        out_valid[!show] <= queue_count != '0;
      end
      if (queue_pop) begin
        out_last[!show] <= queue[queue_head].last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      out_data[!show] <= queue[queue_head].data;
      out_first[!show] <= queue[queue_head].first;
    end
  end

endmodule
