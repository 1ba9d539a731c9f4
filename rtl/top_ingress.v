module top_ingress (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [31:0] tx0_data,
  input  wire        tx0_valid,
  input  wire [31:0] tx1_data,
  input  wire        tx1_valid,
  output reg  [31:0] stream0_data,
  output reg         stream0_valid,
  output reg  [31:0] stream1_data,
  output reg         stream1_valid,
  output reg         tx_slot,
  output reg         slot,
  output reg  [15:0] drop0_count,
  output reg  [15:0] drop1_count
);

  reg  [31:0] edge0_data;
  reg         edge0_valid;
  reg  [31:0] edge1_data;
  reg         edge1_valid;
  reg  [2:0]  slot_count;
  reg         slot_start;
  reg         drop0;
  reg         drop1;

  // west edge registers
  always @(posedge clk) begin
    edge0_data <= tx0_data;
    edge1_data <= tx1_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      edge0_valid <= 1'b0;
      edge1_valid <= 1'b0;
    end else begin
      edge0_valid <= tx0_valid;
      edge1_valid <= tx1_valid;
    end
  end

  // slot phase, free-running from the core reset
  always @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= 3'd0;
      tx_slot <= 1'b0;
      slot_start <= 1'b0;
    end else begin
      if (slot_count == 3'd4)
        slot_count <= 3'd0;
      else
        slot_count <= slot_count + 3'd1;
      tx_slot <= (slot_count == 3'd4);
      slot_start <= tx_slot;
    end
  end

  // off-phase valids
  // The counters sit with the status logic across the die, so each drop is registered at the edge first.
  always @(posedge clk) begin
    if (!rst_n) begin
      drop0 <= 1'b0;
      drop1 <= 1'b0;
    end else begin
      drop0 <= edge0_valid & ~slot_start;
      drop1 <= edge1_valid & ~slot_start;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      drop0_count <= 16'd0;
      drop1_count <= 16'd0;
    end else begin
      if (drop0 && drop0_count != 16'hffff)
        drop0_count <= drop0_count + 16'd1;
      if (drop1 && drop1_count != 16'hffff)
        drop1_count <= drop1_count + 16'd1;
    end
  end

  // first fan-out stage
  always @(posedge clk) begin
    stream0_data <= edge0_data;
    stream1_data <= edge1_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stream0_valid <= 1'b0;
      stream1_valid <= 1'b0;
      slot <= 1'b0;
    end else begin
      stream0_valid <= edge0_valid & slot_start;
      stream1_valid <= edge1_valid & slot_start;
      slot <= slot_start;
    end
  end

endmodule
