module shaper_booth_encode (
  input  wire [15:0] value,
  input  wire        negate,
  output wire [23:0] digits
);

  // radix-4 digit k is {negative, two, one} in bits [3k+2:3k]
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : digit
      wire high = value[2*k+1];
      wire middle = value[2*k];
      wire low;
      if (k == 0) begin : first
        assign low = 1'b0;
      end else begin : other
        assign low = value[2*k-1];
      end
      wire one = middle ^ low;
      wire two = (high & ~middle & ~low) | (~high & middle & low);
      wire negative = high & ~(middle & low);
      assign digits[3*k] = one;
      assign digits[3*k+1] = two;
      assign digits[3*k+2] = negative ^ (negate & (one | two));
    end
  endgenerate

endmodule
