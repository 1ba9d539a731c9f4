module top_status (
  input  wire         clk_cfg,
  input  wire         cfg_rst_n,
  input  wire         cfg_cross_rst_n,
  input  wire         core_cross_seen_n,
  input  wire         read_start,
  input  wire [3:0]   read_link,
  output wire         read_blocked,
  output reg  [31:0]  cfg_out_data,
  output wire         cfg_out_valid,
  input  wire         cfg_out_ready,
  input  wire         clk_core,
  input  wire         core_cross_rst_n,
  input  wire [15:0]  applied_count,
  input  wire [15:0]  drop0_count,
  input  wire [15:0]  drop1_count,
  input  wire [127:0] frame_cycles,
  input  wire [7:0]   link_enabled,
  input  wire [7:0]   link_ready
);

  localparam IDLE = 2'd0;
  localparam WAIT = 2'd1;
  localparam SEND = 2'd2;

  reg  [1:0]  state;
  reg  [1:0]  word;
  reg         out_valid;
  reg         read_waiting;
  reg  [3:0]  waiting_link;
  reg  [3:0]  link;
  reg         request;
  wire        acknowledge_sync;
  reg         acknowledge_cfg;
  wire        start;
  // B0 loads its saturation flags into word 0 on this net, so it must keep its name
  (* keep *) wire answer;
  wire        in_reset;
  wire [31:0] first_word;
  wire [31:0] second_word;
  wire [31:0] third_word;

  wire        request_core;
  reg         acknowledge;
  reg  [15:0] selected_frame;
  reg         selected_enabled;
  reg         selected_ready;
  reg  [15:0] hold_applied;
  reg  [15:0] hold_drop0;
  reg  [15:0] hold_drop1;
  reg  [15:0] hold_frame;
  reg         hold_enabled;
  reg         hold_ready;
  wire        take;

  // B0 gates its sticky flag clear with this strobe, so it must survive synthesis as a register
  (* keep *) reg snapshot;

  // read queue of one
  // A read waits while either side of the crossing is in reset, because the request toggle is held in reset
  // and a start then would be answered without a snapshot.
  assign start = (state == IDLE) & ~in_reset & (read_start | read_waiting);
  assign read_blocked = read_waiting;

  always @(posedge clk_cfg) begin
    if (!cfg_rst_n)
      read_waiting <= 1'b0;
    else if (start)
      read_waiting <= 1'b0;
    else if (read_start)
      read_waiting <= 1'b1;
  end

  always @(posedge clk_cfg) begin
    if (read_start)
      waiting_link <= read_link;
    if (start)
      link <= read_waiting ? waiting_link : read_link;
  end

  // request toggle
  always @(posedge clk_cfg) begin
    if (!cfg_cross_rst_n)
      request <= 1'b0;
    else if (start)
      request <= ~request;
  end

  // The acknowledge takes one flop more than the core's release flag, which falls at the same core
  // edge. A core reset clears the acknowledge before the cfg side's own crossing reset asserts, and
  // the longer path makes sure the cfg side sees the reset no later than the cleared toggle.
  sync_2ff u_acknowledge_sync (
    .clk (clk_cfg),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  always @(posedge clk_cfg) begin
    acknowledge_cfg <= acknowledge_sync;
  end

  // a core reset ends the wait, and the packet is marked
  assign in_reset = ~cfg_cross_rst_n | ~core_cross_seen_n;
  assign answer = (state == WAIT) & (in_reset | (acknowledge_cfg == request));

  // status packet
  assign first_word = {4'd3, in_reset, 4'd0, link, 3'd0, hold_applied};
  assign second_word = {hold_drop0, hold_drop1};
  assign third_word = {hold_frame, 14'd0, hold_enabled, hold_ready};

  always @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      state <= IDLE;
      word <= 2'd0;
      out_valid <= 1'b0;
      cfg_out_data <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start)
            state <= WAIT;
        end
        WAIT: begin
          if (answer) begin
            state <= SEND;
            word <= 2'd0;
            out_valid <= 1'b1;
            cfg_out_data <= first_word;
          end
        end
        default: begin
          if (cfg_out_ready) begin
            word <= word + 2'd1;
            if (word == 2'd0)
              cfg_out_data <= second_word;
            else if (word == 2'd1)
              cfg_out_data <= third_word;
            else begin
              state <= IDLE;
              out_valid <= 1'b0;
              cfg_out_data <= 32'd0;
            end
          end
        end
      endcase
    end
  end

  // valid falls in the cycle in which the reset asserts, not one edge later
  assign cfg_out_valid = out_valid & cfg_rst_n;

  // core side
  sync_2ff u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_core)
  );

  assign take = core_cross_rst_n & (request_core ^ acknowledge) & ~snapshot;

  always @(posedge clk_core) begin
    if (!core_cross_rst_n) begin
      snapshot <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      snapshot <= take;
      if (snapshot)
        acknowledge <= ~acknowledge;
    end
  end

  // The link number is held from before the request toggles until after the acknowledge returns,
  // and the selection is registered one cycle ahead of the snapshot.
  always @(posedge clk_core) begin
    selected_frame <= link[3] ? 16'd0 : frame_cycles[16*link[2:0] +: 16];
    selected_enabled <= ~link[3] & link_enabled[link[2:0]];
    selected_ready <= ~link[3] & link_ready[link[2:0]];
  end

  // hold register, no reset, read by the cfg side only after the acknowledge
  always @(posedge clk_core) begin
    if (snapshot) begin
      hold_applied <= applied_count;
      hold_drop0 <= drop0_count;
      hold_drop1 <= drop1_count;
      hold_frame <= selected_frame;
      hold_enabled <= selected_enabled;
      hold_ready <= selected_ready;
    end
  end

endmodule
