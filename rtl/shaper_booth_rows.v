module shaper_booth_rows #(
  parameter IN_WIDTH = 17,
  parameter WIDTH = 34
) (
  input  wire [IN_WIDTH-1:0] multiplicand,
  input  wire [23:0]         digits,
  input  wire [2:0]          offset,
  output wire [WIDTH-1:0]    sum,
  output wire [WIDTH-1:0]    carry
);

  // Each row is the chosen multiple, inverted when negative, with its sign bit inverted as well.
  // That keeps a row IN_WIDTH+1 bits wide with no sign extension, and BIAS pays the inversions back.
  localparam ROW = IN_WIDTH + 1;

  function [WIDTH-1:0] bias;
    input integer unused;
    integer k;
    begin
      bias = {WIDTH{1'b0}};
      for (k = 0; k < 8; k = k + 1)
        bias = bias - ({{(WIDTH-1){1'b0}}, 1'b1} << (ROW - 1 + 2 * k));
    end
  endfunction

  localparam [WIDTH-1:0] BIAS = bias(0);

  wire [ROW-1:0]     single = {multiplicand[IN_WIDTH-1], multiplicand};
  wire [ROW-1:0]     double = {multiplicand, 1'b0};
  wire [9*WIDTH-1:0] rows;

  // the +1 of a negative digit k rides in the free bits [2k+1:2k] of row k+1
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : product
      wire one = digits[3*k];
      wire two = digits[3*k+1];
      wire negative = digits[3*k+2];
      wire [ROW-1:0] chosen = ({ROW{one}} & single) | ({ROW{two}} & double);
      wire [ROW-1:0] signed_row = chosen ^ {ROW{negative}};
      wire [WIDTH-1:0] field = {{(WIDTH-ROW){1'b0}}, ~signed_row[ROW-1], signed_row[ROW-2:0]};
      wire [WIDTH-1:0] shifted = field << (2 * k);
      if (k == 0) begin : first
        assign rows[WIDTH-1:0] = shifted;
      end else begin : other
        wire [WIDTH-1:0] correction = {{(WIDTH-1){1'b0}}, digits[3*k-1]} << (2 * k - 2);
        assign rows[k*WIDTH +: WIDTH] = shifted | correction;
      end
    end
  endgenerate

  // last correction and the caller's offset, both in units of 2**14, next to the bias
  wire [2:0] low_terms = offset + {2'b00, digits[23]};
  assign rows[8*WIDTH +: WIDTH] = BIAS | {{(WIDTH-17){1'b0}}, low_terms, 14'd0};

  // nine rows to two
  wire [WIDTH-1:0] sum1a;
  wire [WIDTH-1:0] carry1a;
  wire [WIDTH-1:0] sum1b;
  wire [WIDTH-1:0] carry1b;
  wire [WIDTH-1:0] sum1c;
  wire [WIDTH-1:0] carry1c;
  wire [WIDTH-1:0] sum2a;
  wire [WIDTH-1:0] carry2a;
  wire [WIDTH-1:0] sum2b;
  wire [WIDTH-1:0] carry2b;
  wire [WIDTH-1:0] sum3;
  wire [WIDTH-1:0] carry3;

  shaper_compress #(.WIDTH(WIDTH)) u_level1a (.first(rows[0*WIDTH +: WIDTH]), .second(rows[1*WIDTH +: WIDTH]), .third(rows[2*WIDTH +: WIDTH]), .sum(sum1a), .carry(carry1a));
  shaper_compress #(.WIDTH(WIDTH)) u_level1b (.first(rows[3*WIDTH +: WIDTH]), .second(rows[4*WIDTH +: WIDTH]), .third(rows[5*WIDTH +: WIDTH]), .sum(sum1b), .carry(carry1b));
  shaper_compress #(.WIDTH(WIDTH)) u_level1c (.first(rows[6*WIDTH +: WIDTH]), .second(rows[7*WIDTH +: WIDTH]), .third(rows[8*WIDTH +: WIDTH]), .sum(sum1c), .carry(carry1c));
  shaper_compress #(.WIDTH(WIDTH)) u_level2a (.first(sum1a), .second(carry1a), .third(sum1b), .sum(sum2a), .carry(carry2a));
  shaper_compress #(.WIDTH(WIDTH)) u_level2b (.first(carry1b), .second(sum1c), .third(carry1c), .sum(sum2b), .carry(carry2b));
  shaper_compress #(.WIDTH(WIDTH)) u_level3 (.first(sum2a), .second(carry2a), .third(sum2b), .sum(sum3), .carry(carry3));
  shaper_compress #(.WIDTH(WIDTH)) u_level4 (.first(sum3), .second(carry3), .third(carry2b), .sum(sum), .carry(carry));

endmodule
