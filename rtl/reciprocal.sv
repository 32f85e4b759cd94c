module reciprocal
  import pelmo_pkg::*;
(
  input  logic [SIZE_W-1:0]  size,
  output logic [RECIP_W-1:0] recip
);

  logic [3:0] leading;
  logic [5:0] table_index;
  logic [RECIP_W-1:0] table_values [64];
  logic [RECIP_W-1:0] quotient;

  // leading one
  always_comb begin
    leading = '0;
    for (int i = 0; i < SIZE_W; i++) begin
      if (size[i]) begin
        leading = 4'(i);
      end
    end
  end

  // seven leading bits, leading one at bit 6 and dropped
  always_comb begin
    if (leading > 4'd6) begin
      table_index = 6'(size >> (leading - 4'd6));
    end else begin
      table_index = 6'(size << (4'd6 - leading));
    end
  end

  // floor(2^21 / m) for m = 64 to 127, folded to constants
  for (genvar index = 0; index < 64; index++) begin : g_table
    assign table_values[index] = RECIP_W'((1 << 21) / (64 + index));
  end

  assign quotient = table_values[table_index];
  assign recip = (size == '0) ? '0 : quotient >> leading;

endmodule
