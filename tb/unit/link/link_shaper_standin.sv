// behavioural stand-in for the shaper: known fading samples, random grant delays
module link_shaper (
  input  wire        clk,
  input  wire        rst,
  input  wire        sweep_active,
  input  wire [7:0]  sweep_address,
  input  wire        start,
  input  wire        enabled,
  input  wire [63:0] seed,
  input  wire [7:0]  scale_forward,
  input  wire [7:0]  scale_inverse,
  input  wire        frame_request,
  input  wire [2:0]  frame_request_tap,
  input  wire        spectrum_write,
  input  wire [5:0]  spectrum_address,
  input  wire [63:0] spectrum_data,
  input  wire        fade_read,
  input  wire [2:0]  fade_read_tap,
  input  wire [6:0]  fade_read_index,
  output reg         fade_read_grant,
  output reg  [31:0] fade_data,
  output reg         fade_data_valid,
  output reg         frame_done,
  output reg  [2:0]  frame_done_tap,
  output wire [15:0] frame_cycles
);
  import link_unit_pkg::*;

  int frame [0:7];
  int requests;
  int spectrum_writes;
  int wait_cycles;
  logic [2:0]  pending_tap [0:1];
  logic [6:0]  pending_index [0:1];
  logic [1:0]  pending_valid;

  assign frame_cycles = 16'd2345;

  initial begin
    requests = 0;
    spectrum_writes = 0;
    wait_cycles = 0;
    pending_valid = 2'b00;
    for (int k = 0; k < 8; k++)
      frame[k] = 0;
  end

  always @(posedge clk) begin
    fade_read_grant <= 1'b0;
    fade_data_valid <= 1'b0;
    frame_done      <= 1'b0;
    pending_valid   <= {pending_valid[0], 1'b0};
    pending_tap[1]   <= pending_tap[0];
    pending_index[1] <= pending_index[0];

    if (pending_valid[1]) begin
      fade_data_valid <= 1'b1;
      fade_data       <= fading(pending_tap[1], 128 * frame[pending_tap[1]] + pending_index[1]);
    end

    if (rst || start) begin
      for (int k = 0; k < 8; k++)
        frame[k] = 0;
      wait_cycles = 0;
    end else begin
      // grant is combinational in the real shaper's port; here it comes 0 to 3 cycles after the request
      if (fade_read && !fade_read_grant) begin
        if (!enabled)
          $display("ERROR: fade read while disabled");
        if (wait_cycles == 0) begin
          fade_read_grant <= 1'b1;
          pending_valid[0] <= 1'b1;
          pending_tap[0]   <= fade_read_tap;
          pending_index[0] <= fade_read_index;
          wait_cycles = $urandom_range(0, 3);
        end else begin
          wait_cycles = wait_cycles - 1;
        end
      end
      if (frame_request) begin
        frame[frame_request_tap] = frame[frame_request_tap] + 1;
        requests = requests + 1;
      end
    end
    if (spectrum_write)
      spectrum_writes = spectrum_writes + 1;
  end

endmodule
