module top_write_issue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cross_rst_n,
  input  wire        empty,
  input  wire [84:0] head,
  output wire        pop,
  output reg  [7:0]  link_write,
  output reg  [11:0] write_address,
  output reg  [63:0] write_data,
  output reg  [11:0] rx_gain0,
  output reg  [11:0] rx_gain1,
  output reg  [11:0] rx_gain2,
  output reg  [11:0] rx_gain3,
  output reg  [15:0] applied_count
);

  reg  [2:0]  gap;
  reg         issue_valid;
  reg  [84:0] issue_entry;
  wire [7:0]  issue_mask;
  wire        issue_top;
  wire [11:0] issue_address;
  wire [63:0] issue_data;
  wire        gain_write;

  // one write in any 8 cycles, so that every link can commit it before the next
  assign pop = cross_rst_n & ~empty & (gap == 3'd0);

  always @(posedge clk) begin
    if (!rst_n)
      gap <= 3'd0;
    else if (pop)
      gap <= 3'd7;
    else if (gap != 3'd0)
      gap <= gap - 3'd1;
  end

  // FIFO head, qualified by the synchronized write pointer
  always @(posedge clk) begin
    if (pop)
      issue_entry <= head;
  end

  always @(posedge clk) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= pop;
  end

  assign issue_mask = issue_entry[84:77];
  assign issue_top = issue_entry[76];
  assign issue_address = issue_entry[75:64];
  assign issue_data = issue_entry[63:0];

  // link write bus
  always @(posedge clk) begin
    if (issue_valid) begin
      write_address <= issue_address;
      write_data <= issue_data;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      link_write <= 8'd0;
    else
      link_write <= (issue_valid & ~issue_top) ? issue_mask : 8'd0;
  end

  // top registers
  assign gain_write = issue_valid & issue_top & (issue_address[11:2] == 10'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      rx_gain0 <= 12'h100;
      rx_gain1 <= 12'h100;
      rx_gain2 <= 12'h100;
      rx_gain3 <= 12'h100;
    end else if (gain_write) begin
      case (issue_address[1:0])
        2'd0: rx_gain0 <= issue_data[11:0];
        2'd1: rx_gain1 <= issue_data[11:0];
        2'd2: rx_gain2 <= issue_data[11:0];
        default: rx_gain3 <= issue_data[11:0];
      endcase
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      applied_count <= 16'd0;
    else if (issue_valid)
      applied_count <= applied_count + 16'd1;
  end

endmodule
