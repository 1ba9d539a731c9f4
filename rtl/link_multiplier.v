module link_multiplier #(
  parameter B_WIDTH = 16,
  parameter WIDTH = 33
) (
  input  wire [15:0]        a,
  input  wire [B_WIDTH-1:0] b,
  output wire [WIDTH-1:0]   sum,
  output wire [WIDTH-1:0]   carry
);

  // signed a times signed b, left in carry-save form (sum + carry, modulo 2**WIDTH)
  wire [WIDTH-1:0]         extended = {{(WIDTH-16){a[15]}}, a};
  wire [B_WIDTH*WIDTH-1:0] rows;

  genvar j;
  generate
    for (j = 0; j < B_WIDTH - 1; j = j + 1) begin : g_row
      wire [WIDTH-1:0] shifted = extended << j;
      wire [WIDTH-1:0] row = b[j] ? shifted : {WIDTH{1'b0}};

      // the sign row is subtracted as its complement plus one, and the one goes into the
      // free bit 0 of row 1
      if (j == 1) begin : g_correction
        assign rows[j*WIDTH +: WIDTH] = {row[WIDTH-1:1], b[B_WIDTH-1]};
      end else begin : g_plain
        assign rows[j*WIDTH +: WIDTH] = row;
      end
    end
  endgenerate

  wire [WIDTH-1:0] sign_shifted = extended << (B_WIDTH - 1);

  assign rows[(B_WIDTH-1)*WIDTH +: WIDTH] = b[B_WIDTH-1] ? ~sign_shifted : {WIDTH{1'b0}};

  link_carry_save #(
    .ROWS  (B_WIDTH),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
