module shaper_compress #(
  parameter WIDTH = 34
) (
  input  wire [WIDTH-1:0] first,
  input  wire [WIDTH-1:0] second,
  input  wire [WIDTH-1:0] third,
  output wire [WIDTH-1:0] sum,
  output wire [WIDTH-1:0] carry
);

  wire [WIDTH-1:0] majority = (first & second) | (first & third) | (second & third);

  assign sum = first ^ second ^ third;
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
