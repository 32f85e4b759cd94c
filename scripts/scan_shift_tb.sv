`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // walking one, a run of zeros and an alternating tail, each chain a cycle behind the last,
  // so that a chain of the wrong length, polarity or order shows on its own output
  localparam int RUN = LONGEST + 8;
  localparam int CYCLES = 3 * LONGEST + 64;

  logic         clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         quote_tready;
  logic         exec_req_ready;
  logic         exec_grant_valid;
  logic [31:0]  exec_grant_data;
  logic         book_tvalid;
  logic [255:0] book_tdata;
  logic         book_tlast;
  logic         trip_valid;
  logic [63:0]  trip_data;

  always #5 clk = ~clk;

  pelmo_mmp dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .tick             (1'b0),
    .quote_tvalid     (1'b0),
    .quote_tdata      ('0),
    .quote_tlast      (1'b0),
    .quote_tready     (quote_tready),
    .exec_req_valid   (1'b0),
    .exec_req_data    ('0),
    .exec_req_ready   (exec_req_ready),
    .exec_grant_valid (exec_grant_valid),
    .exec_grant_data  (exec_grant_data),
    .book_tvalid      (book_tvalid),
    .book_tdata       (book_tdata),
    .book_tlast       (book_tlast),
    .book_tready      (1'b1),
    .trip_valid       (trip_valid),
    .trip_data        (trip_data),
    .trip_ready       (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  function automatic logic pattern(int chain, int cycle);
    int step;
    step = cycle - chain;
    if (step < 0) return 1'b0;
    if (step == 0) return 1'b1;
    if (step <= RUN) return 1'b0;
    return step[0];
  endfunction

  int errors [CHAINS];
  int first_error [CHAINS];
  logic expected;
  int failed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first_error[chain] = -1;
      scan_in[chain] = pattern(chain, 0);
    end

    // bit n enters at rising edge n and reaches scan_out after edge n + LENGTH - 1
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          expected = pattern(chain, cycle - LENGTH[chain] + 1) ^ INVERT[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) first_error[chain] = cycle;
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle + 1);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("PASS chain %0d: %0d flops, %0d bits compared, %s", chain, LENGTH[chain],
                 CYCLES - LENGTH[chain] + 1, INVERT[chain] ? "inverted" : "true");
      end else begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first after edge %0d",
                 chain, LENGTH[chain], errors[chain], CYCLES - LENGTH[chain] + 1, first_error[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
