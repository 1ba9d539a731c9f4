module top_summer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [31:0] first_data,
  input  wire        first_valid,
  input  wire [31:0] second_data,
  input  wire        second_valid,
  input  wire [11:0] gain,
  output reg  [31:0] rx_data,
  output reg         rx_valid,
  output wire        saturation
);

  wire [31:0]        first_term;
  wire [31:0]        second_term;
  reg  signed [16:0] sum_i;
  reg  signed [16:0] sum_q;
  reg                sum_valid;
  wire signed [6:0]  gain_low;
  wire signed [6:0]  gain_high;
  reg  signed [23:0] low_i;
  reg  signed [23:0] high_i;
  reg  signed [23:0] low_q;
  reg  signed [23:0] high_q;
  reg                product_valid;
  wire signed [29:0] rounded_i;
  wire signed [29:0] rounded_q;
  reg  signed [21:0] shifted_i;
  reg  signed [21:0] shifted_q;
  reg                scaled_valid;
  wire               clip_i;
  wire               clip_q;
  wire [15:0]        result_i;
  wire [15:0]        result_q;

  // B0 takes the sticky flag from this register, so it must survive synthesis without a load
  (* keep *) reg     saturation_event;

  // sum, an invalid link adds zero
  assign first_term = first_valid ? first_data : 32'd0;
  assign second_term = second_valid ? second_data : 32'd0;

  always @(posedge clk) begin
    sum_i <= $signed({first_term[31], first_term[31:16]}) + $signed({second_term[31], second_term[31:16]});
    sum_q <= $signed({first_term[15], first_term[15:0]}) + $signed({second_term[15], second_term[15:0]});
  end

  // gain product in two halves
  assign gain_low = $signed({1'b0, gain[5:0]});
  assign gain_high = $signed({1'b0, gain[11:6]});

  always @(posedge clk) begin
    low_i <= sum_i * gain_low;
    high_i <= sum_i * gain_high;
    low_q <= sum_q * gain_low;
    high_q <= sum_q * gain_high;
  end

  // combine and round
  assign rounded_i = {{6{low_i[23]}}, low_i} + {high_i, 6'd0} + 30'sd128;
  assign rounded_q = {{6{low_q[23]}}, low_q} + {high_q, 6'd0} + 30'sd128;

  always @(posedge clk) begin
    shifted_i <= rounded_i[29:8];
    shifted_q <= rounded_q[29:8];
  end

  // saturate at the port
  assign clip_i = (shifted_i[21:15] != {7{shifted_i[15]}});
  assign clip_q = (shifted_q[21:15] != {7{shifted_q[15]}});
  assign result_i = clip_i ? {shifted_i[21], {15{~shifted_i[21]}}} : shifted_i[15:0];
  assign result_q = clip_q ? {shifted_q[21], {15{~shifted_q[21]}}} : shifted_q[15:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      product_valid <= 1'b0;
      scaled_valid <= 1'b0;
      rx_valid <= 1'b0;
      rx_data <= 32'd0;
      saturation_event <= 1'b0;
    end else begin
      sum_valid <= first_valid | second_valid;
      product_valid <= sum_valid;
      scaled_valid <= product_valid;
      rx_valid <= scaled_valid;
      rx_data <= scaled_valid ? {result_i, result_q} : 32'd0;
      saturation_event <= scaled_valid & (clip_i | clip_q);
    end
  end

  assign saturation = saturation_event;

endmodule
