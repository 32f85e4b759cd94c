`timescale 1ns/1ps

module reset_tb;

  // the interface's reset: at least 8 cycles low, outputs settled by the fourth rising edge
  // after rst_n falls, readys up together within 400 cycles of its rise
  localparam int RESET_CYCLES = 8;
  localparam int SETTLED_EDGE = 4;
  localparam int READY_BOUND = 400;
  localparam int AFTER_READY = 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         quote_tready;
  logic         exec_req_ready;
  logic         exec_grant_valid;
  logic [31:0]  exec_grant_data;
  logic         book_tvalid;
  logic [255:0] book_tdata;
  logic         book_tlast;
  logic         trip_valid;
  logic [63:0]  trip_data;
  logic [15:0]  scan_out;

  always #0.4705 clk = ~clk;

  // every other input idle, from time 0
  pelmo_mmp dut (
    .clk              (clk),
    .rst_n            (rst_n),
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
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  logic [5:0] control;
  assign control = {quote_tready, exec_req_ready, exec_grant_valid, book_tvalid, book_tlast, trip_valid};
  string names [6] = '{"quote_tready", "exec_req_ready", "exec_grant_valid", "book_tvalid", "book_tlast", "trip_valid"};

  int edges_since_fall = 0;
  int cycles_since_rise = -1;
  int ready_cycle = -1;
  int checked = 0;
  int errors = 0;
  int unknown_before = 0;

  // each fault is counted by its text, with the edge at which it was first seen
  int fault_count [string];
  int fault_edge [string];

  task automatic fault(string text);
    errors++;
    if (!fault_count.exists(text)) begin
      fault_count[text] = 0;
      fault_edge[text] = edges_since_fall;
    end
    fault_count[text]++;
  endtask

  always @(posedge clk) begin
    edges_since_fall++;
    if (cycles_since_rise >= 0) cycles_since_rise++;
  end

  // sampled mid-cycle, once the outputs of the last edge have settled
  always @(negedge clk) begin
    if (edges_since_fall < SETTLED_EDGE && $isunknown(control)) begin
      unknown_before++;
    end
    if (edges_since_fall >= SETTLED_EDGE) begin
      checked++;
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        if ($isunknown(control[5 - bit_index])) fault({names[bit_index], " is unknown"});
      end
      if (exec_grant_valid === 1'b1 || book_tvalid === 1'b1 || trip_valid === 1'b1) begin
        fault("a valid output is high with no traffic");
      end
      if (ready_cycle < 0 && (quote_tready === 1'b1 || exec_req_ready === 1'b1)) begin
        if (cycles_since_rise < 0) fault("a ready output is high during reset");
        else if (!(quote_tready === 1'b1 && exec_req_ready === 1'b1)) fault("the ready outputs do not rise together");
        else ready_cycle = cycles_since_rise;
      end else if (ready_cycle >= 0 && !(quote_tready === 1'b1 && exec_req_ready === 1'b1)) begin
        fault("a ready output falls again with no traffic");
      end
    end
  end

  initial begin
    // the minimum reset from power-up, with every register unknown
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    cycles_since_rise = 0;

    while (ready_cycle < 0 && cycles_since_rise <= READY_BOUND) @(negedge clk);
    if (ready_cycle < 0) fault($sformatf("the ready outputs are not up %0d cycles after rst_n rose", READY_BOUND));
    repeat (AFTER_READY) @(negedge clk);

    $display("control outputs checked in %0d cycles, readys up %0d cycles after rst_n rose, %0d cycles with an unknown output before the fourth edge",
             checked, ready_cycle, unknown_before);
    foreach (fault_count[text]) begin
      $display("FAIL %s: %0d cycles, first after edge %0d of the reset", text, fault_count[text], fault_edge[text]);
    end
    if (errors > 0) begin
      $error("reset: %0d faults", errors);
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
