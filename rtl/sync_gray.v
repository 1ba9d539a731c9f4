module sync_gray #(
  parameter WIDTH = 3
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  genvar index;

  generate
    for (index = 0; index < WIDTH; index = index + 1) begin : bit_sync
      sync_2ff u_sync (
        .clk (clk),
        .d   (d[index]),
        .q   (q[index])
      );
    end
  endgenerate

endmodule
