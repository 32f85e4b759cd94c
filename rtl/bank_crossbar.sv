module bank_crossbar
  import pelmo_pkg::*;
#(
  parameter int NUM_BANKS = 16
)
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  exec_read_t           bank_read,
  output slot_t                bank_rdata,
  input  exec_write_t          bank_write,

  input  commit_op_t           port_a,
  input  commit_op_t           port_b,
  output logic [NUM_BANKS-1:0] commit_done,

  input  walk_op_t             walk_op,
  output logic [NUM_BANKS-1:0] walk_ack,

  output logic [NUM_BANKS-1:0]               delete_valid,
  output logic [NUM_BANKS-1:0][ROW_W-1:0]    delete_row,
  output logic [NUM_BANKS-1:0][MAKER_W-1:0]  delete_maker,
  input  logic [NUM_BANKS-1:0]               delete_ready
);

  // commit and walk operations, registered at the hub
  commit_op_t port_a_reg;
  commit_op_t port_b_reg;
  walk_op_t   walk_reg;
  logic       port_a_clk;
  logic       port_b_clk;
  logic       walk_clk;

  clock_gate u_port_a_gate (
    .clk         (clk),
    .enable      (rst || port_a.valid || port_a_reg.valid),
    .test_enable (scan_en),
    .gated_clk   (port_a_clk)
  );

  clock_gate u_port_b_gate (
    .clk         (clk),
    .enable      (rst || port_b.valid || port_b_reg.valid),
    .test_enable (scan_en),
    .gated_clk   (port_b_clk)
  );

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (rst || walk_op.valid || walk_reg.valid),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge port_a_clk) begin
    port_a_reg <= port_a;
    if (rst) begin
      port_a_reg.valid <= 1'b0;
    end
  end

  always_ff @(posedge port_b_clk) begin
    port_b_reg <= port_b;
    if (rst) begin
      port_b_reg.valid <= 1'b0;
    end
  end

  // walk fields hold for the whole row, so the register loads only around a start
  always_ff @(posedge walk_clk) begin
    walk_reg <= walk_op;
    if (rst) begin
      walk_reg.valid <= 1'b0;
    end
  end

  // bank slices
  slot_t                rdata_by_bank [16];
  logic [NUM_BANKS-1:0] bank_commit_done;
  logic [NUM_BANKS-1:0] bank_walk_ack;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    slot_bank #(
      .BANK (bank)
    ) u_bank (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .exec_read    (bank_read),
      .exec_write   (bank_write),
      .read_data    (rdata_by_bank[bank]),
      .commit_a     (port_a_reg),
      .commit_b     (port_b_reg),
      .commit_done  (bank_commit_done[bank]),
      .walk_op      (walk_reg),
      .walk_ack     (bank_walk_ack[bank]),
      .delete_valid (delete_valid[bank]),
      .delete_maker (delete_maker[bank]),
      .delete_ready (delete_ready[bank])
    );

    assign delete_row[bank] = walk_reg.row;
  end

  for (genvar bank = NUM_BANKS; bank < 16; bank++) begin : g_absent
    assign rdata_by_bank[bank] = '0;
  end

  // read return, muxed by the bank read at the last edge
  logic [BANK_W-1:0] read_bank;

  always_ff @(posedge clk) begin
    if (bank_read.valid) begin
      read_bank <= bank_read.bank;
    end
  end

  assign bank_rdata = rdata_by_bank[read_bank];

  // a bank acknowledges a row only after egress has taken its delete
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_done <= '0;
      walk_ack <= '0;
    end else begin
      commit_done <= bank_commit_done;
      walk_ack <= bank_walk_ack;
    end
  end

endmodule
