module top_column_stage #(
  parameter LINKS = 2
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [31:0]      stream_data,
  input  wire             stream_valid,
  input  wire             stream_slot,
  input  wire [LINKS-1:0] write_valid,
  input  wire [11:0]      write_address,
  input  wire [63:0]      write_data,
  output wire [31:0]      tx_data,
  output wire             tx_valid,
  output wire             tx_slot,
  output reg  [LINKS-1:0] cfg_wr_valid,
  output reg  [11:0]      cfg_wr_addr,
  output reg  [63:0]      cfg_wr_data
);

  // Every column holds its own copy of the last fan-out stage, so synthesis must not merge the copies.
  (* keep *) reg [31:0] column_data;
  (* keep *) reg        column_valid;
  (* keep *) reg        column_slot;

  // last fan-out stage
  always @(posedge clk) begin
    column_data <= stream_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_slot <= 1'b0;
    end else begin
      column_valid <= stream_valid;
      column_slot <= stream_slot;
    end
  end

  assign tx_data = column_data;
  assign tx_valid = column_valid;
  assign tx_slot = column_slot;

  // write bus stage
  always @(posedge clk) begin
    if (!rst_n)
      cfg_wr_valid <= {LINKS{1'b0}};
    else
      cfg_wr_valid <= write_valid;
  end

  always @(posedge clk) begin
    if (|write_valid) begin
      cfg_wr_addr <= write_address;
      cfg_wr_data <= write_data;
    end
  end

endmodule
