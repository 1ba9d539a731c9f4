module link_noise (
  input  wire        clk,
  input  wire        load,
  input  wire [63:0] seed,
  input  wire        call,
  output reg  [31:0] sample
);

  // xorshift64, advanced before use
  reg  [63:0] state;
  wire [63:0] step13 = state ^ (state << 13);
  wire [63:0] step7 = step13 ^ (step13 >> 7);
  wire [63:0] advanced = step7 ^ (step7 << 17);

  always @(posedge clk) begin
    if (load)
      state <= (seed == 64'd0) ? 64'h9e3779b97f4a7c15 : seed;
    else if (call)
      state <= advanced;
  end

  // radius index: leading zeros and the five bits after the leading one
  // a zero radius word shifts by 15 and lands on index 480, as the table expects
  wire [15:0] uniform = state[63:48];
  wire        zeros8 = (uniform[15:8] == 8'd0);
  wire [15:0] shifted8 = zeros8 ? {uniform[7:0], 8'd0} : uniform;
  wire        zeros4 = (shifted8[15:12] == 4'd0);
  wire [15:0] shifted4 = zeros4 ? {shifted8[11:0], 4'd0} : shifted8;
  wire        zeros2 = (shifted4[15:14] == 2'd0);
  wire [15:0] shifted2 = zeros2 ? {shifted4[13:0], 2'd0} : shifted4;
  wire        zeros1 = ~shifted2[15];
  wire [15:0] normalized = zeros1 ? {shifted2[14:0], 1'b0} : shifted2;

  // angle: quarter and position in the quarter-wave table
  wire [1:0] quarter = state[47:46];
  wire [5:0] position = state[45:40];

  reg [8:0] radius_index;
  reg [5:0] cosine_index;
  reg [5:0] sine_index;
  reg       cosine_negative;
  reg       sine_negative;

  always @(posedge clk) begin
    radius_index <= {zeros8, zeros4, zeros2, zeros1, normalized[14:10]};
    cosine_index <= quarter[0] ? position : ~position;
    sine_index <= quarter[0] ? ~position : position;
    cosine_negative <= quarter[1] ^ quarter[0];
    sine_negative <= quarter[1];
  end

  // table look-up and multiplier digits
  wire [14:0] radius_value;
  wire [15:0] cosine_value;
  wire [15:0] sine_value;
  wire [23:0] cosine_digits_next;
  wire [23:0] sine_digits_next;
  noise_radius_rom u_radius (.index(radius_index), .radius(radius_value));
  noise_sine_rom u_cosine (.index(cosine_index), .sine(cosine_value));
  noise_sine_rom u_sine (.index(sine_index), .sine(sine_value));
  shaper_booth_encode u_encode_cosine (.value(cosine_value), .negate(cosine_negative), .digits(cosine_digits_next));
  shaper_booth_encode u_encode_sine (.value(sine_value), .negate(sine_negative), .digits(sine_digits_next));

  reg [14:0] radius;
  reg [23:0] cosine_digits;
  reg [23:0] sine_digits;

  always @(posedge clk) begin
    radius <= radius_value;
    cosine_digits <= cosine_digits_next;
    sine_digits <= sine_digits_next;
  end

  // products to carry-save rows, with the rounding 2**14
  wire [31:0] in_phase_sum_next;
  wire [31:0] in_phase_carry_next;
  wire [31:0] quadrature_sum_next;
  wire [31:0] quadrature_carry_next;
  shaper_booth_rows #(.IN_WIDTH(16), .WIDTH(32)) u_rows_in_phase (.multiplicand({1'b0, radius}), .digits(cosine_digits), .offset(3'd1), .sum(in_phase_sum_next), .carry(in_phase_carry_next));
  shaper_booth_rows #(.IN_WIDTH(16), .WIDTH(32)) u_rows_quadrature (.multiplicand({1'b0, radius}), .digits(sine_digits), .offset(3'd1), .sum(quadrature_sum_next), .carry(quadrature_carry_next));

  reg [31:0] in_phase_sum;
  reg [31:0] in_phase_carry;
  reg [31:0] quadrature_sum;
  reg [31:0] quadrature_carry;

  always @(posedge clk) begin
    in_phase_sum <= in_phase_sum_next;
    in_phase_carry <= in_phase_carry_next;
    quadrature_sum <= quadrature_sum_next;
    quadrature_carry <= quadrature_carry_next;
  end

  // final adders; the results stay within 16 bits
  wire [31:0] in_phase = in_phase_sum + in_phase_carry;
  wire [31:0] quadrature = quadrature_sum + quadrature_carry;

  always @(posedge clk) begin
    sample <= {in_phase[30:15], quadrature[30:15]};
  end

endmodule
