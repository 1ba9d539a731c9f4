set name "link_shaper: queue entry 0 loaded with the request tap in every cycle"
set scope link_shaper

# The changed register is built beside entry 0. Entry 0 reaches nothing but next_tap while queue_head is
# 0, and next_tap is used only in a cycle with begin_frame out of reset, so the proof compares the two
# there. The rest of the property is an invariant that lets induction close: the shaper's remaining work
# in cycles (2,176 a frame) against the cycles counted since the start or the last request. Its sums
# take more SAT conflicts than ABC's default before the register correspondence accepts them.
set property entry_differs
set conflicts 100000
set edits {
  {rtl/link_shaper.v
"  endgenerate
"
"  endgenerate

  reg [2:0] entry0_changed;

  always @(posedge clk) begin
    if (~rst & start)
      entry0_changed <= 3'd0;
    else
      entry0_changed <= frame_request_tap;
  end

  reg        enabled_before;
  reg        reset_before;
  reg        tracking;
  reg        requested;
  reg \[14:0\] quiet;

  always @(posedge clk) begin
    enabled_before <= enabled;
    reset_before <= rst;
    tracking <= ~rst & enabled & (start | tracking);
    if (start)
      requested <= 1'b0;
    else if (push)
      requested <= 1'b1;
    if (start | push)
      quiet <= 15'd0;
    else if (quiet != 15'h7fff)
      quiet <= quiet + 15'd1;
  end

  // first cycle of each pass, counted from the first cycle of the frame
  reg \[11:0\] pass_start;
  always @(*) begin
    case (pass)
      4'd0: pass_start = 12'd0;
      4'd1: pass_start = 12'd139;
      4'd2: pass_start = 12'd275;
      4'd3: pass_start = 12'd411;
      4'd4: pass_start = 12'd547;
      4'd5: pass_start = 12'd683;
      4'd6: pass_start = 12'd819;
      4'd7: pass_start = 12'd955;
      4'd8: pass_start = 12'd1090;
      4'd9: pass_start = 12'd1224;
      4'd10: pass_start = 12'd1360;
      4'd11: pass_start = 12'd1496;
      4'd12: pass_start = 12'd1632;
      4'd13: pass_start = 12'd1768;
      4'd14: pass_start = 12'd1904;
      default: pass_start = 12'd2040;
    endcase
  end

  wire \[17:0\] elapsed = pass_start + step + 18'd1;
  wire \[17:0\] work = queue_count * 18'd2176 + (frame_active ? 18'd2176 - elapsed : 18'd0);
  wire        busy = frame_active | (queue_count != 4'd0);
  wire        in_pass = ~frame_active | (step <= last_step);
  wire        entry0_same = entry0_changed == queue_entry\[0\];

  wire        first_frames = ~requested & (queue_tail == 3'd0) & (queue_head == 3'd0 - queue_count\[2:0\])
                             & ((queue_count != 4'd8) | entry0_same)
                             & (busy ? ({3'd0, quiet} + work == 18'd17408) : (quiet >= 15'd17408));
  wire        waiting = (queue_count == 4'd1) & ~frame_active & (quiet == 15'd0) & (queue_tail == queue_head + 3'd1)
                        & ((queue_head != 3'd0) | entry0_same);
  wire        shaping = (queue_count == 4'd0) & frame_active & ({3'd0, quiet} == elapsed) & (queue_tail == queue_head);
  wire        idle = (queue_count == 4'd0) & ~frame_active & (quiet >= 15'd2176) & (queue_tail == queue_head);
  wire        served = requested & (waiting | shaping | idle);
  wire        stopped = (~enabled_before | reset_before) & ~frame_active & (queue_count == 4'd0);
  wire        invariant = tracking ? (in_pass & (first_frames | served)) : stopped;

  wire entry_differs = ~invariant | (~rst & begin_frame & (queue_head == 3'd0) & ~entry0_same);
"}
}

# The interface description, Link enable: a link comes out of reset disabled, and setting the enable
# starts frame generation, so start is high in exactly the first cycle of every enabled period. The
# specification, Doppler shaper: tap k runs 16 updates behind tap k-1, so requests are at least 2,560
# cycles apart. The specification, Tap interpolators, with the interface description, Link enable and
# Link registers and memories: interval 0 starts at least 1,024 slots after the enable, an interval is
# at least 32 slots, and a tap takes the last sample of frame 0 at update 8,128, so the first request
# after the start comes more than 4,096 slots (20,480 cycles) after it.
set rules_clock clk
set rules {
module rules (
  input  wire clk,
  input  wire rst,
  input  wire start,
  input  wire enabled,
  input  wire frame_request,
  output wire kept
);

  reg        enabled_before;
  reg        reset_before;
  reg        requested;
  reg [14:0] quiet;
  wire       taken = frame_request && enabled && !start;

  always @(posedge clk) begin
    enabled_before <= enabled;
    reset_before <= rst;
    if (start)
      requested <= 1'b0;
    else if (taken)
      requested <= 1'b1;
    if (start || taken)
      quiet <= 15'd0;
    else if (quiet != 15'h7fff)
      quiet <= quiet + 15'd1;
  end

  wire early = requested ? quiet < 15'd2559 : quiet < 15'd20479;

  assign kept = start == (enabled && !enabled_before) && !(reset_before && enabled) && !(taken && early);

endmodule
}
