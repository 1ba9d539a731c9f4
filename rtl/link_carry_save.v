module link_carry_save #(
  parameter ROWS = 3,
  parameter WIDTH = 33
) (
  input  wire [ROWS*WIDTH-1:0] rows,
  output wire [WIDTH-1:0]      sum,
  output wire [WIDTH-1:0]      carry
);

  // every 3:2 stage takes the three oldest rows of the pool and appends two, so the tree
  // fills level by level and its depth grows with the logarithm of the row count
  wire [WIDTH-1:0] pool [0:3*ROWS-5];

  genvar i;
  generate
    for (i = 0; i < ROWS; i = i + 1) begin : g_input
      assign pool[i] = rows[i*WIDTH +: WIDTH];
    end

    for (i = 0; i < ROWS - 2; i = i + 1) begin : g_stage
      wire [WIDTH-1:0] a = pool[3*i];
      wire [WIDTH-1:0] b = pool[3*i + 1];
      wire [WIDTH-1:0] c = pool[3*i + 2];
      wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);

      assign pool[ROWS + 2*i]     = a ^ b ^ c;
      assign pool[ROWS + 2*i + 1] = {majority[WIDTH-2:0], 1'b0};
    end
  endgenerate

  assign sum   = pool[3*ROWS - 6];
  assign carry = pool[3*ROWS - 5];

endmodule
