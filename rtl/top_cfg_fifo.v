module top_cfg_fifo (
  input  wire        clk_cfg,
  input  wire        cfg_rst_n,
  input  wire        push,
  input  wire [84:0] push_entry,
  output wire        full,
  input  wire        clk_core,
  input  wire        core_rst_n,
  input  wire        pop,
  output wire        empty,
  output wire [84:0] head
);

  reg  [84:0] entries [0:3];
  reg  [2:0]  write_count;
  reg  [2:0]  write_gray;
  reg  [2:0]  read_count;
  reg  [2:0]  read_gray;
  wire [2:0]  write_next;
  wire [2:0]  read_next;
  wire [2:0]  read_gray_cfg;
  wire [2:0]  write_gray_core;

  // write side
  assign write_next = write_count + 3'd1;

  always @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      write_count <= 3'd0;
      write_gray <= 3'd0;
    end else if (push) begin
      write_count <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always @(posedge clk_cfg) begin
    if (push)
      entries[write_count[1:0]] <= push_entry;
  end

  sync_gray #(
    .WIDTH (3)
  ) u_read_sync (
    .clk (clk_cfg),
    .d   (read_gray),
    .q   (read_gray_cfg)
  );

  assign full = (write_gray == {~read_gray_cfg[2:1], read_gray_cfg[0]});

  // read side
  assign read_next = read_count + 3'd1;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      read_count <= 3'd0;
      read_gray <= 3'd0;
    end else if (pop) begin
      read_count <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  sync_gray #(
    .WIDTH (3)
  ) u_write_sync (
    .clk (clk_core),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  assign empty = (read_gray == write_gray_core);
  assign head = entries[read_count[1:0]];

endmodule
