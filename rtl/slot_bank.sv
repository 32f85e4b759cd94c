module slot_bank
  import pelmo_pkg::*;
#(
  parameter int BANK = 0
)
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  exec_read_t         exec_read,
  input  exec_write_t        exec_write,
  output slot_t              read_data,

  input  commit_op_t         commit_a,
  input  commit_op_t         commit_b,
  output logic               commit_done,

  input  walk_op_t           walk_op,
  output logic               walk_ack,

  output logic               delete_valid,
  output logic [MAKER_W-1:0] delete_maker,
  input  logic               delete_ready
);

  // bank decode
  logic exec_read_valid;
  logic exec_write_valid;
  logic commit_a_valid;
  logic commit_b_valid;

  assign exec_read_valid = exec_read.valid && exec_read.bank == BANK_W'(BANK);
  assign exec_write_valid = exec_write.valid && exec_write.bank == BANK_W'(BANK);
  assign commit_a_valid = commit_a.valid && commit_a.bank == BANK_W'(BANK);
  assign commit_b_valid = commit_b.valid && commit_b.bank == BANK_W'(BANK);

  // commit fifo, two entries
  typedef struct packed {
    logic [ROW_W-1:0]   row;
    logic [MAKER_W-1:0] maker;
    logic               slot_valid;
    side_t              bid;
    side_t              ask;
  } entry_t;

  entry_t     fifo_entry [2];
  entry_t     entry_a;
  entry_t     entry_b;
  logic       fifo_head;
  logic [1:0] fifo_count;
  logic       fifo_pop;
  logic       place_a;
  logic       place_b;
  logic [1:0] entry_load;
  logic [1:0] entry_clk;
  entry_t     head;

  assign entry_a = '{row: commit_a.row, maker: commit_a.maker, slot_valid: commit_a.slot_valid, bid: commit_a.bid, ask: commit_a.ask};
  assign entry_b = '{row: commit_b.row, maker: commit_b.maker, slot_valid: commit_b.slot_valid, bid: commit_b.bid, ask: commit_b.ask};
  assign place_a = fifo_head ^ fifo_count[0];
  assign place_b = commit_a_valid ? !place_a : place_a;

  for (genvar index = 0; index < 2; index++) begin : g_entry
    assign entry_load[index] = (commit_a_valid && place_a == index) || (commit_b_valid && place_b == index);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    entry_t entry;

    always_ff @(posedge entry_clk[index]) begin
      if (commit_a_valid && place_a == index) begin
        entry <= entry_a;
      end else begin
        entry <= entry_b;
      end
    end

    assign fifo_entry[index] = entry;
  end

  assign head = fifo_entry[fifo_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head <= 1'b0;
      fifo_count <= 2'd0;
    end else begin
      fifo_head <= fifo_head ^ fifo_pop;
      fifo_count <= fifo_count + 2'(commit_a_valid) + 2'(commit_b_valid) - 2'(fifo_pop);
    end
  end

  // operation in flight
  logic             stage_read;
  logic             stage_hold;
  logic             op_walk;
  logic [ROW_W-1:0] op_row;
  logic             walk_pending;
  logic             walk_want;
  logic             port_free;
  logic             restart;

  assign port_free = !exec_read_valid && !exec_write_valid;
  assign restart = (stage_read || stage_hold) && exec_write_valid && exec_write.row == op_row;
  assign walk_want = walk_pending || walk_op.valid;

  // commit merge
  slot_t old_word;
  slot_t commit_word;
  logic  keep_record;

  assign old_word = read_data;
  assign keep_record = old_word.maker == head.maker && (old_word.valid || old_word.stamp_valid);

  always_comb begin
    commit_word = '0;
    commit_word.maker = head.maker;
    commit_word.valid = head.slot_valid;
    commit_word.bid = head.bid;
    commit_word.ask = head.ask;
    if (keep_record) begin
      commit_word.stamp = old_word.stamp;
      commit_word.stamp_valid = old_word.stamp_valid;
    end
  end

  // walk row merge
  slot_t             walk_word;
  logic              swept;
  logic              expired;
  logic              walk_delete;
  logic [TICK_W-1:0] age;

  assign swept = walk_op.sweep_mask[old_word.maker] && (old_word.valid || old_word.stamp_valid);
  assign age = walk_op.tick_now - old_word.stamp;
  assign expired = old_word.stamp_valid && age >= TICK_W'(16);
  assign walk_delete = swept && old_word.valid;

  always_comb begin
    walk_word = old_word;
    walk_word.stamp_valid = 1'b0;
    if (swept) begin
      walk_word = '0;
    end
  end

  slot_t merged_word;
  logic  merge_write;

  assign merged_word = op_walk ? walk_word : commit_word;
  assign merge_write = !op_walk || swept || expired;

  // held merge-write
  slot_t              hold_data;
  logic               hold_delete;
  logic [MAKER_W-1:0] hold_maker;
  logic               hold_load;
  logic               hold_clk;

  assign hold_load = stage_read && !restart && merge_write && !port_free;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= merged_word;
    hold_delete <= walk_delete;
    hold_maker <= old_word.maker;
  end

  // completion
  logic read_done;
  logic hold_done;
  logic start_commit;
  logic start_walk;
  logic clear_done;
  logic walk_done;
  logic delete_now;

  assign read_done = stage_read && !restart && (port_free || !merge_write);
  assign hold_done = stage_hold && !restart && port_free;
  assign start_commit = !stage_read && !stage_hold && port_free && fifo_count != 2'd0;
  assign start_walk = !stage_read && !stage_hold && port_free && fifo_count == 2'd0 && walk_want;
  assign clear_done = start_walk && walk_op.clear;
  assign walk_done = clear_done || (op_walk && (read_done || hold_done));
  assign fifo_pop = !op_walk && (read_done || hold_done);
  assign delete_now = (read_done && op_walk && walk_delete) || (hold_done && op_walk && hold_delete);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_read <= 1'b0;
      stage_hold <= 1'b0;
      walk_pending <= 1'b0;
      delete_valid <= 1'b0;
      commit_done <= 1'b0;
      walk_ack <= 1'b0;
    end else begin
      stage_read <= (start_commit || (start_walk && !walk_op.clear));
      stage_hold <= hold_load || (stage_hold && !restart && !port_free);
      walk_pending <= walk_want && !walk_done;
      delete_valid <= delete_now || (delete_valid && !delete_ready);
      commit_done <= fifo_pop;
      walk_ack <= (walk_done && !delete_now) || (delete_valid && delete_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (start_commit) begin
      op_walk <= 1'b0;
      op_row <= head.row;
    end else if (start_walk) begin
      op_walk <= 1'b1;
      op_row <= walk_op.row;
    end
  end

  always_ff @(posedge clk) begin
    if (delete_now) begin
      delete_maker <= stage_hold ? hold_maker : old_word.maker;
    end
  end

  // macro port, execution first
  logic               ram_ce;
  logic               ram_we;
  logic [ROW_W-1:0]   ram_addr;
  slot_t              ram_wdata;

  always_comb begin
    ram_ce = 1'b1;
    ram_we = 1'b0;
    ram_addr = op_row;
    ram_wdata = '0;
    if (exec_read_valid) begin
      ram_addr = exec_read.row;
    end else if (exec_write_valid) begin
      ram_we = 1'b1;
      ram_addr = exec_write.row;
      ram_wdata = exec_write.data;
    end else if (stage_hold) begin
      ram_we = 1'b1;
      ram_wdata = hold_data;
    end else if (stage_read) begin
      ram_ce = merge_write;
      ram_we = 1'b1;
      ram_wdata = merged_word;
    end else if (start_commit) begin
      ram_addr = head.row;
    end else if (start_walk) begin
      ram_we = walk_op.clear;
      ram_addr = walk_op.row;
    end else begin
      ram_ce = 1'b0;
    end
  end

  sram_sp_256x128 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (read_data)
  );

  // the pipeline keeps execution reads and write-backs of one bank apart
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(exec_read_valid && exec_write_valid));
      assert (3'(fifo_count) + 3'(commit_a_valid) + 3'(commit_b_valid) - 3'(fifo_pop) <= 3'd2);
    end
  end

endmodule
