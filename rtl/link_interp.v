module link_interp #(
  parameter LANES = 2
) (
  input  wire                   clk,
  input  wire                   rst,
  input  wire                   scan_en,

  input  wire                   slot_start,
  input  wire                   ready,
  input  wire                   enable_bit,
  input  wire [3:0]             update_log2,
  input  wire [LANES*64-1:0]    tap_gain,

  input  wire                   coefficient_pending,
  input  wire [6:0]             coefficient_address,
  input  wire [63:0]            coefficient_data,
  output wire                   coefficient_taken,

  output reg                    enabled,
  output reg                    start,

  output reg                    fade_read,
  output reg  [2:0]             fade_read_tap,
  output reg  [6:0]             fade_read_index,
  input  wire                   fade_read_grant,
  input  wire [31:0]            fade_data,
  input  wire                   fade_data_valid,
  output reg                    frame_request,
  output reg  [2:0]             frame_request_tap,

  output wire [LANES*32-1:0]    lane_coefficient
);

  localparam TAPS = 4 * LANES;

  // slot count and link enable
  wire        enable_request = ready && enable_bit;
  wire        start_now = slot_start && enable_request && !enabled;
  reg  [9:0]  slot_count;
  reg         waiting;
  reg         running;
  reg  [10:0] start_wait;
  reg  [11:0] slots_left;
  reg  [3:0]  update_in_force;
  reg         boundary;
  reg         early_start;

  wire [3:0]  update_clamped = update_log2 < 4'd5 ? 4'd5 : (update_log2 > 4'd12 ? 4'd12 : update_log2);
  wire        boundary_now = slot_start && enable_request && enabled && ((waiting && start_wait == 11'd0) || (running && slots_left == 12'd0));
  wire        early_now = slot_start && enable_request && enabled && waiting && start_wait == 11'd32;

  always @(posedge clk) begin
    if (rst) begin
      slot_count  <= 10'd0;
      enabled     <= 1'b0;
      start       <= 1'b0;
      boundary    <= 1'b0;
      early_start <= 1'b0;
    end else begin
      if (slot_start) begin
        slot_count <= slot_count + 10'd1;
        enabled    <= enable_request;
      end
      start       <= start_now;
      boundary    <= boundary_now;
      early_start <= early_now;
    end
  end

  // interval 0 starts on a multiple of 1,024 slots, at least 1,024 slots after the enable
  always @(posedge clk) begin
    if (rst) begin
      waiting    <= 1'b0;
      running    <= 1'b0;
      start_wait <= 11'd0;
    end else if (slot_start && !enable_request) begin
      waiting <= 1'b0;
      running <= 1'b0;
    end else if (start_now) begin
      waiting    <= 1'b1;
      running    <= 1'b0;
      start_wait <= 11'd1023 + {1'b0, 10'd0 - slot_count};
    end else if (slot_start && waiting) begin
      if (start_wait == 11'd0) begin
        waiting <= 1'b0;
        running <= 1'b1;
      end else begin
        start_wait <= start_wait - 11'd1;
      end
    end
  end

  // interval length
  // the ramp of the previous slot still runs when the boundary is found, so the ramp
  // takes its u and its start one cycle later, with the coefficient transfer
  reg  [3:0]  update_next;
  reg         ramp_running;

  always @(posedge clk) begin
    if (rst) begin
      update_next <= 4'd5;
      slots_left  <= 12'd0;
    end else if (boundary_now) begin
      update_next <= update_clamped;
      slots_left  <= (12'd1 << update_clamped) - 12'd1;
    end else if (slot_start && running) begin
      slots_left <= slots_left - 12'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      update_in_force <= 4'd5;
      ramp_running    <= 1'b0;
    end else begin
      if (boundary)
        update_in_force <= update_next;
      ramp_running <= running;
    end
  end

  // gains in force, taken at the enable and at every interval boundary
  reg  [TAPS*16-1:0] gain_in_force;
  wire               gain_clk;

  clock_gate u_gain_gate (
    .clk       (clk),
    .enable    (start_now || boundary_now),
    .scan_en   (scan_en),
    .gated_clk (gain_clk)
  );

  always @(posedge gain_clk) begin
    gain_in_force <= tap_gain;
  end

  // update count of the interval being prepared; tap k is 16k updates behind tap 0
  reg  [12:0] next_update;
  reg         warmed;

  always @(posedge clk) begin
    if (rst) begin
      next_update <= 13'd0;
      warmed      <= 1'b0;
    end else if (start_now) begin
      next_update <= 13'd0;
      warmed      <= 1'b0;
    end else if (boundary) begin
      next_update <= next_update + 13'd1;
      if (next_update[6:4] == 3'd7)
        warmed <= 1'b1;
    end
  end

  // update engine: sample fetches, the FIR of every tap, then the gain of every tap on
  // the same multiplier
  localparam IDLE = 3'd0;
  localparam SCAN = 3'd1;
  localparam REQUEST = 3'd2;
  localparam RECEIVE = 3'd3;
  localparam FILTER = 3'd4;
  localparam GAIN = 3'd5;

  reg  [2:0]  engine_state;
  reg  [2:0]  engine_tap;
  reg  [5:0]  filter_step;

  wire [13:0] scan_update = {1'b0, next_update} - {7'd0, engine_tap, 4'd0};
  wire        scan_active = warmed || !scan_update[13];
  wire        scan_fetch = scan_active && scan_update[5:0] == 6'd0;
  wire        scan_last = engine_tap == TAPS - 1;
  wire        engine_abort = start_now || (slot_start && !enable_request);
  wire        sample_arrived = engine_state == RECEIVE && fade_data_valid;

  always @(posedge clk) begin
    if (rst) begin
      engine_state  <= IDLE;
      engine_tap    <= 3'd0;
      filter_step   <= 6'd0;
      fade_read     <= 1'b0;
      frame_request <= 1'b0;
    end else if (engine_abort) begin
      engine_state  <= IDLE;
      fade_read     <= 1'b0;
      frame_request <= 1'b0;
    end else begin
      frame_request <= 1'b0;
      case (engine_state)
        IDLE: begin
          if (boundary || early_start) begin
            engine_state <= SCAN;
            engine_tap   <= 3'd0;
          end
        end
        SCAN: begin
          if (scan_fetch) begin
            engine_state <= REQUEST;
            fade_read    <= 1'b1;
          end else if (scan_last) begin
            engine_state <= FILTER;
            filter_step  <= 6'd0;
          end else begin
            engine_tap <= engine_tap + 3'd1;
          end
        end
        REQUEST: begin
          if (fade_read_grant) begin
            engine_state <= RECEIVE;
            fade_read    <= 1'b0;
          end
        end
        RECEIVE: begin
          if (fade_data_valid) begin
            frame_request <= fade_read_index == 7'd127;
            if (scan_last) begin
              engine_state <= FILTER;
              filter_step  <= 6'd0;
            end else begin
              engine_state <= SCAN;
              engine_tap   <= engine_tap + 3'd1;
            end
          end
        end
        FILTER: begin
          filter_step <= filter_step + 6'd1;
          if (filter_step == TAPS * 8 - 1)
            engine_state <= GAIN;
        end
        GAIN: begin
          filter_step <= filter_step + 6'd1;
          if (filter_step[2:0] == TAPS - 1)
            engine_state <= IDLE;
        end
        default: begin
          engine_state <= IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (engine_state == SCAN) begin
      fade_read_tap     <= engine_tap;
      fade_read_index   <= scan_update[12:6];
      frame_request_tap <= engine_tap;
    end
  end

  // coefficient memory port: filter reads first, a pending write takes any other cycle
  wire [2:0]  filter_tap = filter_step[5:3];
  wire [5:0]  filter_phase = {next_update[5:4] - filter_tap[1:0], next_update[3:0]};
  wire        filter_read = engine_state == FILTER && filter_step[1:0] == 2'd0;
  reg         coefficient_enable;
  reg         coefficient_write;
  reg  [6:0]  coefficient_port_address;
  wire [63:0] coefficient_read_data;

  assign coefficient_taken = coefficient_pending && !filter_read;

  always @(posedge clk) begin
    if (rst) begin
      coefficient_enable <= 1'b0;
      coefficient_write  <= 1'b0;
    end else begin
      coefficient_enable <= filter_read || coefficient_pending;
      coefficient_write  <= coefficient_taken;
    end
  end

  // words 2p + 1 and 2p hold terms 4 to 7 and 0 to 3 of phase p
  always @(posedge clk) begin
    if (filter_read)
      coefficient_port_address <= {filter_phase, !filter_step[2]};
    else
      coefficient_port_address <= coefficient_address;
  end

  sram_128x64 u_coeff (
    .clk        (clk),
    .enable     (coefficient_enable),
    .write      (coefficient_write),
    .address    (coefficient_port_address),
    .write_data (coefficient_data),
    .read_data  (coefficient_read_data)
  );

  // engine control pipeline: the memory word lands three cycles after the step
  wire        step_valid = (engine_state == FILTER || engine_state == GAIN) && !engine_abort;
  wire        step_gain = engine_state == GAIN;
  wire [2:0]  step_tap = step_gain ? filter_step[2:0] : filter_step[5:3];
  reg  [5:0]  step_valid_pipe;
  reg  [5:0]  step_gain_pipe;
  reg  [2:0]  step_tap1;
  reg  [2:0]  step_tap2;
  reg  [2:0]  step_tap3;
  reg  [2:0]  step_tap4;
  reg  [2:0]  step_tap5;
  reg  [2:0]  step_tap6;
  reg  [2:0]  step_term1;
  reg  [2:0]  step_term2;
  reg  [2:0]  step_term3;
  reg  [2:0]  step_term4;
  reg  [2:0]  step_term5;

  always @(posedge clk) begin
    if (rst)
      step_valid_pipe <= 6'd0;
    else
      step_valid_pipe <= {step_valid_pipe[4:0], step_valid};
  end

  always @(posedge clk) begin
    step_gain_pipe <= {step_gain_pipe[4:0], step_gain};
    step_tap1      <= step_tap;
    step_tap2      <= step_tap1;
    step_tap3      <= step_tap2;
    step_tap4      <= step_tap3;
    step_tap5      <= step_tap4;
    step_tap6      <= step_tap5;
    step_term1     <= filter_step[2:0];
    step_term2     <= step_term1;
    step_term3     <= step_term2;
    step_term4     <= step_term3;
    step_term5     <= step_term4;
  end

  reg [63:0] coefficient_word;

  always @(posedge clk) begin
    if (step_valid_pipe[1] && !step_gain_pipe[1] && step_term2[1:0] == 2'd0)
      coefficient_word <= coefficient_read_data;
  end

  // windows of eight fading samples, newest in bits 31:0
  wire [2:0]         operand_tap = step_tap3;
  wire               rotate = step_valid_pipe[2] && !step_gain_pipe[2];
  wire [TAPS*32-1:0] window_oldest;
  wire [TAPS*4-1:0]  window_fill;
  wire [TAPS*32-1:0] next_all;
  wire [TAPS*32-1:0] low_all;
  wire [TAPS*32-1:0] high_all;
  wire [TAPS*29-1:0] ramp_real_all;
  wire [TAPS*29-1:0] ramp_imag_all;
  wire [LANES*29-1:0] ramp_next_real;
  wire [LANES*29-1:0] ramp_next_imag;
  reg                ramp_strobe;
  reg                ramp_reading;
  reg  [1:0]         ramp_tap;
  reg                ramp_write;
  reg  [1:0]         ramp_write_tap;
  wire               result_write;
  wire [31:0]        result;

  genvar k;
  generate
    for (k = 0; k < TAPS; k = k + 1) begin : g_tap
      reg [255:0] window;
      reg [3:0]   fill;
      reg [31:0]  low;
      reg [31:0]  high;
      reg [31:0]  next;
      reg [28:0]  ramp_real;
      reg [28:0]  ramp_imag;

      wire fetch = sample_arrived && engine_tap == k;
      wire window_enable = fetch || (rotate && operand_tap == k);
      wire transfer_enable = boundary || start_now;
      wire next_enable = result_write && step_tap6 == k;
      wire ramp_enable = boundary || (ramp_write && ramp_write_tap == k % 4);
      wire window_clk;
      wire transfer_clk;
      wire next_clk;
      wire ramp_clk;

      // register banks that load rarely run on clocks of their own
      clock_gate u_window_gate (
        .clk       (clk),
        .enable    (window_enable),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
      );

      clock_gate u_transfer_gate (
        .clk       (clk),
        .enable    (transfer_enable),
        .scan_en   (scan_en),
        .gated_clk (transfer_clk)
      );

      clock_gate u_next_gate (
        .clk       (clk),
        .enable    (next_enable),
        .scan_en   (scan_en),
        .gated_clk (next_clk)
      );

      clock_gate u_ramp_gate (
        .clk       (clk),
        .enable    (ramp_enable),
        .scan_en   (scan_en),
        .gated_clk (ramp_clk)
      );

      // a fetch shifts the new sample in, a filter step rotates the oldest one round
      always @(posedge window_clk) begin
        window <= {window[223:0], fetch ? fade_data : window[255:224]};
      end

      always @(posedge clk) begin
        if (rst || engine_abort)
          fill <= 4'd0;
        else if (fetch && fill != 4'd8)
          fill <= fill + 4'd1;
      end

      // c[m - 1] and c[m]; the enable clears c[m]
      always @(posedge transfer_clk) begin
        low  <= high;
        high <= start_now ? 32'd0 : next;
      end

      // v after the filter pass, c[m + 1] after the gain pass
      always @(posedge next_clk) begin
        next <= result;
      end

      // ramp accumulator, (c[m] - c[m - 1]) * t
      always @(posedge ramp_clk) begin
        if (boundary) begin
          ramp_real <= 29'd0;
          ramp_imag <= 29'd0;
        end else begin
          ramp_real <= ramp_next_real[(k / 4) * 29 +: 29];
          ramp_imag <= ramp_next_imag[(k / 4) * 29 +: 29];
        end
      end

      assign window_oldest[k*32 +: 32] = window[255:224];
      assign window_fill[k*4 +: 4]     = fill;
      assign next_all[k*32 +: 32]      = next;
      assign low_all[k*32 +: 32]       = low;
      assign high_all[k*32 +: 32]      = high;
      assign ramp_real_all[k*29 +: 29] = ramp_real;
      assign ramp_imag_all[k*29 +: 29] = ramp_imag;
    end
  endgenerate

  // operands: window sample and coefficient, or v and the unsigned gain
  // terms older than the first fetched sample are zero
  wire [2:0]  operand_term = 3'd7 - step_term3;
  wire [3:0]  operand_fill = window_fill[operand_tap*4 +: 4];
  wire        operand_live = {1'b0, operand_term} < operand_fill;
  wire [1:0]  operand_select = 2'd3 - step_term3[1:0];
  wire [15:0] operand_coefficient = coefficient_word[operand_select*16 +: 16];
  wire [15:0] operand_gain = gain_in_force[operand_tap*16 +: 16];
  reg  [31:0] engine_sample;
  reg  [16:0] engine_factor;

  always @(posedge clk) begin
    if (step_gain_pipe[2]) begin
      engine_sample <= next_all[operand_tap*32 +: 32];
      engine_factor <= {1'b0, operand_gain};
    end else begin
      engine_sample <= operand_live ? window_oldest[operand_tap*32 +: 32] : 32'd0;
      engine_factor <= {operand_coefficient[15], operand_coefficient};
    end
  end

  // shared multiplier, one product per component in carry-save form, wide enough to be
  // added to the sum without resolving it first
  wire [34:0] engine_real_sum;
  wire [34:0] engine_real_carry;
  wire [34:0] engine_imag_sum;
  wire [34:0] engine_imag_carry;
  reg  [34:0] partial_real_sum;
  reg  [34:0] partial_real_carry;
  reg  [34:0] partial_imag_sum;
  reg  [34:0] partial_imag_carry;

  link_multiplier #(
    .B_WIDTH (17),
    .WIDTH   (35)
  ) u_real_product (
    .a     (engine_sample[31:16]),
    .b     (engine_factor),
    .sum   (engine_real_sum),
    .carry (engine_real_carry)
  );

  link_multiplier #(
    .B_WIDTH (17),
    .WIDTH   (35)
  ) u_imag_product (
    .a     (engine_sample[15:0]),
    .b     (engine_factor),
    .sum   (engine_imag_sum),
    .carry (engine_imag_carry)
  );

  always @(posedge clk) begin
    partial_real_sum   <= engine_real_sum;
    partial_real_carry <= engine_real_carry;
    partial_imag_sum   <= engine_imag_sum;
    partial_imag_carry <= engine_imag_carry;
  end

  // sum over the terms, started at the rounding constant
  reg  [2:0]  step_term6;
  reg         sum_first;
  wire        sum_last = step_gain_pipe[5] || step_term6 == 3'd7;
  reg  [34:0] engine_sum_real;
  reg  [34:0] engine_sum_imag;
  wire [34:0] base_real = sum_first ? 35'd16384 : engine_sum_real;
  wire [34:0] base_imag = sum_first ? 35'd16384 : engine_sum_imag;
  wire [34:0] next_real_sum;
  wire [34:0] next_real_carry;
  wire [34:0] next_imag_sum;
  wire [34:0] next_imag_carry;

  link_carry_save #(
    .ROWS  (3),
    .WIDTH (35)
  ) u_real_sum (
    .rows  ({base_real, partial_real_sum, partial_real_carry}),
    .sum   (next_real_sum),
    .carry (next_real_carry)
  );

  link_carry_save #(
    .ROWS  (3),
    .WIDTH (35)
  ) u_imag_sum (
    .rows  ({base_imag, partial_imag_sum, partial_imag_carry}),
    .sum   (next_imag_sum),
    .carry (next_imag_carry)
  );

  // the first-term flag is decoded a stage early, so the accumulator loop starts from a register
  always @(posedge clk) begin
    sum_first <= step_gain_pipe[3] || step_term4 == 3'd0;
  end

  always @(posedge clk) begin
    step_term6 <= step_term5;
    if (step_valid_pipe[4]) begin
      engine_sum_real <= next_real_sum + next_real_carry;
      engine_sum_imag <= next_imag_sum + next_imag_carry;
    end
  end

  // v or c, sat16(sum >>> 15), written to the tap when its last term is in
  wire        real_fits = engine_sum_real[34:30] == {5{engine_sum_real[30]}};
  wire        imag_fits = engine_sum_imag[34:30] == {5{engine_sum_imag[30]}};
  wire [15:0] real_limit = engine_sum_real[34] ? 16'h8000 : 16'h7FFF;
  wire [15:0] imag_limit = engine_sum_imag[34] ? 16'h8000 : 16'h7FFF;

  assign result_write = step_valid_pipe[5] && sum_last;
  assign result[31:16] = real_fits ? engine_sum_real[30:15] : real_limit;
  assign result[15:0]  = imag_fits ? engine_sum_imag[30:15] : imag_limit;

  // ramp sequence, one tap of every lane per cycle, aligned with the lane reads; the
  // accumulator of a tap is written back one cycle after it is read
  always @(posedge clk) begin
    if (rst) begin
      ramp_strobe  <= 1'b0;
      ramp_reading <= 1'b0;
      ramp_tap     <= 2'd0;
      ramp_write   <= 1'b0;
    end else begin
      ramp_strobe <= slot_start;
      ramp_write  <= ramp_reading;
      if (ramp_strobe) begin
        ramp_reading <= 1'b1;
        ramp_tap     <= 2'd0;
      end else if (ramp_reading) begin
        ramp_reading <= ramp_tap != 2'd3;
        ramp_tap     <= ramp_tap + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    ramp_write_tap <= ramp_tap;
  end

  // g = c[m - 1] + ((c[m] - c[m - 1]) * t >>> u), zero until interval 0
  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_ramp
      wire [2:0]  tap = 4 * l + ramp_tap;
      reg  [31:0] base;
      reg  [31:0] target;
      reg  [28:0] offset_real;
      reg  [28:0] offset_imag;

      always @(posedge clk) begin
        base        <= low_all[tap*32 +: 32];
        target      <= high_all[tap*32 +: 32];
        offset_real <= ramp_real_all[tap*29 +: 29];
        offset_imag <= ramp_imag_all[tap*29 +: 29];
      end

      // next accumulator, offset + c[m] - c[m - 1]
      wire [28:0] slope_real_sum;
      wire [28:0] slope_real_carry;
      wire [28:0] slope_imag_sum;
      wire [28:0] slope_imag_carry;

      link_carry_save #(
        .ROWS  (4),
        .WIDTH (29)
      ) u_slope_real (
        .rows  ({offset_real, {13{target[31]}}, target[31:16], {13{!base[31]}}, ~base[31:16], 29'd1}),
        .sum   (slope_real_sum),
        .carry (slope_real_carry)
      );

      link_carry_save #(
        .ROWS  (4),
        .WIDTH (29)
      ) u_slope_imag (
        .rows  ({offset_imag, {13{target[15]}}, target[15:0], {13{!base[15]}}, ~base[15:0], 29'd1}),
        .sum   (slope_imag_sum),
        .carry (slope_imag_carry)
      );

      assign ramp_next_real[l*29 +: 29] = slope_real_sum + slope_real_carry;
      assign ramp_next_imag[l*29 +: 29] = slope_imag_sum + slope_imag_carry;

      // ramp value
      wire signed [28:0] step_real = $signed(offset_real) >>> update_in_force;
      wire signed [28:0] step_imag = $signed(offset_imag) >>> update_in_force;
      wire [15:0]        ramp_real = base[31:16] + step_real[15:0];
      wire [15:0]        ramp_imag = base[15:0] + step_imag[15:0];
      reg  [31:0]        coefficient;

      always @(posedge clk) begin
        if (ramp_running)
          coefficient <= {ramp_real, ramp_imag};
        else
          coefficient <= 32'd0;
      end

      assign lane_coefficient[l*32 +: 32] = coefficient;
    end
  endgenerate

endmodule
