module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_port,
  output logic rst
);

  // both edges of rst_n go through the synchronizer, with no asynchronous clear,
  // so every reset output changes only at a clock edge. keep these two flip-flops
  // out of the scan chains.
  logic sync_first;
  logic sync_second;
  logic core_reset;

  always_ff @(posedge clk) begin
    sync_first <= rst_n;
    sync_second <= sync_first;
  end

  assign rst_port = !sync_second;

  // core logic resets one cycle after the port registers
  always_ff @(posedge clk) begin
    core_reset <= rst_port;
  end

  assign rst = core_reset;

endmodule
