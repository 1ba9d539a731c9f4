module link_lane (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        sweep_active,
  input  wire [7:0]  sweep_address,

  input  wire        slot_strobe,
  input  wire        slot_start,
  input  wire [31:0] slot_data,
  input  wire        slot_valid,
  input  wire        enabled,
  input  wire [39:0] tap_delay,

  input  wire [31:0] coefficient,

  output reg  [34:0] sum_real,
  output reg  [34:0] sum_imag,
  output reg         sum_valid
);

  // write side controls, one register per function
  // Revision B0 gates each of these nets with the slot's valid flag, so each is kept as a register
  // of its own even where two hold the same value.
  (* keep *) reg pointer_advance;
  (* keep *) reg pending_load;
  (* keep *) reg parity_load;
  (* keep *) reg write_enable;
  reg        parity;
  reg [8:0]  write_pointer;

  always @(posedge clk) begin
    if (rst) begin
      pointer_advance <= 1'b0;
      pending_load    <= 1'b0;
      parity_load     <= 1'b0;
      write_enable    <= 1'b0;
    end else begin
      pointer_advance <= slot_strobe && parity;
      pending_load    <= slot_strobe;
      parity_load     <= slot_strobe;
      write_enable    <= slot_start && parity;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      parity        <= 1'b0;
      write_pointer <= 9'd0;
    end else begin
      if (parity_load)
        parity <= !parity;
      if (pointer_advance)
        write_pointer <= write_pointer + 9'd1;
    end
  end

  // newest samples
  // both start at zero, because samples before the first slot count as zero and delays
  // 0 and 1 never read the delay line
  reg [31:0] sample_current;
  reg [31:0] sample_pending;

  always @(posedge clk) begin
    if (rst) begin
      sample_current <= 32'd0;
      sample_pending <= 32'd0;
    end else if (pending_load) begin
      sample_current <= slot_data;
      sample_pending <= sample_current;
    end
  end

  // tap delays in force for the slot
  reg [39:0] delay_in_force;

  always @(posedge clk) begin
    if (rst)
      delay_in_force <= 40'd0;
    else if (slot_start)
      delay_in_force <= tap_delay;
  end

  // read sequence, taps 0 to 3 after the write cycle
  reg        reading;
  reg [1:0]  read_tap;

  always @(posedge clk) begin
    if (rst) begin
      reading  <= 1'b0;
      read_tap <= 2'd0;
    end else if (slot_start) begin
      reading  <= 1'b1;
      read_tap <= 2'd0;
    end else if (reading) begin
      reading  <= read_tap != 2'd3;
      read_tap <= read_tap + 2'd1;
    end
  end

  wire [9:0] read_delay = delay_in_force[read_tap*10 +: 10];
  // the pointer has already moved past this slot's sample, hence the extra one
  wire [9:0] read_index = {write_pointer, parity} + ~read_delay;
  wire       read_bypass = read_delay[9:1] == 9'd0;
  wire       slot_live = slot_valid && enabled;

  // stage a: delay-line address
  reg        read_enable;
  reg [8:0]  memory_address;
  (* keep *) reg valid_a;
  reg        first_a;
  reg        last_a;
  reg        bypass_a;
  reg        bypass_pending_a;
  reg        half_a;

  always @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      valid_a     <= 1'b0;
    end else begin
      read_enable <= reading && slot_live && !read_bypass;
      valid_a     <= reading && slot_live;
    end
  end

  always @(posedge clk) begin
    if (slot_start)
      memory_address <= write_pointer;
    else
      memory_address <= read_index[9:1];
    first_a          <= read_tap == 2'd0;
    last_a           <= read_tap == 2'd3;
    bypass_a         <= read_bypass;
    bypass_pending_a <= read_delay[0];
    half_a           <= read_index[0];
  end

  // delay line, two samples a word
  wire [63:0] read_word0;
  wire [63:0] read_word1;
  wire        macro_select = memory_address[8];
  wire        access = write_enable || read_enable;
  wire [7:0]  port_address = sweep_active ? sweep_address : memory_address[7:0];
  wire        port_write = sweep_active || write_enable;
  wire [63:0] port_data = sweep_active ? 64'd0 : {sample_current, sample_pending};

  sram_256x64 u_delay0 (
    .clk        (clk),
    .enable     (sweep_active || (access && !macro_select)),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_data),
    .read_data  (read_word0)
  );

  sram_256x64 u_delay1 (
    .clk        (clk),
    .enable     (sweep_active || (access && macro_select)),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_data),
    .read_data  (read_word1)
  );

  // lane clock
  (* keep *) reg valid_b;
  (* keep *) reg valid_c;
  (* keep *) reg valid_d;
  (* keep *) reg valid_e;
  (* keep *) reg gate_enable;
  wire lane_clk;

  always @(posedge clk) begin
    if (rst)
      gate_enable <= 1'b0;
    else
      gate_enable <= enabled || valid_a || valid_b || valid_c || valid_d || valid_e;
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // stage b: read cycle
  reg        first_b;
  reg        last_b;
  reg        bypass_b;
  reg        half_b;
  reg        macro_b;
  reg [31:0] bypass_sample;

  always @(posedge clk) begin
    if (rst)
      valid_b <= 1'b0;
    else
      valid_b <= valid_a;
  end

  always @(posedge clk) begin
    first_b  <= first_a;
    last_b   <= last_a;
    bypass_b <= bypass_a;
    half_b   <= half_a;
    macro_b  <= macro_select;
  end

  always @(posedge lane_clk) begin
    bypass_sample <= bypass_pending_a ? sample_pending : sample_current;
  end

  // stage c: sample lands
  wire [63:0] read_word = macro_b ? read_word1 : read_word0;
  wire [31:0] read_sample = half_b ? read_word[63:32] : read_word[31:0];
  reg         first_c;
  reg         last_c;
  reg  [31:0] sample;

  always @(posedge clk) begin
    if (rst)
      valid_c <= 1'b0;
    else
      valid_c <= valid_b;
  end

  always @(posedge clk) begin
    first_c <= first_b;
    last_c  <= last_b;
  end

  always @(posedge lane_clk) begin
    sample <= bypass_b ? bypass_sample : read_sample;
  end

  // stage d: four real products in carry-save form
  wire [32:0] real_real_sum;
  wire [32:0] real_real_carry;
  wire [32:0] imag_imag_sum;
  wire [32:0] imag_imag_carry;
  wire [32:0] real_imag_sum;
  wire [32:0] real_imag_carry;
  wire [32:0] imag_real_sum;
  wire [32:0] imag_real_carry;

  link_multiplier u_real_real (
    .a     (sample[31:16]),
    .b     (coefficient[31:16]),
    .sum   (real_real_sum),
    .carry (real_real_carry)
  );

  link_multiplier u_imag_imag (
    .a     (sample[15:0]),
    .b     (coefficient[15:0]),
    .sum   (imag_imag_sum),
    .carry (imag_imag_carry)
  );

  link_multiplier u_real_imag (
    .a     (sample[31:16]),
    .b     (coefficient[15:0]),
    .sum   (real_imag_sum),
    .carry (real_imag_carry)
  );

  link_multiplier u_imag_real (
    .a     (sample[15:0]),
    .b     (coefficient[31:16]),
    .sum   (imag_real_sum),
    .carry (imag_real_carry)
  );

  reg         first_d;
  reg         last_d;
  reg  [32:0] partial_real_real_sum;
  reg  [32:0] partial_real_real_carry;
  reg  [32:0] partial_imag_imag_sum;
  reg  [32:0] partial_imag_imag_carry;
  reg  [32:0] partial_real_imag_sum;
  reg  [32:0] partial_real_imag_carry;
  reg  [32:0] partial_imag_real_sum;
  reg  [32:0] partial_imag_real_carry;

  always @(posedge clk) begin
    if (rst)
      valid_d <= 1'b0;
    else
      valid_d <= valid_c;
  end

  always @(posedge clk) begin
    first_d <= first_c;
    last_d  <= last_c;
  end

  always @(posedge lane_clk) begin
    partial_real_real_sum   <= real_real_sum;
    partial_real_real_carry <= real_real_carry;
    partial_imag_imag_sum   <= imag_imag_sum;
    partial_imag_imag_carry <= imag_imag_carry;
    partial_real_imag_sum   <= real_imag_sum;
    partial_real_imag_carry <= real_imag_carry;
    partial_imag_real_sum   <= imag_real_sum;
    partial_imag_real_carry <= imag_real_carry;
  end

  // stage e: complex product
  // the product of the imaginary parts is subtracted as its complement plus two
  wire [32:0] product_real_sum;
  wire [32:0] product_real_carry;
  wire [32:0] product_imag_sum;
  wire [32:0] product_imag_carry;

  link_carry_save #(
    .ROWS  (5),
    .WIDTH (33)
  ) u_real_rows (
    .rows  ({partial_real_real_sum, partial_real_real_carry, ~partial_imag_imag_sum, ~partial_imag_imag_carry, 33'd2}),
    .sum   (product_real_sum),
    .carry (product_real_carry)
  );

  link_carry_save #(
    .ROWS  (4),
    .WIDTH (33)
  ) u_imag_rows (
    .rows  ({partial_real_imag_sum, partial_real_imag_carry, partial_imag_real_sum, partial_imag_real_carry}),
    .sum   (product_imag_sum),
    .carry (product_imag_carry)
  );

  reg         first_e;
  reg         last_e;
  reg  signed [32:0] product_real;
  reg  signed [32:0] product_imag;

  always @(posedge clk) begin
    if (rst)
      valid_e <= 1'b0;
    else
      valid_e <= valid_d;
  end

  always @(posedge clk) begin
    first_e <= first_d;
    last_e  <= last_d;
  end

  always @(posedge lane_clk) begin
    product_real <= product_real_sum + product_real_carry;
    product_imag <= product_imag_sum + product_imag_carry;
  end

  // stage f: tap accumulator, one adder per component
  wire signed [34:0] accumulate_real = first_e ? 35'sd0 : $signed(sum_real);
  wire signed [34:0] accumulate_imag = first_e ? 35'sd0 : $signed(sum_imag);

  always @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= valid_e && last_e;
  end

  always @(posedge lane_clk) begin
    if (valid_e) begin
      sum_real <= accumulate_real + product_real;
      sum_imag <= accumulate_imag + product_imag;
    end
  end

endmodule
