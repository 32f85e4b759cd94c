module exec_pipeline
  import pelmo_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_port,
  input  logic scan_en,

  input  logic exec_req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] exec_req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic exec_req_ready,
  output logic exec_grant_valid,
  output logic [31:0] exec_grant_data,

  input  logic issue_hold,
  input  logic [15:0] bank_busy,
  input  logic port_close,
  input  logic ready_enable,
  input  logic trip_queue_full,
  input  logic decrement_full,
  output logic port_empty,
  output logic pipe_empty,
  output logic pipe_decided,

  output exec_read_t bank_read,
  input  slot_t bank_rdata,
  output exec_write_t bank_write,

  output logic prot_issue_valid,
  output logic [MAKER_W-1:0] prot_issue_maker,
  input  logic [TICK_W-1:0] tick_now,
  output logic check_valid,
  output logic [MAKER_W-1:0] check_maker,
  output logic check_slot_ok,
  output logic [SIZE_W-1:0] check_qty,
  output logic [CUM_W-1:0] check_pct,
  output logic [1:0] check_series,
  output logic [BUCKET_W-1:0] check_old_bucket,
  output logic [TAG_W-1:0] check_tag,
  input  logic prot_refuse,
  input  logic prot_trip
);

  // request fields in the order of exec_req_data
  typedef struct packed {
    logic [SIZE_W-1:0] qty;
    logic [PRICE_W-1:0] price;
    logic side;
    logic [SLOT_W-1:0] slot;
    logic [MAKER_W-1:0] maker;
    logic [TAG_W-1:0] tag;
  } request_t;

  localparam int REQUEST_W = $bits(request_t);

  // port buffer
  request_t buffer_first;
  request_t buffer_second;
  logic [1:0] buffer_count;
  logic [1:0] buffer_count_next;
  logic write_pointer;
  logic read_pointer;
  logic push;
  logic pop;
  request_t head;
  logic first_clk;
  logic second_clk;

  assign push = exec_req_valid && exec_req_ready;
  assign head = read_pointer ? buffer_second : buffer_first;
  assign buffer_count_next = buffer_count + {1'b0, push} - {1'b0, pop};
  assign port_empty = buffer_count == 2'd0;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (push && !write_pointer),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (push && write_pointer),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    buffer_first <= request_t'(exec_req_data[REQUEST_W-1:0]);
  end

  always_ff @(posedge second_clk) begin
    buffer_second <= request_t'(exec_req_data[REQUEST_W-1:0]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // port_close follows the tick pin within the same cycle, so it enters the
  // ready flop here and ready falls in the cycle after the tick.
  always_ff @(posedge clk) begin
    if (rst_port || rst) begin
      exec_req_ready <= 1'b0;
    end else begin
      exec_req_ready <= ready_enable && !port_close && buffer_count_next != 2'd2;
    end
  end

  // pipeline registers, stage n loaded at edge I+n
  logic [4:0] stage_valid;
  request_t issue_request;
  request_t bank_request;
  request_t return_request;
  logic issue_bank_exists;
  logic bank_bank_exists;
  logic return_bank_exists;
  slot_t return_slot;

  logic [TAG_W-1:0] check_request_tag;
  logic [MAKER_W-1:0] check_request_maker;
  logic [SLOT_W-1:0] check_slot;
  logic [SIZE_W-1:0] check_request_qty;
  logic [2:0] check_status;
  logic [CUM_W-1:0] check_percentage;
  logic [1:0] check_series_action;
  logic [BUCKET_W-1:0] check_bucket;
  slot_t check_image;

  // issue hazards
  logic slot_hazard;
  logic bank_hazard;
  logic write_next;

  assign slot_hazard = (stage_valid[0] && issue_request.slot == head.slot)
                    || (stage_valid[1] && bank_request.slot == head.slot)
                    || (stage_valid[2] && return_request.slot == head.slot)
                    || (stage_valid[3] && check_slot == head.slot);

  // the execution issued four cycles ago writes back in the cycle that this read would use
  assign bank_hazard = write_next && check_slot[BANK_W-1:0] == head.slot[BANK_W-1:0];

  assign pop = buffer_count != 2'd0
            && !issue_hold
            && !bank_busy[head.slot[BANK_W-1:0]]
            && !trip_queue_full
            && !decrement_full
            && !slot_hazard
            && !bank_hazard;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[3:0], pop};
    end
  end

  // issue
  logic issue_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_request <= head;
  end

  assign issue_bank_exists = {1'b0, issue_request.slot[BANK_W-1:0]} < (BANK_W+1)'(NUM_BANKS);

  assign bank_read.valid = stage_valid[0] && issue_bank_exists;
  assign bank_read.bank = issue_request.slot[BANK_W-1:0];
  assign bank_read.row = issue_request.slot[SLOT_W-1:BANK_W];

  assign prot_issue_valid = stage_valid[0];
  assign prot_issue_maker = issue_request.maker;

  // bank
  logic bank_clk;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_request <= issue_request;
    bank_bank_exists <= issue_bank_exists;
  end

  // return
  logic return_clk;

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_request <= bank_request;
    return_bank_exists <= bank_bank_exists;
    return_slot <= bank_rdata;
  end

  // check 1: slot
  side_t side;
  logic stale;
  logic price_wrong;
  logic quantity_wrong;
  logic [2:0] slot_status;

  assign side = return_request.side ? return_slot.ask : return_slot.bid;
  assign stale = !return_bank_exists
              || !return_slot.valid
              || return_slot.maker != return_request.maker
              || side.quoted == '0;
  assign price_wrong = side.price != return_request.price;
  assign quantity_wrong = return_request.qty == '0 || return_request.qty > side.remaining;

  always_comb begin
    if (stale) begin
      slot_status = STATUS_STALE;
    end else if (price_wrong) begin
      slot_status = STATUS_PRICE;
    end else if (quantity_wrong) begin
      slot_status = STATUS_QUANTITY;
    end else begin
      slot_status = STATUS_GRANTED;
    end
  end

  // check 1: percentage increment
  logic [SIZE_W+RECIP_W-1:0] product;

  assign product = (SIZE_W+RECIP_W)'(return_request.qty) * (SIZE_W+RECIP_W)'(side.recip);

  // check 1: series action
  logic [TICK_W-1:0] age;
  logic [1:0] series_action;

  assign age = tick_now - return_slot.stamp;

  always_comb begin
    if (!return_slot.stamp_valid || age >= TICK_W'(16)) begin
      series_action = SERIES_NEW;
    end else if (age == '0) begin
      series_action = SERIES_SAME;
    end else begin
      series_action = SERIES_MOVE;
    end
  end

  // check 1: write-back image
  slot_t image;

  always_comb begin
    image = return_slot;
    image.stamp = tick_now;
    image.stamp_valid = 1'b1;
    if (return_request.side) begin
      image.ask.remaining = return_slot.ask.remaining - return_request.qty;
    end else begin
      image.bid.remaining = return_slot.bid.remaining - return_request.qty;
    end
  end

  logic check_clk;

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_request_tag <= return_request.tag;
    check_request_maker <= return_request.maker;
    check_slot <= return_request.slot;
    check_request_qty <= return_request.qty;
    check_status <= slot_status;
    check_percentage <= CUM_W'(product >> 4);
    check_series_action <= series_action;
    check_bucket <= return_slot.stamp[BUCKET_W-1:0];
    check_image <= image;
  end

  assign check_valid = stage_valid[3];
  assign check_maker = check_request_maker;
  assign check_slot_ok = check_status == STATUS_GRANTED;
  assign check_qty = check_request_qty;
  assign check_pct = check_percentage;
  assign check_series = check_series_action;
  assign check_old_bucket = check_bucket;
  assign check_tag = check_request_tag;

  // check 2 and grant
  logic [2:0] grant_status;
  logic granted;

  assign grant_status = prot_refuse ? STATUS_MAKER : check_status;
  assign granted = grant_status == STATUS_GRANTED;
  assign write_next = stage_valid[3] && granted;

  always_ff @(posedge clk) begin
    if (rst_port || rst) begin
      exec_grant_valid <= 1'b0;
      exec_grant_data <= '0;
    end else begin
      exec_grant_valid <= stage_valid[3];
      exec_grant_data <= {2'b00, granted ? check_request_qty : SIZE_W'(0), prot_trip, grant_status, check_request_tag};
    end
  end

  // write-back
  logic write_valid;
  logic [SLOT_W-1:0] write_slot;
  slot_t write_image;
  logic write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_next;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (stage_valid[3] && check_status == STATUS_GRANTED),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_slot <= check_slot;
    write_image <= check_image;
  end

  assign bank_write.valid = write_valid;
  assign bank_write.bank = write_slot[BANK_W-1:0];
  assign bank_write.row = write_slot[SLOT_W-1:BANK_W];
  assign bank_write.data = write_image;

  assign pipe_empty = stage_valid == 5'd0;
  assign pipe_decided = stage_valid[3:0] == 4'd0;

endmodule
