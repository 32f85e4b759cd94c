module message_stage
  import pelmo_pkg::*;
(
  input  logic                    clk,

  input  logic                    write_even,
  input  logic                    write_odd,
  input  logic [STAGE_ADDR_W-1:0] write_addr,
  input  staged_entry_t           write_even_data,
  input  staged_entry_t           write_odd_data,

  input  logic                    read_enable,
  input  logic [STAGE_ADDR_W-1:0] read_addr,
  output staged_entry_t           read_even_data,
  output staged_entry_t           read_odd_data
);

  // even entries
  sram_1r1w_64x64 u_even (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_even_data),
    .write_enable (write_even),
    .write_addr   (write_addr),
    .write_data   (write_even_data)
  );

  // odd entries
  sram_1r1w_64x64 u_odd (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_odd_data),
    .write_enable (write_odd),
    .write_addr   (write_addr),
    .write_data   (write_odd_data)
  );

endmodule
