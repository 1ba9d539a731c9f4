module despina_fce (
  input  wire        clk_core,
  input  wire        clk_cfg,
  input  wire        rst_core_n,
  input  wire        rst_cfg_n,
  input  wire [31:0] tx0_data,
  input  wire        tx0_valid,
  input  wire [31:0] tx1_data,
  input  wire        tx1_valid,
  output wire        tx_slot,
  output wire [31:0] rx0_data,
  output wire        rx0_valid,
  output wire [31:0] rx1_data,
  output wire        rx1_valid,
  output wire [31:0] rx2_data,
  output wire        rx2_valid,
  output wire [31:0] rx3_data,
  output wire        rx3_valid,
  input  wire [31:0] cfg_in_data,
  input  wire        cfg_in_valid,
  output wire        cfg_in_ready,
  output wire [31:0] cfg_out_data,
  output wire        cfg_out_valid,
  input  wire        cfg_out_ready,
  input  wire        scan_en,
  input  wire [16:0] scan_in,
  output wire [16:0] scan_out
);

  wire         core_rst_n;
  wire         cfg_rst_n;
  wire         core_cross_rst_n;
  wire         cfg_cross_rst_n;
  wire         core_cross_seen_n;
  wire [7:0]   link_rst_n;
  wire         return_rst_n;
  wire [31:0]  stream0_data;
  wire         stream0_valid;
  wire [31:0]  stream1_data;
  wire         stream1_valid;
  wire         slot;
  wire [15:0]  drop0_count;
  wire [15:0]  drop1_count;
  wire [255:0] link_data;
  wire [7:0]   link_valid;
  wire [255:0] return_data;
  wire [7:0]   return_valid;
  wire [127:0] frame_cycles;
  wire [7:0]   link_enabled;
  wire [7:0]   link_ready;
  wire [7:0]   link_write;
  wire [159:0] column_tx_data;
  wire [4:0]   column_tx_valid;
  wire [4:0]   column_tx_slot;
  wire [7:0]   link_wr_valid;
  wire [59:0]  column_wr_addr;
  wire [319:0] column_wr_data;
  wire [11:0]  write_address;
  wire [63:0]  write_data;
  wire [11:0]  rx_gain0;
  wire [11:0]  rx_gain1;
  wire [11:0]  rx_gain2;
  wire [11:0]  rx_gain3;
  wire [15:0]  applied_count;
  wire [3:0]   saturation;
  wire         fifo_full;
  wire         fifo_empty;
  wire         push;
  wire [84:0]  push_entry;
  wire         pop;
  wire [84:0]  head;
  wire         read_start;
  wire [3:0]   read_link;
  wire         read_blocked;

  // chains are stitched after synthesis
  assign scan_out = 17'd0;

  top_resets u_resets (
    .clk_core          (clk_core),
    .clk_cfg           (clk_cfg),
    .rst_core_n        (rst_core_n),
    .rst_cfg_n         (rst_cfg_n),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .core_cross_rst_n  (core_cross_rst_n),
    .cfg_cross_rst_n   (cfg_cross_rst_n),
    .core_cross_seen_n (core_cross_seen_n),
    .link_rst_n        (link_rst_n),
    .return_rst_n      (return_rst_n)
  );

  // transmit ingress and fan-out
  top_ingress u_ingress (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .tx0_data      (tx0_data),
    .tx0_valid     (tx0_valid),
    .tx1_data      (tx1_data),
    .tx1_valid     (tx1_valid),
    .stream0_data  (stream0_data),
    .stream0_valid (stream0_valid),
    .stream1_data  (stream1_data),
    .stream1_valid (stream1_valid),
    .tx_slot       (tx_slot),
    .slot          (slot),
    .drop0_count   (drop0_count),
    .drop1_count   (drop1_count)
  );

  // partition columns, west to east: links 0 and 1, 2 and 3, 4 and 5, then 6, then 7
  top_column_stage #(
    .LINKS (2)
  ) u_column0 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .stream_data   (stream0_data),
    .stream_valid  (stream0_valid),
    .stream_slot   (slot),
    .write_valid   (link_write[1:0]),
    .write_address (write_address),
    .write_data    (write_data),
    .tx_data       (column_tx_data[31:0]),
    .tx_valid      (column_tx_valid[0]),
    .tx_slot       (column_tx_slot[0]),
    .cfg_wr_valid  (link_wr_valid[1:0]),
    .cfg_wr_addr   (column_wr_addr[11:0]),
    .cfg_wr_data   (column_wr_data[63:0])
  );

  top_column_stage #(
    .LINKS (2)
  ) u_column1 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .stream_data   (stream0_data),
    .stream_valid  (stream0_valid),
    .stream_slot   (slot),
    .write_valid   (link_write[3:2]),
    .write_address (write_address),
    .write_data    (write_data),
    .tx_data       (column_tx_data[63:32]),
    .tx_valid      (column_tx_valid[1]),
    .tx_slot       (column_tx_slot[1]),
    .cfg_wr_valid  (link_wr_valid[3:2]),
    .cfg_wr_addr   (column_wr_addr[23:12]),
    .cfg_wr_data   (column_wr_data[127:64])
  );

  top_column_stage #(
    .LINKS (2)
  ) u_column2 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .stream_data   (stream1_data),
    .stream_valid  (stream1_valid),
    .stream_slot   (slot),
    .write_valid   (link_write[5:4]),
    .write_address (write_address),
    .write_data    (write_data),
    .tx_data       (column_tx_data[95:64]),
    .tx_valid      (column_tx_valid[2]),
    .tx_slot       (column_tx_slot[2]),
    .cfg_wr_valid  (link_wr_valid[5:4]),
    .cfg_wr_addr   (column_wr_addr[35:24]),
    .cfg_wr_data   (column_wr_data[191:128])
  );

  top_column_stage #(
    .LINKS (1)
  ) u_column3 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .stream_data   (stream1_data),
    .stream_valid  (stream1_valid),
    .stream_slot   (slot),
    .write_valid   (link_write[6]),
    .write_address (write_address),
    .write_data    (write_data),
    .tx_data       (column_tx_data[127:96]),
    .tx_valid      (column_tx_valid[3]),
    .tx_slot       (column_tx_slot[3]),
    .cfg_wr_valid  (link_wr_valid[6]),
    .cfg_wr_addr   (column_wr_addr[47:36]),
    .cfg_wr_data   (column_wr_data[255:192])
  );

  top_column_stage #(
    .LINKS (1)
  ) u_column4 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .stream_data   (stream1_data),
    .stream_valid  (stream1_valid),
    .stream_slot   (slot),
    .write_valid   (link_write[7]),
    .write_address (write_address),
    .write_data    (write_data),
    .tx_data       (column_tx_data[159:128]),
    .tx_valid      (column_tx_valid[4]),
    .tx_slot       (column_tx_slot[4]),
    .cfg_wr_valid  (link_wr_valid[7]),
    .cfg_wr_addr   (column_wr_addr[59:48]),
    .cfg_wr_data   (column_wr_data[319:256])
  );

  fce_link u_link0 (
    .clk_core          (clk_core),
    .rst_core_n        (link_rst_n[0]),
    .tx_data           (column_tx_data[31:0]),
    .tx_valid          (column_tx_valid[0]),
    .tx_slot           (column_tx_slot[0]),
    .link_data         (link_data[31:0]),
    .link_valid        (link_valid[0]),
    .cfg_wr_valid      (link_wr_valid[0]),
    .cfg_wr_addr       (column_wr_addr[11:0]),
    .cfg_wr_data       (column_wr_data[63:0]),
    .stat_frame_cycles (frame_cycles[15:0]),
    .stat_ready        (link_ready[0]),
    .stat_enabled      (link_enabled[0]),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          ()
  );

  fce_link u_link1 (
    .clk_core          (clk_core),
    .rst_core_n        (link_rst_n[1]),
    .tx_data           (column_tx_data[31:0]),
    .tx_valid          (column_tx_valid[0]),
    .tx_slot           (column_tx_slot[0]),
    .link_data         (link_data[63:32]),
    .link_valid        (link_valid[1]),
    .cfg_wr_valid      (link_wr_valid[1]),
    .cfg_wr_addr       (column_wr_addr[11:0]),
    .cfg_wr_data       (column_wr_data[63:0]),
    .stat_frame_cycles (frame_cycles[31:16]),
    .stat_ready        (link_ready[1]),
    .stat_enabled      (link_enabled[1]),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          ()
  );

  fce_link u_link2 (
    .clk_core          (clk_core),
    .rst_core_n        (link_rst_n[2]),
    .tx_data           (column_tx_data[63:32]),
    .tx_valid          (column_tx_valid[1]),
    .tx_slot           (column_tx_slot[1]),
    .link_data         (link_data[95:64]),
    .link_valid        (link_valid[2]),
    .cfg_wr_valid      (link_wr_valid[2]),
    .cfg_wr_addr       (column_wr_addr[23:12]),
    .cfg_wr_data       (column_wr_data[127:64]),
    .stat_frame_cycles (frame_cycles[47:32]),
    .stat_ready        (link_ready[2]),
    .stat_enabled      (link_enabled[2]),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          ()
  );

  fce_link u_link3 (
    .clk_core          (clk_core),
    .rst_core_n        (link_rst_n[3]),
    .tx_data           (column_tx_data[63:32]),
    .tx_valid          (column_tx_valid[1]),
    .tx_slot           (column_tx_slot[1]),
    .link_data         (link_data[127:96]),
    .link_valid        (link_valid[3]),
    .cfg_wr_valid      (link_wr_valid[3]),
    .cfg_wr_addr       (column_wr_addr[23:12]),
    .cfg_wr_data       (column_wr_data[127:64]),
    .stat_frame_cycles (frame_cycles[63:48]),
    .stat_ready        (link_ready[3]),
    .stat_enabled      (link_enabled[3]),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          ()
  );

  fce_link u_link4 (
    .clk_core          (clk_core),
    .rst_core_n        (link_rst_n[4]),
    .tx_data           (column_tx_data[95:64]),
    .tx_valid          (column_tx_valid[2]),
    .tx_slot           (column_tx_slot[2]),
    .link_data         (link_data[159:128]),
    .link_valid        (link_valid[4]),
    .cfg_wr_valid      (link_wr_valid[4]),
    .cfg_wr_addr       (column_wr_addr[35:24]),
    .cfg_wr_data       (column_wr_data[191:128]),
    .stat_frame_cycles (frame_cycles[79:64]),
    .stat_ready        (link_ready[4]),
    .stat_enabled      (link_enabled[4]),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          ()
  );

  fce_link u_link5 (
    .clk_core          (clk_core),
    .rst_core_n        (link_rst_n[5]),
    .tx_data           (column_tx_data[95:64]),
    .tx_valid          (column_tx_valid[2]),
    .tx_slot           (column_tx_slot[2]),
    .link_data         (link_data[191:160]),
    .link_valid        (link_valid[5]),
    .cfg_wr_valid      (link_wr_valid[5]),
    .cfg_wr_addr       (column_wr_addr[35:24]),
    .cfg_wr_data       (column_wr_data[191:128]),
    .stat_frame_cycles (frame_cycles[95:80]),
    .stat_ready        (link_ready[5]),
    .stat_enabled      (link_enabled[5]),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          ()
  );

  fce_link u_link6 (
    .clk_core          (clk_core),
    .rst_core_n        (link_rst_n[6]),
    .tx_data           (column_tx_data[127:96]),
    .tx_valid          (column_tx_valid[3]),
    .tx_slot           (column_tx_slot[3]),
    .link_data         (link_data[223:192]),
    .link_valid        (link_valid[6]),
    .cfg_wr_valid      (link_wr_valid[6]),
    .cfg_wr_addr       (column_wr_addr[47:36]),
    .cfg_wr_data       (column_wr_data[255:192]),
    .stat_frame_cycles (frame_cycles[111:96]),
    .stat_ready        (link_ready[6]),
    .stat_enabled      (link_enabled[6]),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          ()
  );

  fce_link u_link7 (
    .clk_core          (clk_core),
    .rst_core_n        (link_rst_n[7]),
    .tx_data           (column_tx_data[159:128]),
    .tx_valid          (column_tx_valid[4]),
    .tx_slot           (column_tx_slot[4]),
    .link_data         (link_data[255:224]),
    .link_valid        (link_valid[7]),
    .cfg_wr_valid      (link_wr_valid[7]),
    .cfg_wr_addr       (column_wr_addr[59:48]),
    .cfg_wr_data       (column_wr_data[319:256]),
    .stat_frame_cycles (frame_cycles[127:112]),
    .stat_ready        (link_ready[7]),
    .stat_enabled      (link_enabled[7]),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          ()
  );

  // return to the notch
  top_return u_return0 (
    .clk          (clk_core),
    .rst_n        (return_rst_n),
    .link_data    (link_data[31:0]),
    .link_valid   (link_valid[0]),
    .return_data  (return_data[31:0]),
    .return_valid (return_valid[0])
  );

  top_return u_return1 (
    .clk          (clk_core),
    .rst_n        (return_rst_n),
    .link_data    (link_data[63:32]),
    .link_valid   (link_valid[1]),
    .return_data  (return_data[63:32]),
    .return_valid (return_valid[1])
  );

  top_return u_return2 (
    .clk          (clk_core),
    .rst_n        (return_rst_n),
    .link_data    (link_data[95:64]),
    .link_valid   (link_valid[2]),
    .return_data  (return_data[95:64]),
    .return_valid (return_valid[2])
  );

  top_return u_return3 (
    .clk          (clk_core),
    .rst_n        (return_rst_n),
    .link_data    (link_data[127:96]),
    .link_valid   (link_valid[3]),
    .return_data  (return_data[127:96]),
    .return_valid (return_valid[3])
  );

  top_return u_return4 (
    .clk          (clk_core),
    .rst_n        (return_rst_n),
    .link_data    (link_data[159:128]),
    .link_valid   (link_valid[4]),
    .return_data  (return_data[159:128]),
    .return_valid (return_valid[4])
  );

  top_return u_return5 (
    .clk          (clk_core),
    .rst_n        (return_rst_n),
    .link_data    (link_data[191:160]),
    .link_valid   (link_valid[5]),
    .return_data  (return_data[191:160]),
    .return_valid (return_valid[5])
  );

  top_return u_return6 (
    .clk          (clk_core),
    .rst_n        (return_rst_n),
    .link_data    (link_data[223:192]),
    .link_valid   (link_valid[6]),
    .return_data  (return_data[223:192]),
    .return_valid (return_valid[6])
  );

  top_return u_return7 (
    .clk          (clk_core),
    .rst_n        (return_rst_n),
    .link_data    (link_data[255:224]),
    .link_valid   (link_valid[7]),
    .return_data  (return_data[255:224]),
    .return_valid (return_valid[7])
  );

  // receive summers
  top_summer u_summer0 (
    .clk          (clk_core),
    .rst_n        (return_rst_n),
    .first_data   (return_data[31:0]),
    .first_valid  (return_valid[0]),
    .second_data  (return_data[159:128]),
    .second_valid (return_valid[4]),
    .gain         (rx_gain0),
    .rx_data      (rx0_data),
    .rx_valid     (rx0_valid),
    .saturation   (saturation[0])
  );

  top_summer u_summer1 (
    .clk          (clk_core),
    .rst_n        (return_rst_n),
    .first_data   (return_data[63:32]),
    .first_valid  (return_valid[1]),
    .second_data  (return_data[191:160]),
    .second_valid (return_valid[5]),
    .gain         (rx_gain1),
    .rx_data      (rx1_data),
    .rx_valid     (rx1_valid),
    .saturation   (saturation[1])
  );

  top_summer u_summer2 (
    .clk          (clk_core),
    .rst_n        (return_rst_n),
    .first_data   (return_data[95:64]),
    .first_valid  (return_valid[2]),
    .second_data  (return_data[223:192]),
    .second_valid (return_valid[6]),
    .gain         (rx_gain2),
    .rx_data      (rx2_data),
    .rx_valid     (rx2_valid),
    .saturation   (saturation[2])
  );

  top_summer u_summer3 (
    .clk          (clk_core),
    .rst_n        (return_rst_n),
    .first_data   (return_data[127:96]),
    .first_valid  (return_valid[3]),
    .second_data  (return_data[255:224]),
    .second_valid (return_valid[7]),
    .gain         (rx_gain3),
    .rx_data      (rx3_data),
    .rx_valid     (rx3_valid),
    .saturation   (saturation[3])
  );

  // configuration
  top_cfg_decoder u_decoder (
    .clk          (clk_cfg),
    .rst_n        (cfg_rst_n),
    .cross_rst_n  (cfg_cross_rst_n),
    .cfg_in_data  (cfg_in_data),
    .cfg_in_valid (cfg_in_valid),
    .cfg_in_ready (cfg_in_ready),
    .fifo_full    (fifo_full),
    .read_blocked (read_blocked),
    .push         (push),
    .push_entry   (push_entry),
    .read_start   (read_start),
    .read_link    (read_link)
  );

  top_cfg_fifo u_fifo (
    .clk_cfg    (clk_cfg),
    .cfg_rst_n  (cfg_cross_rst_n),
    .push       (push),
    .push_entry (push_entry),
    .full       (fifo_full),
    .clk_core   (clk_core),
    .core_rst_n (core_cross_rst_n),
    .pop        (pop),
    .empty      (fifo_empty),
    .head       (head)
  );

  top_write_issue u_write_issue (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .cross_rst_n   (core_cross_rst_n),
    .empty         (fifo_empty),
    .head          (head),
    .pop           (pop),
    .link_write    (link_write),
    .write_address (write_address),
    .write_data    (write_data),
    .rx_gain0      (rx_gain0),
    .rx_gain1      (rx_gain1),
    .rx_gain2      (rx_gain2),
    .rx_gain3      (rx_gain3),
    .applied_count (applied_count)
  );

  top_status u_status (
    .clk_cfg           (clk_cfg),
    .cfg_rst_n         (cfg_rst_n),
    .cfg_cross_rst_n   (cfg_cross_rst_n),
    .core_cross_seen_n (core_cross_seen_n),
    .read_start        (read_start),
    .read_link         (read_link),
    .read_blocked      (read_blocked),
    .cfg_out_data      (cfg_out_data),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_ready     (cfg_out_ready),
    .clk_core          (clk_core),
    .core_cross_rst_n  (core_cross_rst_n),
    .applied_count     (applied_count),
    .drop0_count       (drop0_count),
    .drop1_count       (drop1_count),
    .frame_cycles      (frame_cycles),
    .link_enabled      (link_enabled),
    .link_ready        (link_ready)
  );

endmodule
