module shaper_butterfly (
  input  wire        clk,
  input  wire        forward,
  input  wire        spectrum,
  input  wire        half,
  input  wire [31:0] point_a,
  input  wire [31:0] point_b,
  input  wire [6:0]  twiddle_index,
  input  wire [15:0] spectrum_a,
  input  wire [15:0] spectrum_b,
  output reg  [31:0] result_a,
  output reg  [31:0] result_b
);

  function [15:0] saturate;
    input [19:0] value;
    begin
      if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111)
        saturate = value[15:0];
      else if (value[19])
        saturate = 16'h8000;
      else
        saturate = 16'h7fff;
    end
  endfunction

  // stage 1: sum and difference, coefficient digits
  wire [16:0] a_re = {point_a[31], point_a[31:16]};
  wire [16:0] a_im = {point_a[15], point_a[15:0]};
  wire [16:0] b_re = {point_b[31], point_b[31:16]};
  wire [16:0] b_im = {point_b[15], point_b[15:0]};

  // a + b + half as one adder with the carry-in in an extra low bit
  wire [17:0] sum_re_wide = {a_re, half} + {b_re, half};
  wire [17:0] sum_im_wide = {a_im, half} + {b_im, half};
  wire [16:0] sum_re = sum_re_wide[17:1];
  wire [16:0] sum_im = sum_im_wide[17:1];
  wire [19:0] sum_re_scaled = half ? {{4{sum_re[16]}}, sum_re[16:1]} : {{3{sum_re[16]}}, sum_re};
  wire [19:0] sum_im_scaled = half ? {{4{sum_im[16]}}, sum_im[16:1]} : {{3{sum_im[16]}}, sum_im};
  wire [15:0] sum_re_final = saturate(sum_re_scaled);
  wire [15:0] sum_im_final = saturate(sum_im_scaled);

  // a - b, plus one more when the spectrum stage halves: a + ~b + (1 + rounding)
  wire        rounding = spectrum & half;
  wire [17:0] difference_low = {16'd0, rounding, ~rounding};
  wire [17:0] difference_re_sum;
  wire [17:0] difference_re_carry;
  wire [17:0] difference_im_sum;
  wire [17:0] difference_im_carry;
  shaper_compress #(.WIDTH(18)) u_difference_re (.first({a_re[16], a_re}), .second(~{b_re[16], b_re}), .third(difference_low), .sum(difference_re_sum), .carry(difference_re_carry));
  shaper_compress #(.WIDTH(18)) u_difference_im (.first({a_im[16], a_im}), .second(~{b_im[16], b_im}), .third(difference_low), .sum(difference_im_sum), .carry(difference_im_carry));
  wire [17:0] difference_re = difference_re_sum + difference_re_carry;
  wire [17:0] difference_im = difference_im_sum + difference_im_carry;
  wire [19:0] difference_re_scaled = rounding ? {{3{difference_re[17]}}, difference_re[17:1]} : {{2{difference_re[17]}}, difference_re};
  wire [19:0] difference_im_scaled = rounding ? {{3{difference_im[17]}}, difference_im[17:1]} : {{2{difference_im[17]}}, difference_im};
  wire [15:0] difference_re_final = saturate(difference_re_scaled);
  wire [15:0] difference_im_final = saturate(difference_im_scaled);

  // multiplicands: a - b (forward), b (inverse), both outputs (spectrum)
  reg [16:0] multiplicand0_next;
  reg [16:0] multiplicand1_next;
  reg [16:0] multiplicand2_next;
  reg [16:0] multiplicand3_next;
  always @(*) begin
    if (spectrum) begin
      multiplicand0_next = {difference_re_final[15], difference_re_final};
      multiplicand1_next = {sum_re_final[15], sum_re_final};
      multiplicand2_next = {difference_im_final[15], difference_im_final};
      multiplicand3_next = {sum_im_final[15], sum_im_final};
    end else if (forward) begin
      multiplicand0_next = difference_re[16:0];
      multiplicand1_next = difference_im[16:0];
      multiplicand2_next = difference_im[16:0];
      multiplicand3_next = difference_re[16:0];
    end else begin
      multiplicand0_next = b_re;
      multiplicand1_next = b_im;
      multiplicand2_next = b_im;
      multiplicand3_next = b_re;
    end
  end

  // the twiddle index comes a cycle ahead of the points
  wire [31:0] twiddle_value;
  reg  [31:0] twiddle;
  reg         twiddle_zero;
  shaper_twiddle_rom u_twiddle (.index(twiddle_index), .twiddle(twiddle_value));

  always @(posedge clk) begin
    twiddle <= twiddle_value;
    twiddle_zero <= (twiddle_index == 7'd0);
  end

  // twiddle 0 is exactly one: digit 7 becomes +2, so the product is the operand times 2**15
  wire        unit = ~spectrum & twiddle_zero;
  // trees 0 and 2 take C or the spectrum of point b, trees 1 and 3 take Sn or that of point a
  wire [15:0] coefficient_b = spectrum ? spectrum_b : twiddle[31:16];
  wire [15:0] coefficient_a = spectrum ? spectrum_a : twiddle[15:0];
  wire [23:0] digits_b;
  wire [23:0] digits_a_plus;
  wire [23:0] digits_a_minus;
  shaper_booth_encode u_encode_b (.value(coefficient_b), .negate(1'b0), .digits(digits_b));
  shaper_booth_encode u_encode_a_plus (.value(coefficient_a), .negate(~forward & ~spectrum), .digits(digits_a_plus));
  shaper_booth_encode u_encode_a_minus (.value(coefficient_a), .negate(forward & ~spectrum), .digits(digits_a_minus));

  reg [16:0] multiplicand0;
  reg [16:0] multiplicand1;
  reg [16:0] multiplicand2;
  reg [16:0] multiplicand3;
  reg [23:0] digits02;
  reg [23:0] digits1;
  reg [23:0] digits3;
  reg [31:0] carried1;

  always @(posedge clk) begin
    multiplicand0 <= multiplicand0_next;
    multiplicand1 <= multiplicand1_next;
    multiplicand2 <= multiplicand2_next;
    multiplicand3 <= multiplicand3_next;
    digits02 <= unit ? 24'h400000 : digits_b;
    digits1 <= unit ? 24'd0 : digits_a_plus;
    digits3 <= unit ? 24'd0 : digits_a_minus;
    carried1 <= forward ? {sum_re_final, sum_im_final} : point_a;
  end

  // stage 2: partial products to carry-save rows
  // rounding 2**14, and 2**15 more when a forward stage halves after its twiddle
  wire [2:0] offset02 = (forward & ~spectrum) ? {1'b0, half, 1'b1} : 3'd1;
  wire [2:0] offset13 = spectrum ? 3'd1 : 3'd0;
  wire [33:0] sum0;
  wire [33:0] carry0;
  wire [33:0] sum1;
  wire [33:0] carry1;
  wire [33:0] sum2;
  wire [33:0] carry2;
  wire [33:0] sum3;
  wire [33:0] carry3;
  shaper_booth_rows #(.IN_WIDTH(17), .WIDTH(34)) u_rows0 (.multiplicand(multiplicand0), .digits(digits02), .offset(offset02), .sum(sum0), .carry(carry0));
  shaper_booth_rows #(.IN_WIDTH(17), .WIDTH(34)) u_rows1 (.multiplicand(multiplicand1), .digits(digits1), .offset(offset13), .sum(sum1), .carry(carry1));
  shaper_booth_rows #(.IN_WIDTH(17), .WIDTH(34)) u_rows2 (.multiplicand(multiplicand2), .digits(digits02), .offset(offset02), .sum(sum2), .carry(carry2));
  shaper_booth_rows #(.IN_WIDTH(17), .WIDTH(34)) u_rows3 (.multiplicand(multiplicand3), .digits(digits3), .offset(offset13), .sum(sum3), .carry(carry3));

  reg [33:0] row_sum0;
  reg [33:0] row_carry0;
  reg [33:0] row_sum1;
  reg [33:0] row_carry1;
  reg [33:0] row_sum2;
  reg [33:0] row_carry2;
  reg [33:0] row_sum3;
  reg [33:0] row_carry3;
  reg [31:0] carried2;

  always @(posedge clk) begin
    row_sum0 <= sum0;
    row_carry0 <= carry0;
    row_sum1 <= sum1;
    row_carry1 <= carry1;
    row_sum2 <= sum2;
    row_carry2 <= carry2;
    row_sum3 <= sum3;
    row_carry3 <= carry3;
    carried2 <= carried1;
  end

  // stage 3: final adders; the spectrum product keeps its four results apart
  wire [33:0] gate1 = spectrum ? 34'd0 : row_sum1;
  wire [33:0] gate1_carry = spectrum ? 34'd0 : row_carry1;
  wire [33:0] gate3 = spectrum ? 34'd0 : row_sum3;
  wire [33:0] gate3_carry = spectrum ? 34'd0 : row_carry3;
  wire [33:0] merge_re_sum;
  wire [33:0] merge_re_carry;
  wire [33:0] final_re_sum;
  wire [33:0] final_re_carry;
  wire [33:0] merge_im_sum;
  wire [33:0] merge_im_carry;
  wire [33:0] final_im_sum;
  wire [33:0] final_im_carry;
  shaper_compress #(.WIDTH(34)) u_merge_re (.first(row_sum0), .second(row_carry0), .third(gate1), .sum(merge_re_sum), .carry(merge_re_carry));
  shaper_compress #(.WIDTH(34)) u_final_re (.first(merge_re_sum), .second(merge_re_carry), .third(gate1_carry), .sum(final_re_sum), .carry(final_re_carry));
  shaper_compress #(.WIDTH(34)) u_merge_im (.first(row_sum2), .second(row_carry2), .third(gate3), .sum(merge_im_sum), .carry(merge_im_carry));
  shaper_compress #(.WIDTH(34)) u_final_im (.first(merge_im_sum), .second(merge_im_carry), .third(gate3_carry), .sum(final_im_sum), .carry(final_im_carry));
  wire [33:0] total_re = final_re_sum + final_re_carry;
  wire [33:0] total_im = final_im_sum + final_im_carry;
  wire [33:0] total_a_re = row_sum1 + row_carry1;
  wire [33:0] total_a_im = row_sum3 + row_carry3;

  wire        shift16 = forward & ~spectrum & half;
  reg  [18:0] product_re;
  reg  [18:0] product_im;
  reg  [18:0] product_a_re;
  reg  [18:0] product_a_im;
  reg  [31:0] carried3;

  always @(posedge clk) begin
    product_re <= shift16 ? {total_re[33], total_re[33:16]} : total_re[33:15];
    product_im <= shift16 ? {total_im[33], total_im[33:16]} : total_im[33:15];
    product_a_re <= total_a_re[33:15];
    product_a_im <= total_a_im[33:15];
    carried3 <= carried2;
  end

  // stage 4: inverse sum and difference, a + t + half and a - t + half, then saturation
  wire [19:0] point_re = {{4{carried3[31]}}, carried3[31:16]};
  wire [19:0] point_im = {{4{carried3[15]}}, carried3[15:0]};
  wire [19:0] twiddled_re = {product_re[18], product_re};
  wire [19:0] twiddled_im = {product_im[18], product_im};
  wire [20:0] plus_re_wide = {point_re, half} + {twiddled_re, half};
  wire [20:0] plus_im_wide = {point_im, half} + {twiddled_im, half};
  wire [19:0] minus_low = {18'd0, half, ~half};
  wire [19:0] minus_re_sum;
  wire [19:0] minus_re_carry;
  wire [19:0] minus_im_sum;
  wire [19:0] minus_im_carry;
  shaper_compress #(.WIDTH(20)) u_minus_re (.first(point_re), .second(~twiddled_re), .third(minus_low), .sum(minus_re_sum), .carry(minus_re_carry));
  shaper_compress #(.WIDTH(20)) u_minus_im (.first(point_im), .second(~twiddled_im), .third(minus_low), .sum(minus_im_sum), .carry(minus_im_carry));
  wire [19:0] minus_re_wide = minus_re_sum + minus_re_carry;
  wire [19:0] minus_im_wide = minus_im_sum + minus_im_carry;
  wire [19:0] plus_re = half ? {plus_re_wide[20], plus_re_wide[20:2]} : plus_re_wide[20:1];
  wire [19:0] plus_im = half ? {plus_im_wide[20], plus_im_wide[20:2]} : plus_im_wide[20:1];
  wire [19:0] minus_re = half ? {minus_re_wide[19], minus_re_wide[19:1]} : minus_re_wide;
  wire [19:0] minus_im = half ? {minus_im_wide[19], minus_im_wide[19:1]} : minus_im_wide;

  always @(posedge clk) begin
    if (!forward) begin
      result_a <= {saturate(plus_re), saturate(plus_im)};
      result_b <= {saturate(minus_re), saturate(minus_im)};
    end else if (spectrum) begin
      result_a <= {saturate({product_a_re[18], product_a_re}), saturate({product_a_im[18], product_a_im})};
      result_b <= {saturate({product_re[18], product_re}), saturate({product_im[18], product_im})};
    end else begin
      result_a <= carried3;
      result_b <= {saturate({product_re[18], product_re}), saturate({product_im[18], product_im})};
    end
  end

endmodule
