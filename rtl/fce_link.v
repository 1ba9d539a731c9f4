module fce_link #(
  parameter LANES = 2
) (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire [31:0] tx_data,
  input  wire        tx_valid,
  input  wire        tx_slot,
  output reg  [31:0] link_data,
  output reg         link_valid,
  input  wire        cfg_wr_valid,
  input  wire [11:0] cfg_wr_addr,
  input  wire [63:0] cfg_wr_data,
  output reg  [15:0] stat_frame_cycles,
  output reg         stat_ready,
  output reg         stat_enabled,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  localparam TAPS = 4 * LANES;

  wire clk = clk_core;

  // chains are stitched by the flow
  assign scan_out = 8'd0;

  // pin registers
  reg        rst;
  reg [31:0] tx_data_in;
  reg        tx_valid_in;
  reg        tx_slot_in;
  reg        cfg_valid_in;
  reg [11:0] cfg_address_in;
  reg [63:0] cfg_data_in;

  always @(posedge clk) begin
    rst <= !rst_core_n;
  end

  always @(posedge clk) begin
    if (rst) begin
      tx_valid_in  <= 1'b0;
      tx_slot_in   <= 1'b0;
      cfg_valid_in <= 1'b0;
    end else begin
      tx_valid_in  <= tx_valid;
      tx_slot_in   <= tx_slot;
      cfg_valid_in <= cfg_wr_valid;
    end
  end

  always @(posedge clk) begin
    tx_data_in <= tx_data;
    if (cfg_wr_valid) begin
      cfg_address_in <= cfg_wr_addr;
      cfg_data_in    <= cfg_wr_data;
    end
  end

  // memory sweep after reset
  reg       sweep_active;
  reg [7:0] sweep_address;
  reg       ready;

  always @(posedge clk) begin
    if (rst) begin
      sweep_active  <= 1'b1;
      sweep_address <= 8'd0;
      ready         <= 1'b0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweep_active <= 1'b0;
        ready        <= 1'b1;
      end
    end
  end

  // slot sample, zero without a valid or before the sweep has ended
  reg        slot_start;
  (* keep *) reg slot_valid;
  reg [31:0] slot_data;

  always @(posedge clk) begin
    if (rst) begin
      slot_start <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      slot_start <= tx_slot_in;
      if (tx_slot_in)
        slot_valid <= tx_valid_in && ready;
    end
  end

  always @(posedge clk) begin
    if (tx_slot_in)
      slot_data <= tx_valid_in && ready ? tx_data_in : 32'd0;
  end

  // configuration
  wire               enable_bit;
  wire [63:0]        seed;
  wire [3:0]         update_log2;
  wire [15:0]        shaper_scale;
  wire [TAPS*10-1:0] tap_delay;
  wire [TAPS*16-1:0] tap_gain;
  wire               spectrum_write;
  wire [5:0]         spectrum_address;
  wire [63:0]        spectrum_data;
  wire               coefficient_pending;
  wire [6:0]         coefficient_address;
  wire [63:0]        coefficient_data;
  wire               coefficient_taken;

  link_config #(
    .TAPS (TAPS)
  ) u_config (
    .clk                 (clk),
    .rst                 (rst),
    .write_valid         (cfg_valid_in),
    .write_address       (cfg_address_in),
    .write_data          (cfg_data_in),
    .enable              (enable_bit),
    .seed                (seed),
    .update_log2         (update_log2),
    .shaper_scale        (shaper_scale),
    .tap_delay           (tap_delay),
    .tap_gain            (tap_gain),
    .spectrum_write      (spectrum_write),
    .spectrum_address    (spectrum_address),
    .spectrum_data       (spectrum_data),
    .coefficient_pending (coefficient_pending),
    .coefficient_address (coefficient_address),
    .coefficient_data    (coefficient_data),
    .coefficient_taken   (coefficient_taken)
  );

  // tap interpolators
  wire                enabled;
  wire                start;
  wire                fade_read;
  wire [2:0]          fade_read_tap;
  wire [6:0]          fade_read_index;
  wire                fade_read_grant;
  wire [31:0]         fade_data;
  wire                fade_data_valid;
  wire                frame_request;
  wire [2:0]          frame_request_tap;
  wire [LANES*32-1:0] lane_coefficient;

  link_interp #(
    .LANES (LANES)
  ) u_interp (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .slot_start          (slot_start),
    .ready               (ready),
    .enable_bit          (enable_bit),
    .update_log2         (update_log2),
    .tap_gain            (tap_gain),
    .coefficient_pending (coefficient_pending),
    .coefficient_address (coefficient_address),
    .coefficient_data    (coefficient_data),
    .coefficient_taken   (coefficient_taken),
    .enabled             (enabled),
    .start               (start),
    .fade_read           (fade_read),
    .fade_read_tap       (fade_read_tap),
    .fade_read_index     (fade_read_index),
    .fade_read_grant     (fade_read_grant),
    .fade_data           (fade_data),
    .fade_data_valid     (fade_data_valid),
    .frame_request       (frame_request),
    .frame_request_tap   (frame_request_tap),
    .lane_coefficient    (lane_coefficient)
  );

  // fading generator
  wire        frame_done;
  wire [2:0]  frame_done_tap;
  wire [15:0] frame_cycles;

  link_shaper u_shaper (
    .clk               (clk),
    .rst               (rst),
    .sweep_active      (sweep_active),
    .sweep_address     (sweep_address),
    .start             (start),
    .enabled           (enabled),
    .seed              (seed),
    .scale_forward     (shaper_scale[7:0]),
    .scale_inverse     (shaper_scale[15:8]),
    .frame_request     (frame_request),
    .frame_request_tap (frame_request_tap),
    .spectrum_write    (spectrum_write),
    .spectrum_address  (spectrum_address),
    .spectrum_data     (spectrum_data),
    .fade_read         (fade_read),
    .fade_read_tap     (fade_read_tap),
    .fade_read_index   (fade_read_index),
    .fade_read_grant   (fade_read_grant),
    .fade_data         (fade_data),
    .fade_data_valid   (fade_data_valid),
    .frame_done        (frame_done),
    .frame_done_tap    (frame_done_tap),
    .frame_cycles      (frame_cycles)
  );

  // MAC lanes
  wire [34:0] lane0_real;
  wire [34:0] lane0_imag;
  wire        lane0_valid;
  wire [34:0] lane1_real;
  wire [34:0] lane1_imag;

  link_lane u_lane0 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .sweep_active  (sweep_active),
    .sweep_address (sweep_address),
    .slot_strobe   (tx_slot_in),
    .slot_start    (slot_start),
    .slot_data     (slot_data),
    .slot_valid    (slot_valid),
    .enabled       (enabled),
    .tap_delay     (tap_delay[39:0]),
    .coefficient   (lane_coefficient[31:0]),
    .sum_real      (lane0_real),
    .sum_imag      (lane0_imag),
    .sum_valid     (lane0_valid)
  );

  generate
    if (LANES == 2) begin : g_lane1
      link_lane u_lane1 (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .sweep_active  (sweep_active),
        .sweep_address (sweep_address),
        .slot_strobe   (tx_slot_in),
        .slot_start    (slot_start),
        .slot_data     (slot_data),
        .slot_valid    (slot_valid),
        .enabled       (enabled),
        .tap_delay     (tap_delay[79:40]),
        .coefficient   (lane_coefficient[63:32]),
        .sum_real      (lane1_real),
        .sum_imag      (lane1_imag),
        .sum_valid     ()
      );
    end else begin : g_lane1_absent
      assign lane1_real = 35'd0;
      assign lane1_imag = 35'd0;
    end
  endgenerate

  // lane sum with the rounding constant, bits 35:15
  wire [35:0] total_real_sum;
  wire [35:0] total_real_carry;
  wire [35:0] total_imag_sum;
  wire [35:0] total_imag_carry;
  wire [35:0] total_real_all = total_real_sum + total_real_carry;
  wire [35:0] total_imag_all = total_imag_sum + total_imag_carry;

  link_carry_save #(
    .ROWS  (3),
    .WIDTH (36)
  ) u_total_real (
    .rows  ({lane0_real[34], lane0_real, lane1_real[34], lane1_real, 36'd16384}),
    .sum   (total_real_sum),
    .carry (total_real_carry)
  );

  link_carry_save #(
    .ROWS  (3),
    .WIDTH (36)
  ) u_total_imag (
    .rows  ({lane0_imag[34], lane0_imag, lane1_imag[34], lane1_imag, 36'd16384}),
    .sum   (total_imag_sum),
    .carry (total_imag_carry)
  );

  reg         total_valid;
  reg  [20:0] total_real;
  reg  [20:0] total_imag;

  always @(posedge clk) begin
    if (rst)
      total_valid <= 1'b0;
    else
      total_valid <= lane0_valid;
  end

  always @(posedge clk) begin
    total_real <= total_real_all[35:15];
    total_imag <= total_imag_all[35:15];
  end

  // saturation to 16 bits
  wire        real_fits = total_real[20:15] == {6{total_real[15]}};
  wire        imag_fits = total_imag[20:15] == {6{total_imag[15]}};
  wire [15:0] real_limit = total_real[20] ? 16'h8000 : 16'h7FFF;
  wire [15:0] imag_limit = total_imag[20] ? 16'h8000 : 16'h7FFF;
  reg         result_valid;
  reg  [31:0] result;

  always @(posedge clk) begin
    if (rst)
      result_valid <= 1'b0;
    else
      result_valid <= total_valid;
  end

  always @(posedge clk) begin
    result[31:16] <= real_fits ? total_real[15:0] : real_limit;
    result[15:0]  <= imag_fits ? total_imag[15:0] : imag_limit;
  end

  // output registers
  always @(posedge clk) begin
    if (rst) begin
      link_valid        <= 1'b0;
      link_data         <= 32'd0;
      stat_ready        <= 1'b0;
      stat_enabled      <= 1'b0;
      stat_frame_cycles <= 16'd0;
    end else begin
      link_valid        <= result_valid;
      link_data         <= result_valid ? result : 32'd0;
      stat_ready        <= ready;
      stat_enabled      <= enable_bit;
      stat_frame_cycles <= frame_cycles;
    end
  end

endmodule
