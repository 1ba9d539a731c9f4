module top_resets (
  input  wire       clk_core,
  input  wire       clk_cfg,
  input  wire       rst_core_n,
  input  wire       rst_cfg_n,
  output wire       core_rst_n,
  output wire       cfg_rst_n,
  output wire       core_cross_rst_n,
  output wire       cfg_cross_rst_n,
  output wire       core_cross_seen_n,
  output wire [7:0] link_rst_n,
  output wire       return_rst_n
);

  wire both_rst_n;
  wire core_sync_n;
  wire cfg_sync_n;
  wire core_cross_sync_n;
  wire cfg_cross_sync_n;
  wire core_cross_timed_n;
  wire cfg_cross_timed_n;
  wire cfg_cross_seen_n;
  reg  core_cross_released;
  reg  core_partner_reset;
  reg  cfg_cross_released;
  reg  cfg_partner_reset;
  reg  link_rst_stage_n;
  reg  [3:0] return_hold_n;

  // Every synchronizer output passes two flops without reset before any logic sees it. The second flop
  // resolves the assertion edge, which arrives at any point of the cycle.

  // own domains
  reset_sync u_core_reset (
    .clk    (clk_core),
    .arst_n (rst_core_n),
    .rst_n  (core_sync_n)
  );

  sync_2ff u_core_retime (
    .clk (clk_core),
    .d   (core_sync_n),
    .q   (core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk    (clk_cfg),
    .arst_n (rst_cfg_n),
    .rst_n  (cfg_sync_n)
  );

  sync_2ff u_cfg_retime (
    .clk (clk_cfg),
    .d   (cfg_sync_n),
    .q   (cfg_rst_n)
  );

  // crossings, asserted by either pin
  assign both_rst_n = rst_core_n & rst_cfg_n;

  reset_sync u_core_cross_reset (
    .clk    (clk_core),
    .arst_n (both_rst_n),
    .rst_n  (core_cross_sync_n)
  );

  sync_2ff u_core_cross_retime (
    .clk (clk_core),
    .d   (core_cross_sync_n),
    .q   (core_cross_timed_n)
  );

  reset_sync u_cfg_cross_reset (
    .clk    (clk_cfg),
    .arst_n (both_rst_n),
    .rst_n  (cfg_cross_sync_n)
  );

  sync_2ff u_cfg_cross_retime (
    .clk (clk_cfg),
    .d   (cfg_cross_sync_n),
    .q   (cfg_cross_timed_n)
  );

  // The core side of the crossings leaves reset only after the cfg side's retimed reset has been seen
  // low and then high, and the cfg side only after the core side has been seen in reset and released.
  // A synchronized copy can still show the level from before the reset when the own side is ready to
  // leave it, so the partner flag must first record the low level.
  sync_2ff u_cfg_release_sync (
    .clk (clk_core),
    .d   (cfg_cross_timed_n),
    .q   (cfg_cross_seen_n)
  );

  assign core_cross_rst_n = core_cross_timed_n & (core_cross_released | (core_partner_reset & cfg_cross_seen_n));

  always @(posedge clk_core) begin
    core_cross_released <= core_cross_rst_n;
    core_partner_reset <= ~core_cross_released & (core_partner_reset | ~cfg_cross_seen_n);
  end

  sync_2ff u_core_release_sync (
    .clk (clk_cfg),
    .d   (core_cross_released),
    .q   (core_cross_seen_n)
  );

  assign cfg_cross_rst_n = cfg_cross_timed_n & (cfg_cross_released | (cfg_partner_reset & core_cross_seen_n));

  always @(posedge clk_cfg) begin
    cfg_cross_released <= cfg_cross_rst_n;
    cfg_partner_reset <= ~cfg_cross_released & (cfg_partner_reset | ~core_cross_seen_n);
  end

  // partition resets, same depth for every link
  // Each link keeps a reset register of its own, so that it can stand beside its partition. Merged into one, the
  // eight drove all partitions' reset pins over 175 to 219 um and missed setup by 69.7 ps in flat timing (r26).
  always @(posedge clk_core) begin
    link_rst_stage_n <= core_rst_n;
  end

  genvar link;
  generate
    for (link = 0; link < 8; link = link + 1) begin : g_link_reset
      (* keep *) reg link_rst_q;
      always @(posedge clk_core) begin
        link_rst_q <= link_rst_stage_n;
      end
      assign link_rst_n[link] = link_rst_q;
    end
  endgenerate

  // The partitions see the core reset two cycles late, so a short pulse would let a valid that was
  // in flight before it reach the ports. The return and summer stages therefore stay in reset until
  // four cycles after the core reset releases.
  always @(posedge clk_core) begin
    return_hold_n <= {return_hold_n[2:0], core_rst_n};
  end

  assign return_rst_n = core_rst_n & return_hold_n[3];

endmodule
