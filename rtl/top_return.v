module top_return (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [31:0] link_data,
  input  wire        link_valid,
  output reg  [31:0] return_data,
  output reg         return_valid
);

  reg [31:0] stage_data;
  reg        stage_valid;

  always @(posedge clk) begin
    stage_data <= link_data;
    return_data <= stage_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      stage_valid <= link_valid;
      return_valid <= stage_valid;
    end
  end

endmodule
