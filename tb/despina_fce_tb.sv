`timescale 1ns/1ps

module despina_fce_tb;

  localparam int LATENCY = 24;

  // a valid high in cycle c gives a receive valid in cycle c + 24, so the port register loads 23 edges after the ingress edge
  localparam int RX_DELAY = LATENCY - 1;
  localparam int SLOT = 5;
  localparam int HISTORY = 64;
  localparam int PRINT_LIMIT = 25;
  localparam int MAX_SLOTS = 32768;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_READS = 512;
  localparam int UNKNOWN = 2;

  // The reset synchronizer lets go after the second rising edge and the two retiming flops after the fourth,
  // so the fifth edge after the pin rises is the first outside reset. After the pin falls the retimed
  // reset has taken hold by the third edge, and logic may still run on the first two.
  localparam int FIRST_EDGE = 5;
  localparam int ASSERT_EDGES = 3;

  // the sweep ends 260 cycles after release, and the window allows for the reset registers in front of the links
  localparam int SWEEP_LOW = 250;
  localparam int SWEEP_HIGH = 330;

  // a write is surely applied, and a drop counted, this many core cycles after its last word
  localparam int SETTLE_CYCLES = 150;
  localparam int DROP_SETTLE_CYCLES = 30;

  localparam logic [31:0] IMPULSE = 32'h7fff_0000;

  // ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [31:0] tx0_data = '0;
  logic tx0_valid = 1'b0;
  logic [31:0] tx1_data = '0;
  logic tx1_valid = 1'b0;
  wire tx_slot;
  wire [31:0] rx0_data;
  wire [31:0] rx1_data;
  wire [31:0] rx2_data;
  wire [31:0] rx3_data;
  wire rx0_valid;
  wire rx1_valid;
  wire rx2_valid;
  wire rx3_valid;
  logic [31:0] cfg_in_data = '0;
  logic cfg_in_valid = 1'b0;
  wire cfg_in_ready;
  wire [31:0] cfg_out_data;
  wire cfg_out_valid;
  logic cfg_out_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  despina_fce dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .tx0_data      (tx0_data),
    .tx0_valid     (tx0_valid),
    .tx1_data      (tx1_data),
    .tx1_valid     (tx1_valid),
    .tx_slot       (tx_slot),
    .rx0_data      (rx0_data),
    .rx0_valid     (rx0_valid),
    .rx1_data      (rx1_data),
    .rx1_valid     (rx1_valid),
    .rx2_data      (rx2_data),
    .rx2_valid     (rx2_valid),
    .rx3_data      (rx3_data),
    .rx3_valid     (rx3_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  wire [3:0] rx_valid = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};

  function automatic logic [31:0] rx_data(input int port);
    case (port)
      0: return rx0_data;
      1: return rx1_data;
      2: return rx2_data;
      default: return rx3_data;
    endcase
  endfunction

  // verdict
  string test_name = "";
  real core_period = 0.8138;
  real cfg_period = 4.0;
  int errors = 0;
  string first_miss = "";
  bit checking = 1'b0;
  bit finished = 1'b0;

  function automatic void miss(input string text);
    if (!checking && finished)
      return;
    errors++;
    if (first_miss == "")
      first_miss = text;
    if (errors <= PRINT_LIMIT)
      $display("MISS %s at %0.3f ns: %s", test_name, $realtime, text);
  endfunction

  function automatic void note(input string text);
    $display("NOTE %s: %s", test_name, text);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    checking = 1'b0;
    finished = 1'b1;
    $display("FIGURE cycles %0d", core_edge);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d misses, first: %s", test_name, errors, first_miss);
    $finish;
  endtask

  task automatic arm_watchdog(input real span_ns);
    fork
      begin
        #(span_ns);
        miss($sformatf("watchdog: the run did not end within %0.0f ns", span_ns));
        finish_run();
      end
    join_none
  endtask

  // clocks
  realtime core_last_rise = 0.0;
  realtime cfg_last_rise = 0.0;

  task automatic start_clocks();
    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      forever begin
        #(cfg_period / 2.0);
        clk_cfg = ~clk_cfg;
      end
    join_none
  endtask

  // keep reset pin changes clear of both clocks' rising edges
  task automatic clear_of_edges();
    real core_phase;
    real cfg_phase;
    forever begin
      core_phase = $realtime - core_last_rise;
      cfg_phase = $realtime - cfg_last_rise;
      if (core_phase > 0.06 && core_phase < core_period - 0.06 && cfg_phase > 0.06 && cfg_phase < cfg_period - 0.06)
        break;
      #0.05;
    end
  endtask

  // core domain as the pins show it
  longint core_edge = 0;
  int core_run = 0;
  longint core_low_edge = 0;
  bit core_pulse_flag = 1'b1;
  longint core_fall_edge = -1000;
  int core_epoch = 0;
  int cfg_epoch = 0;

  // slot strobe as seen: plan_edge is the edge that ends the first tx_slot cycle after the core reset
  bit phase_set = 1'b0;
  bit slot_seen = 1'b0;
  int slot_first_run = -1;
  int slot_strobes = 0;

  bit hist_v0 [HISTORY];
  bit hist_v1 [HISTORY];
  logic [31:0] hist_d0 [HISTORY];
  logic [31:0] hist_d1 [HISTORY];
  longint hist_edge [HISTORY];
  int hist_run [HISTORY];
  longint last_accept_edge = -1000;

  realtime drop_log0 [$];
  realtime drop_log1 [$];
  realtime write_log [$];
  int count_adjust_low = 0;
  int count_adjust_high = 0;

  // traffic: 0 none, 1 generated here, 2 from vectors
  int traffic = 0;
  longint plan_edge = -1;
  int decoy_run = -1;
  int start_run = 0;
  bit first_sample = 1'b1;
  int off_permille = 0;
  int gap_permille = 0;
  int single_permille = 0;
  int gap_left = 0;
  bit impulse_mode = 1'b0;
  int impulse_kind [longint];
  logic [1:0] first_streams = 2'b11;
  int late_words = 0;

  // link enables as written
  bit en_value [8];
  realtime en_from [8];
  realtime en_until [8];
  bit link_started [8];

  function automatic void clear_enables();
    for (int link = 0; link < 8; link++) begin
      en_value[link] = 1'b0;
      en_from[link] = 0.0;
      en_until[link] = 0.0;
      link_started[link] = 1'b0;
    end
  endfunction

  function automatic int enable_now(input int link);
    if ($realtime >= en_from[link] && $realtime < en_until[link] + 30.0 * core_period)
      return UNKNOWN;
    return int'(en_value[link]);
  endfunction

  function automatic int sweep_state(input int run);
    if (run < SWEEP_LOW)
      return 0;
    if (run < SWEEP_HIGH)
      return UNKNOWN;
    return 1;
  endfunction

  function automatic int link_state(input int link, input int run);
    int swept;
    int enabled;
    swept = sweep_state(run);
    enabled = enable_now(link);
    if (swept == 0 || enabled == 0)
      return 0;
    if (swept == UNKNOWN || enabled == UNKNOWN)
      return UNKNOWN;
    return 1;
  endfunction

  function automatic int either(input int a, input int b);
    if (a == 1 || b == 1)
      return 1;
    if (a == UNKNOWN || b == UNKNOWN)
      return UNKNOWN;
    return 0;
  endfunction

  function automatic int count_before(ref realtime log [$], input realtime limit);
    int count;
    count = 0;
    foreach (log[i])
      if (log[i] < limit)
        count++;
    return count;
  endfunction

  // rising edge of clk_core: what the core accepts
  always @(posedge clk_core) begin
    longint index;
    int slot;
    index = core_edge + 1;
    core_edge = index;
    core_last_rise = $realtime;
    slot = int'(index % HISTORY);

    if (core_pulse_flag)
      core_fall_edge = index;
    if (!rst_core_n || core_pulse_flag) begin
      core_run = 0;
      core_low_edge = index;
      core_pulse_flag = 1'b0;
    end else if (core_run < 1000000) begin
      core_run++;
    end

    hist_edge[slot] = index;
    hist_v0[slot] = 1'b0;
    hist_v1[slot] = 1'b0;
    hist_d0[slot] = tx0_data;
    hist_d1[slot] = tx1_data;
    hist_run[slot] = core_run;

    // a valid counts only with tx_slot high in its cycle
    if (rst_core_n && core_run >= FIRST_EDGE && (tx0_valid || tx1_valid)) begin
      if (phase_set && index >= plan_edge && (index - plan_edge) % SLOT == 0) begin
        hist_v0[slot] = tx0_valid;
        hist_v1[slot] = tx1_valid;
        if (index - last_accept_edge > 40)
          open_probe(index, slot);
        last_accept_edge = index;
      end else begin
        if (tx0_valid)
          drop_log0.push_back($realtime);
        if (tx1_valid)
          drop_log1.push_back($realtime);
      end
    end
  end

  // slot strobe: low in reset, then exactly one cycle in five, at the same distance from every release
  task automatic track_slot();
    longint next;
    next = core_edge + 1;
    slot_seen = tx_slot;
    if (!checking)
      return;
    if (core_pulse_flag || next - core_fall_edge <= ASSERT_EDGES)
      return;
    if (!rst_core_n || core_run < ASSERT_EDGES) begin
      if (tx_slot)
        miss("tx_slot high while the core is in reset");
      return;
    end
    if (!phase_set) begin
      if (!tx_slot)
        return;
      phase_set = 1'b1;
      plan_edge = next;
      slot_strobes = 1;
      if (core_run + 1 < FIRST_EDGE + 1 || core_run + 1 > FIRST_EDGE + SLOT)
        miss($sformatf("first tx_slot %0d cycles after the reset pin rose, expected %0d to %0d", core_run + 1, FIRST_EDGE + 1, FIRST_EDGE + SLOT));
      if (slot_first_run < 0)
        slot_first_run = core_run + 1;
      else if (slot_first_run != core_run + 1)
        miss($sformatf("first tx_slot %0d cycles after the reset pin rose, %0d after an earlier reset", core_run + 1, slot_first_run));
      return;
    end
    if (tx_slot != ((next - plan_edge) % SLOT == 0))
      miss($sformatf("tx_slot %0d, %0d cycles after the first strobe", tx_slot, next - plan_edge));
    if (tx_slot)
      slot_strobes++;
  endtask

  // falling edge of clk_core: check what the receive registers took, then drive the next sample
  always @(negedge clk_core) begin
    observe_receive();
    track_slot();
    drive_transmit();
  end

  task automatic drive_transmit();
    longint next;
    longint position;
    longint slot;
    logic v0;
    logic v1;
    logic [31:0] d0;
    logic [31:0] d1;
    next = core_edge + 1;
    v0 = 1'b0;
    v1 = 1'b0;
    d0 = $urandom;
    d1 = $urandom;
    if (traffic != 0 && phase_set && next >= plan_edge) begin
      position = next - plan_edge;
      if (position % SLOT == 0 && tx_slot) begin
        slot = position / SLOT;
        if (traffic == 2) begin
          if (slot < slot_count) begin
            v0 = tx_vectors[slot][64];
            v1 = tx_vectors[slot][65];
            d0 = tx_vectors[slot][31:0];
            d1 = tx_vectors[slot][63:32];
          end
        end else if (core_run + 1 >= start_run) begin
          generated_sample(slot, v0, v1, d0, d1);
        end
      end else if (traffic == 2 && position % SLOT == 2 && position / SLOT < slot_count && tx_vectors[position / SLOT][66]) begin
        v1 = 1'b1;
        d1 = tx_vectors[position / SLOT][63:32];
      end else if (off_permille > 0 && position > SLOT && !tx_slot) begin
        v0 = $urandom_range(999) < off_permille;
        v1 = $urandom_range(999) < off_permille;
      end
    end

    // the transmitter's first valid, which is on the strobe or dropped
    if (decoy_run >= 0 && rst_core_n && !core_pulse_flag && core_run + 1 == decoy_run) begin
      v0 = first_streams[0];
      v1 = first_streams[1];
    end
    tx0_valid <= v0;
    tx1_valid <= v1;
    tx0_data <= d0;
    tx1_data <= d1;
  endtask

  task automatic generated_sample(input longint slot, output logic v0, output logic v1, inout logic [31:0] d0, inout logic [31:0] d1);
    v0 = 1'b1;
    v1 = 1'b1;
    if (impulse_mode) begin
      d0 = '0;
      d1 = '0;
      if (impulse_kind.exists(slot)) begin
        if (impulse_kind[slot] != 2)
          d0 = IMPULSE;
        if (impulse_kind[slot] != 1)
          d1 = IMPULSE;
      end
      return;
    end
    if (first_sample) begin
      first_sample = 1'b0;
      gap_left = 0;
      v0 = first_streams[0];
      v1 = first_streams[1];
    end else if (gap_left > 0) begin
      gap_left--;
      v0 = 1'b0;
      v1 = 1'b0;
    end else if ($urandom_range(999) < gap_permille) begin
      gap_left = $urandom_range(11);
      v0 = 1'b0;
      v1 = 1'b0;
    end else if ($urandom_range(999) < single_permille) begin
      v0 = $urandom_range(1);
      v1 = !v0;
    end
  endtask

  // receive checks
  logic [3:0] seen_valid [HISTORY];
  logic [31:0] seen_data [HISTORY][4];
  longint zero_until_source = -1;
  int impulse_hits [4];
  longint last_rx_edge [4];
  int interval_max = 0;
  int interval_min = 1000000;
  int interval_count = 0;
  longint probe_edge = -1;
  int probe_latencies [$];
  longint compared = 0;
  int vector_misses [4];
  int valid_misses = 0;
  int rx_differ = 0;

  // latency by correlation: mismatches of the expected rx words at every port register edge 0 to 40 after the ingress edge
  int correlation_misses [41];
  int correlation_slots = 0;

  function automatic int expected_valid(input int port, input int from);
    int expected;
    expected = 0;
    if (hist_v0[from])
      expected = either(expected, link_state(port, hist_run[from]));
    if (hist_v1[from])
      expected = either(expected, link_state(4 + port, hist_run[from]));
    return expected;
  endfunction

  function automatic void open_probe(input longint index, input int slot);
    probe_edge = -1;
    for (int port = 0; port < 4; port++)
      if (expected_valid(port, slot) == 1)
        probe_edge = index;
  endfunction

  task automatic observe_receive();
    longint edge_now;
    longint source;
    int at;
    int from;
    int expected;
    int previous;
    bit fresh;
    edge_now = core_edge;
    at = int'(edge_now % HISTORY);
    seen_valid[at] = rx_valid;
    for (int port = 0; port < 4; port++)
      seen_data[at][port] = rx_data(port);
    if (!checking)
      return;

    for (int port = 0; port < 4; port++)
      if (!rx_valid[port] && rx_data(port) != 0)
        miss($sformatf("rx%0d_data %08h while rx%0d_valid is low", port, rx_data(port), port));

    source = edge_now - RX_DELAY;
    from = source >= 0 ? int'(source % HISTORY) : 0;
    fresh = source > core_low_edge && hist_edge[from] == source;
    for (int port = 0; port < 4; port++) begin
      expected = fresh ? expected_valid(port, from) : 0;

      // the bench's view of the enables is cleared at the pin, and the core runs on until the reset takes hold
      if (core_pulse_flag || edge_now - core_fall_edge <= ASSERT_EDGES)
        expected = UNKNOWN;
      if (expected != UNKNOWN && expected != int'(rx_valid[port])) begin
        valid_misses++;
        if (valid_misses <= 10 && !fresh && source >= 0 && hist_edge[from] == source && (hist_v0[from] || hist_v1[from]))
          miss($sformatf("rx%0d_valid 1 for a sample taken before the core reset, %0d cycles after the last edge in reset",
                         port, edge_now - core_low_edge));
        else if (valid_misses <= 10)
          miss($sformatf("rx%0d_valid %0d, expected %0d for the transmit cycle %0d cycles earlier (tx0 %0d tx1 %0d, links %0d/%0d enabled %0d/%0d)",
                         port, rx_valid[port], expected, LATENCY, fresh && hist_v0[from], fresh && hist_v1[from],
                         port, 4 + port, enable_now(port), enable_now(4 + port)));
      end
      if (rx_valid[port] && rx_data(port) != 0 && zero_until_source >= 0 && source <= zero_until_source)
        miss($sformatf("rx%0d_data %08h before any tap coefficient can be nonzero", port, rx_data(port)));
      if (impulse_mode && rx_valid[port] && rx_data(port) != 0) begin
        if (fresh && ((hist_v0[from] && hist_d0[from] != 0 && enable_now(port) != 0) ||
                      (hist_v1[from] && hist_d1[from] != 0 && enable_now(4 + port) != 0)))
          impulse_hits[port]++;
        else
          miss($sformatf("rx%0d_data %08h with no impulse in the transmit cycle %0d cycles earlier on a stream that feeds it (all taps at delay 0)", port, rx_data(port), LATENCY));
      end

      // interval between samples of consecutive slots that both reach the port
      if (rx_valid[port]) begin
        previous = (from + HISTORY - SLOT) % HISTORY;
        if (fresh && expected == 1 && hist_edge[previous] == source - SLOT && expected_valid(port, previous) == 1 && last_rx_edge[port] > 0) begin
          interval_count++;
          if (edge_now - last_rx_edge[port] > interval_max)
            interval_max = int'(edge_now - last_rx_edge[port]);
          if (edge_now - last_rx_edge[port] < interval_min)
            interval_min = int'(edge_now - last_rx_edge[port]);
        end
        last_rx_edge[port] = edge_now;
      end
    end

    if (probe_edge >= 0 && edge_now > probe_edge) begin
      if (rx_valid != 0) begin
        probe_latencies.push_back(int'(edge_now - probe_edge) + 1);
        probe_edge = -1;
      end else if (edge_now - probe_edge > 60) begin
        probe_edge = -1;
      end
    end

    if (traffic == 2)
      compare_vectors(edge_now, source);
  endtask

  // vectors
  logic [67:0] tx_vectors [MAX_SLOTS];
  logic [139:0] rx_vectors [MAX_SLOTS];
  logic [63:0] cfg_vectors [MAX_WORDS];
  int slot_count = 0;
  int word_count = 0;
  int write_packets = 0;

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_vectors(input string run);
    string folder;
    folder = {"tb/vectors/", run, "/"};
    if (!readable({folder, "tx.hex"}) || !readable({folder, "rx.hex"}) || !readable({folder, "cfg.hex"})) begin
      miss($sformatf("vectors %s{tx,rx,cfg}.hex are missing", folder));
      return 1'b0;
    end
    for (int i = 0; i < MAX_SLOTS; i++) begin
      tx_vectors[i] = {1'b1, 67'd0};
      rx_vectors[i] = {1'b1, 139'd0};
    end
    for (int i = 0; i < MAX_WORDS; i++)
      cfg_vectors[i] = 64'hffff_ffff_0000_0000;
    $readmemh({folder, "tx.hex"}, tx_vectors);
    $readmemh({folder, "rx.hex"}, rx_vectors);
    $readmemh({folder, "cfg.hex"}, cfg_vectors);
    slot_count = 0;
    while (slot_count < MAX_SLOTS && !tx_vectors[slot_count][67])
      slot_count++;
    for (int i = 0; i < slot_count; i++)
      if (rx_vectors[i][139]) begin
        miss($sformatf("rx.hex of %s is shorter than tx.hex (%0d lines, %0d slots)", run, i, slot_count));
        return 1'b0;
      end
    word_count = 0;
    while (word_count < MAX_WORDS && cfg_vectors[word_count] != 64'hffff_ffff_0000_0000)
      word_count++;
    if (slot_count == 0 || word_count == MAX_WORDS) begin
      miss($sformatf("vectors of %s hold no slots or no end of configuration", run));
      return 1'b0;
    end
    late_words = 0;
    for (int i = 0; i < slot_count; i++)
      if (tx_vectors[i][66])
        late_words++;
    write_packets = 0;
    for (int i = 0; i < word_count; i++) begin
      if (cfg_vectors[i][31:28] == 4'h1) begin
        write_packets++;
        i += 2;
      end
    end
    note($sformatf("%0d slots, %0d configuration words, %0d writes", slot_count, word_count, write_packets));
    return 1'b1;
  endfunction

  task automatic compare_vectors(input longint edge_now, input longint source);
    longint position;
    longint slot;
    int base;
    int discriminating;
    bit expected_valid;
    logic [31:0] expected_data;
    logic [31:0] seen;
    int at;

    if (plan_edge < 0)
      return;
    position = source - plan_edge;
    if (position >= 0 && position % SLOT == 0) begin
      slot = position / SLOT;
      if (slot < slot_count) begin
        for (int port = 0; port < 4; port++) begin
          base = 34 * port;
          if (rx_vectors[slot][base + 33]) begin
            compared++;
            expected_valid = rx_vectors[slot][base + 32];
            expected_data = rx_vectors[slot][base +: 32];
            if (rx_valid[port] != expected_valid || rx_data(port) != expected_data) begin
              vector_misses[port]++;
              miss($sformatf("slot %0d port %0d: expected valid %0d data %08h, got valid %0d data %08h",
                             slot, port, expected_valid, expected_data, rx_valid[port], rx_data(port)));
            end
          end
        end
        if (rx_vectors[slot][33] && rx_vectors[slot][67] && rx_vectors[slot][32] && rx_vectors[slot][66] &&
            rx_vectors[slot][31:0] != rx_vectors[slot][65:34])
          rx_differ++;
      end
    end

    // correlation over delays 0 to 40 for the slot sampled 40 edges ago
    position = edge_now - 40 - plan_edge;
    if (position >= 0 && position % SLOT == 0 && position / SLOT < slot_count) begin
      slot = position / SLOT;
      discriminating = 0;
      for (int port = 0; port < 4; port++)
        if (rx_vectors[slot][34 * port + 33] && rx_vectors[slot][34 * port + 32] && rx_vectors[slot][34 * port +: 32] != 0)
          discriminating = 1;
      if (discriminating) begin
        correlation_slots++;
        for (int delay = 0; delay <= 40; delay++) begin
          at = int'((edge_now - 40 + delay) % HISTORY);
          for (int port = 0; port < 4; port++) begin
            base = 34 * port;
            seen = seen_data[at][port];
            if (rx_vectors[slot][base + 33] && (seen_valid[at][port] != rx_vectors[slot][base + 32] || seen != rx_vectors[slot][base +: 32])) begin
              correlation_misses[delay]++;
              break;
            end
          end
        end
      end
    end
  endtask

  function automatic int best_delay();
    int best;
    best = 0;
    for (int delay = 1; delay <= 40; delay++)
      if (correlation_misses[delay] < correlation_misses[best])
        best = delay;
    return best;
  endfunction

  // configuration domain as the pins show it
  int since_assert = 1;
  int since_release = 0;
  int cfg_since_assert = 1;
  int cfg_since_release = 0;
  bit any_pulse_flag = 1'b1;
  bit cfg_pulse_flag = 1'b1;
  int cfg_result = 0;
  longint words_taken = 0;
  event cfg_edge_done;

  // reads in flight
  int read_total = 0;
  int read_link [MAX_READS];
  realtime read_accept [MAX_READS];
  bit read_presented [MAX_READS];
  bit read_done [MAX_READS];
  bit read_abandoned [MAX_READS];
  bit read_reset_hit [MAX_READS];
  bit read_frozen [MAX_READS];
  bit read_fresh [MAX_READS];
  int read_count_low [MAX_READS];
  int read_count_high [MAX_READS];
  int read_drop_low [MAX_READS][2];
  int read_drop_high [MAX_READS][2];
  int read_enabled [MAX_READS];
  int read_ready [MAX_READS];
  bit read_no_frame [MAX_READS];
  logic [31:0] read_words [MAX_READS][3];
  int pending_reads [$];
  logic [31:0] packet_words [3];
  int packet_index = 0;
  bit out_stall = 1'b0;
  logic [31:0] out_stall_data = '0;
  bit stray_reported = 1'b0;

  always @(posedge clk_cfg) begin
    bit in_reset;
    bit cfg_in_reset;
    cfg_last_rise = $realtime;

    if (any_pulse_flag)
      since_assert = 1;
    else if (since_assert < 1000)
      since_assert++;
    if (!rst_core_n || !rst_cfg_n)
      since_release = 0;
    else if (any_pulse_flag)
      since_release = 1;
    else if (since_release < 1000)
      since_release++;
    any_pulse_flag = 1'b0;
    in_reset = !rst_core_n || !rst_cfg_n || since_release < FIRST_EDGE;

    if (cfg_pulse_flag)
      cfg_since_assert = 1;
    else if (cfg_since_assert < 1000)
      cfg_since_assert++;
    if (!rst_cfg_n)
      cfg_since_release = 0;
    else if (cfg_pulse_flag)
      cfg_since_release = 1;
    else if (cfg_since_release < 1000)
      cfg_since_release++;
    cfg_in_reset = !rst_cfg_n || cfg_since_release < FIRST_EDGE || cfg_since_assert <= ASSERT_EDGES;
    if (cfg_pulse_flag) begin
      foreach (pending_reads[i])
        read_abandoned[pending_reads[i]] = 1'b1;
      pending_reads.delete();
      packet_index = 0;
      out_stall = 1'b0;
    end
    cfg_pulse_flag = 1'b0;

    // input side: 1 taken, 2 taken while a core reset takes hold, 4 while a configuration reset does
    if (checking && since_assert > ASSERT_EDGES && in_reset && cfg_in_ready)
      miss($sformatf("cfg_in_ready high while a domain is in reset (%0d clk_cfg edges after the assertion, %0d after the release)", since_assert, since_release));
    cfg_result = 0;
    if (cfg_in_valid && cfg_in_ready) begin
      if (cfg_since_assert <= ASSERT_EDGES)
        cfg_result = 4;
      else if (since_assert <= ASSERT_EDGES || in_reset)
        cfg_result = 2;
      else
        cfg_result = 1;
      words_taken++;
    end

    // output side; words may still move while a configuration reset takes hold, and are not judged
    if (cfg_in_reset) begin
      if (checking && cfg_since_assert > ASSERT_EDGES && cfg_out_valid)
        miss("cfg_out_valid high during a configuration reset");
      packet_index = 0;
      out_stall = 1'b0;
    end else begin
      if (out_stall && checking && (!cfg_out_valid || cfg_out_data != out_stall_data))
        miss($sformatf("cfg_out word %08h withdrawn before it was taken (now valid %0d data %08h)", out_stall_data, cfg_out_valid, cfg_out_data));
      out_stall = cfg_out_valid && !cfg_out_ready;
      out_stall_data = cfg_out_data;
      if (cfg_out_valid && pending_reads.size() == 0) begin
        if (checking && !stray_reported)
          miss($sformatf("cfg_out_valid with word %08h and no read outstanding", cfg_out_data));
        stray_reported = 1'b1;
      end
      if (cfg_out_valid && pending_reads.size() != 0) begin
        if (packet_index == 0 && !read_presented[pending_reads[0]]) begin
          read_presented[pending_reads[0]] = 1'b1;
          freeze_read(pending_reads[0]);
        end
        if (cfg_out_ready) begin
          packet_words[packet_index] = cfg_out_data;
          packet_index++;
          if (packet_index == 3) begin
            packet_index = 0;
            check_packet(pending_reads.pop_front());
          end
        end
      end
    end
    ->cfg_edge_done;
  end

  // status expectations
  function automatic int stream_drops(input int stream, input realtime limit);
    int count;
    if (stream == 0)
      count = count_before(drop_log0, limit);
    else
      count = count_before(drop_log1, limit);
    return count > 65535 ? 65535 : count;
  endfunction

  function automatic void open_read(input int id, input int link);
    realtime write_limit;
    realtime drop_limit;
    read_link[id] = link;
    read_accept[id] = $realtime;
    read_presented[id] = 1'b0;
    read_done[id] = 1'b0;
    read_abandoned[id] = 1'b0;
    read_reset_hit[id] = 1'b0;
    read_frozen[id] = 1'b0;
    read_fresh[id] = 1'b0;
    write_limit = $realtime - SETTLE_CYCLES * core_period;
    drop_limit = $realtime - DROP_SETTLE_CYCLES * core_period;
    read_count_low[id] = count_before(write_log, write_limit) + count_adjust_low;
    read_drop_low[id][0] = stream_drops(0, drop_limit);
    read_drop_low[id][1] = stream_drops(1, drop_limit);
    read_enabled[id] = enable_now(link);
    read_ready[id] = sweep_state(core_run);
    read_no_frame[id] = !link_started[link];
    pending_reads.push_back(id);
  endfunction

  function automatic void freeze_read(input int id);
    if (read_frozen[id])
      return;
    read_frozen[id] = 1'b1;
    read_count_high[id] = write_log.size() + count_adjust_high;
    read_drop_high[id][0] = drop_log0.size() > 65535 ? 65535 : drop_log0.size();
    read_drop_high[id][1] = drop_log1.size() > 65535 ? 65535 : drop_log1.size();
    if (enable_now(read_link[id]) != read_enabled[id])
      read_enabled[id] = UNKNOWN;
    if (sweep_state(core_run) != read_ready[id])
      read_ready[id] = UNKNOWN;
    if (link_started[read_link[id]])
      read_no_frame[id] = 1'b0;
  endfunction

  // a read that starts after a core reset finds no write or drop counted, every link disabled and the sweep running
  function automatic void restart_read(input int id);
    read_fresh[id] = 1'b1;
    read_frozen[id] = 1'b0;
    read_count_low[id] = 0;
    read_drop_low[id][0] = 0;
    read_drop_low[id][1] = 0;
    read_enabled[id] = 0;
    read_ready[id] = 0;
    read_no_frame[id] = 1'b1;
  endfunction

  int frame_cycles [8];

  function automatic void check_packet(input int id);
    logic [31:0] w0;
    logic [31:0] w1;
    logic [31:0] w2;
    string where;
    w0 = packet_words[0];
    w1 = packet_words[1];
    w2 = packet_words[2];
    read_words[id][0] = w0;
    read_words[id][1] = w1;
    read_words[id][2] = w2;
    read_done[id] = 1'b1;
    where = $sformatf("status packet %08h %08h %08h for a read of link %0d", w0, w1, w2, read_link[id]);
    if (w0[31:28] != 4'h3)
      miss($sformatf("%s: word 0 opcode %0d, expected 3", where, w0[31:28]));
    if (w0[22:19] != read_link[id][3:0])
      miss($sformatf("%s: link echo %0d", where, w0[22:19]));
    if (w0[26:23] != 4'h0 || w0[18:16] != 3'h0)
      miss($sformatf("%s: reserved bits of word 0 are not zero", where));
    if (w0[27]) begin
      if (read_fresh[id] && !read_reset_hit[id])
        miss($sformatf("%s: bit 27 set on a read queued behind the one that the core reset met", where));
      else if (!read_reset_hit[id])
        miss($sformatf("%s: bit 27 set although no core reset met the read", where));
      return;
    end
    if (int'(w0[15:0]) < read_count_low[id] || int'(w0[15:0]) > read_count_high[id])
      miss($sformatf("%s: %0d writes applied, expected %0d to %0d", where, w0[15:0], read_count_low[id], read_count_high[id]));
    if (int'(w1[31:16]) < read_drop_low[id][0] || int'(w1[31:16]) > read_drop_high[id][0])
      miss($sformatf("%s: %0d stream 0 drops, expected %0d to %0d", where, w1[31:16], read_drop_low[id][0], read_drop_high[id][0]));
    if (int'(w1[15:0]) < read_drop_low[id][1] || int'(w1[15:0]) > read_drop_high[id][1])
      miss($sformatf("%s: %0d stream 1 drops, expected %0d to %0d", where, w1[15:0], read_drop_low[id][1], read_drop_high[id][1]));
    if (w2[15:2] != 14'd0)
      miss($sformatf("%s: word 2 bits 15:2 are not zero", where));
    if (read_enabled[id] != UNKNOWN && int'(w2[1]) != read_enabled[id])
      miss($sformatf("%s: enabled %0d, expected %0d", where, w2[1], read_enabled[id]));
    if (read_ready[id] != UNKNOWN && int'(w2[0]) != read_ready[id])
      miss($sformatf("%s: ready %0d, expected %0d", where, w2[0], read_ready[id]));

    // no frame can have completed in a link that has not been enabled since the core reset
    if (read_no_frame[id] && w2[31:16] != 16'd0)
      miss($sformatf("%s: frame cycles %0d before the link was enabled", where, w2[31:16]));
    if (w2[31:16] != 16'd0 && (w2[31:16] < 16'd2048 || w2[31:16] > 16'd2400))
      miss($sformatf("%s: frame cycles %0d, expected 2,048 to 2,400", where, w2[31:16]));
    frame_cycles[read_link[id]] = int'(w2[31:16]);
  endfunction

  // cfg pins change only on falling edges of clk_cfg, since Verilator applies these tasks' assignments at once
  bit offering = 1'b0;

  always @(negedge clk_cfg)
    if (!offering)
      cfg_in_valid <= 1'b0;

  task automatic set_out_ready(input bit value);
    @(negedge clk_cfg);
    cfg_out_ready = value;
  endtask

  // a reset that is taking hold may still let a word in, so no word is offered until it has
  bit skip_hold = 1'b0;
  int taken_since = 0;

  task automatic wait_reset_hold();
    while (!skip_hold && (any_pulse_flag || since_assert <= ASSERT_EDGES))
      @(cfg_edge_done);
  endtask

  // result: 1 taken, 2 or 4 taken while a core or configuration reset took hold, 3 withdrawn because a
  // configuration reset since cfg_mark has reset the decoder
  task automatic offer_word(input logic [31:0] word, input int cfg_mark, output int result);
    int waited;
    waited = 0;
    wait_reset_hold();
    offering = 1'b1;
    @(negedge clk_cfg);
    cfg_in_data = word;
    cfg_in_valid = 1'b1;
    forever begin
      @(cfg_edge_done);
      if (cfg_result != 0) begin
        result = cfg_result;
        taken_since = since_assert;
        break;
      end
      if (cfg_mark >= 0 && cfg_mark != cfg_epoch) begin
        result = 3;
        break;
      end
      waited++;
      if (waited == 2000) begin
        miss($sformatf("cfg_in_ready low for 2,000 clk_cfg cycles with word %08h offered", word));
        result = 3;
        break;
      end
    end
    offering = 1'b0;
  endtask

  // A core reset drops the packet that it meets, but the decoder still counts its words, so the rest of
  // the packet is sent before it is tried again. A configuration reset makes the decoder expect a header.
  task automatic send_write(input logic [31:0] header, input logic [63:0] data, input bit retry, output bit complete);
    int result;
    int core_mark;
    int cfg_mark;
    bit clean;
    realtime start;
    logic [31:0] words [3];
    words[0] = header;
    words[1] = data[31:0];
    words[2] = data[63:32];
    complete = 1'b0;
    forever begin
      offer_word(header, -1, result);
      start = $realtime;
      core_mark = core_epoch;
      cfg_mark = cfg_epoch;
      clean = result == 1;
      if (result != 4) begin
        for (int i = 1; i < 3; i++) begin
          offer_word(words[i], cfg_mark, result);
          if (result != 1)
            clean = 1'b0;
          if (result >= 3)
            break;
        end
      end
      if (clean && core_mark == core_epoch && cfg_mark == cfg_epoch) begin
        complete = 1'b1;
        record_write(header, data, start);
        break;
      end

      // the last word went in as a configuration reset took hold, so the write may still come out of the FIFO
      if (result == 4 && cfg_mark == cfg_epoch - 1)
        count_adjust_high++;
      if (!retry)
        break;
    end
  endtask

  function automatic logic [31:0] write_header(input bit top, input logic [7:0] mask, input logic [11:0] address);
    return {4'h1, mask, top, 4'h0, 3'h0, address};
  endfunction

  task automatic write_link(input logic [7:0] mask, input logic [11:0] address, input logic [63:0] data);
    bit complete;
    send_write(write_header(1'b0, mask, address), data, 1'b1, complete);
  endtask

  function automatic void record_write(input logic [31:0] header, input logic [63:0] data, input realtime start);
    write_log.push_back($realtime);
    if (!header[19] && header[11:0] == 12'h000) begin
      for (int link = 0; link < 8; link++) begin
        if (header[20 + link]) begin
          en_value[link] = data[0];
          en_from[link] = start;
          en_until[link] = $realtime + SETTLE_CYCLES * core_period;
          if (data[0])
            link_started[link] = 1'b1;
        end
      end
    end
  endfunction

  task automatic send_read(input int link, output int id);
    int result;
    forever begin
      offer_word({4'h2, 8'h00, 1'b0, link[3:0], 3'h0, 12'h000}, -1, result);
      if (result != 4)
        break;
    end
    id = read_total % MAX_READS;
    read_total++;
    open_read(id, link);

    // a read taken while a core reset takes hold is either flagged or waits for the reset to end
    if (result == 2) begin
      restart_read(id);
      read_reset_hit[id] = 1'b1;
    end
  endtask

  task automatic wait_read(input int id);
    int waited;
    waited = 0;
    while (!read_done[id] && !read_abandoned[id]) begin
      @(cfg_edge_done);
      waited++;
      if (waited == 2000) begin
        miss($sformatf("no status packet within 2,000 clk_cfg cycles of a read of link %0d", read_link[id]));
        break;
      end
    end
  endtask

  task automatic read_status(input int link, output int id);
    send_read(link, id);
    wait_read(id);
    if (read_abandoned[id])
      miss($sformatf("a read of link %0d was abandoned with no configuration reset", link));
  endtask

  task automatic settle();
    #(SETTLE_CYCLES * core_period);
  endtask

  // resets
  int burst_complete = 0;

  function automatic void core_reset_bookkeeping();
    int id;
    core_epoch++;
    core_pulse_flag = 1'b1;
    any_pulse_flag = 1'b1;
    phase_set = 1'b0;
    plan_edge = -1;

    // The read whose request is outstanding is flagged, unless its snapshot crossed before the reset took hold.
    // Its packet cannot end before the crossing reset is seen, so a read queued behind it starts after the reset.
    // A read queued behind a packet already presented may start just ahead of that reset and be flagged instead.
    foreach (pending_reads[i]) begin
      id = pending_reads[i];
      if (read_presented[id])
        continue;
      if (i == 0) begin
        freeze_read(id);
        read_reset_hit[id] = 1'b1;
      end else begin
        restart_read(id);
        read_reset_hit[id] = read_presented[pending_reads[0]];
      end
    end

    write_log.delete();
    drop_log0.delete();
    drop_log1.delete();
    count_adjust_low = 0;
    count_adjust_high = 0;
    clear_enables();
    probe_edge = -1;
  endfunction

  task automatic assert_core_reset();
    clear_of_edges();
    rst_core_n = 1'b0;
    core_reset_bookkeeping();
  endtask

  task automatic release_core_reset();
    clear_of_edges();
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input real width);
    assert_core_reset();
    burst_complete = 0;
    #(width);
    release_core_reset();
  endtask

  task automatic assert_cfg_reset();
    int recent;
    clear_of_edges();
    rst_cfg_n = 1'b0;
    cfg_epoch++;
    any_pulse_flag = 1'b1;
    cfg_pulse_flag = 1'b1;

    // writes still in the FIFO are lost, so recent ones may or may not count
    recent = write_log.size() - count_before(write_log, $realtime - SETTLE_CYCLES * core_period);
    count_adjust_low -= (recent > 4 ? 4 : recent);
  endtask

  task automatic release_cfg_reset();
    clear_of_edges();
    rst_cfg_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input real width);
    assert_cfg_reset();
    #(width);
    release_cfg_reset();
  endtask

  // take a count read after a configuration reset as the new reference
  function automatic void rebase_count(input int id);
    if (read_done[id] && !read_words[id][0][27]) begin
      count_adjust_low = int'(read_words[id][0][15:0]) - write_log.size();
      count_adjust_high = count_adjust_low;
    end
  endfunction

  bit powered = 1'b0;

  task automatic power_on();
    if (powered)
      return;
    powered = 1'b1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (4) @(posedge clk_cfg);
    checking = 1'b1;
    release_cfg_reset();
    repeat (3) @(posedge clk_cfg);
    release_core_reset();
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_phase();
    while (!phase_set)
      @(posedge clk_core);
  endtask

  task automatic wait_slot(input longint slot);
    wait_phase();
    while (core_edge < plan_edge + SLOT * slot - 1)
      @(posedge clk_core);
  endtask

  task automatic check_links();
    int id;
    for (int link = 0; link < 8; link++)
      read_status(link, id);
  endtask

  // runs that replay the model's vectors
  task automatic run_vectors(input string run, input bit inject, input bit cfg_reset_in_traffic);
    int index;
    int id;
    int opcode;
    int result;
    int late;
    int worst_late;
    longint last_slot_edge;
    bit complete;
    logic [63:0] data;

    if (!load_vectors(run)) begin
      finish_run();
      return;
    end
    arm_watchdog((slot_count * SLOT + 4000) * core_period * 2.0 + word_count * 60.0 + 40000.0);

    // slot 0 of the vectors is the first tx_slot after the reset
    traffic = 2;
    power_on();
    if (inject)
      off_permille = 40;

    // configuration words at their slots
    index = 0;
    worst_late = 0;
    while (index < word_count) begin
      wait_slot(cfg_vectors[index][63:32]);
      opcode = cfg_vectors[index][31:28];
      if (opcode == 1) begin
        data = {cfg_vectors[index + 2][31:0], cfg_vectors[index + 1][31:0]};
        send_write(cfg_vectors[index][31:0], data, 1'b0, complete);
        if (!complete)
          miss($sformatf("configuration word %0d was not taken whole", index));
        late = int'((core_edge - plan_edge) / SLOT) - int'(cfg_vectors[index][63:32]);
        if (late > worst_late)
          worst_late = late;
        index += 3;
      end else if (opcode == 2) begin
        send_read(cfg_vectors[index][18:15], id);
        index += 1;
      end else begin
        offer_word(cfg_vectors[index][31:0], -1, result);
        index += 1;
      end
    end
    note($sformatf("configuration sent, last write taken at most %0d slots after its start slot", worst_late));

    // status during traffic
    settle();
    off_permille = 0;
    #(DROP_SETTLE_CYCLES * core_period);
    check_links();

    if (cfg_reset_in_traffic) begin
      off_permille = inject ? 40 : 0;
      fork
        begin
          pulse_cfg_reset(20 * cfg_period);
        end
        begin
          #(cfg_period);
          send_read(0, id);
        end
      join
      wait_read(id);
      off_permille = 0;
      #(DROP_SETTLE_CYCLES * core_period);
      check_links();
    end

    last_slot_edge = plan_edge + SLOT * slot_count;
    while (core_edge < last_slot_edge + RX_DELAY + 45)
      @(posedge clk_core);
    check_links();

    // every tx1 word sent two cycles after the strobe is counted as a drop, and nothing else
    if (late_words != 0) begin
      read_status(0, id);
      if (read_done[id] && (int'(read_words[id][1][15:0]) != late_words || (!inject && read_words[id][1][31:16] != 0)))
        miss($sformatf("drops %0d and %0d, expected %0d on stream 1 for its words off the strobe and none on stream 0",
                       read_words[id][1][31:16], read_words[id][1][15:0], late_words));
      note($sformatf("%0d tx1 words off the strobe, counted %0d", late_words, read_words[id][1][15:0]));
    end

    if (read_total != 0 && pending_reads.size() != 0)
      miss($sformatf("%0d reads still unanswered at the end", pending_reads.size()));
    note($sformatf("%0d port-slots compared, misses by port %0d %0d %0d %0d, valid misses %0d",
                   compared, vector_misses[0], vector_misses[1], vector_misses[2], vector_misses[3], valid_misses));
    if (correlation_slots != 0)
      note($sformatf("latency by correlation %0d cycles over %0d slots (%0d misses there)", best_delay() + 1, correlation_slots,
                     correlation_misses[best_delay()]));
    if (compared == 0)
      miss("no receive word was compared");
  endtask

  task automatic report_workload();
    int latency;
    if (correlation_slots == 0) begin
      miss("no slot with a nonzero expected word, so the latency cannot be measured");
      latency = -1;
    end else begin
      latency = best_delay() + 1;
    end
    if (latency != LATENCY)
      miss($sformatf("latency %0d cycles, expected %0d", latency, LATENCY));
    if (rx_differ == 0)
      miss("rx0 and rx1 never differ, so the links are not configured apart");
    note($sformatf("rx0 and rx1 differ in %0d slots", rx_differ));
    if (interval_count == 0)
      miss("no two consecutive samples reached a receive port");
    if (interval_max != SLOT || interval_min != SLOT)
      miss($sformatf("receive interval %0d to %0d cycles for consecutive samples, expected %0d", interval_min, interval_max, SLOT));
    for (int link = 0; link < 8; link++)
      if (en_value[link] && (frame_cycles[link] < 2048 || frame_cycles[link] > 2400))
        miss($sformatf("link %0d frame cycles %0d, expected 2,048 to 2,400", link, frame_cycles[link]));
    $display("FIGURE sample_interval_cycles %0d", interval_max);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE shaper_cycles %0d", frame_cycles[0]);
  endtask

  // write bursts for the reset runs: single-target writes whose effect no check depends on
  task automatic write_burst(input int packets, input bit delays);
    bit complete;
    logic [31:0] header;
    logic [63:0] data;
    burst_complete = 0;
    for (int i = 0; i < packets; i++) begin
      if (i % 2 == 0 || !delays) begin
        header = write_header(1'b1, 8'h00, 12'(i % 4));
        data = 64'h100;
      end else begin
        header = write_header(1'b0, 8'(1 << (i % 8)), 12'h010 + 12'(i % 8));
        data = {$urandom, $urandom};
      end
      send_write(header, data, 1'b1, complete);
      if (complete)
        burst_complete++;
    end
  endtask

  task automatic wait_words(input longint count);
    while (words_taken < count)
      @(cfg_edge_done);
  endtask

  task automatic enable_all();
    write_link(8'hff, 12'h000, 64'd1);
  endtask

  task automatic start_generated_traffic();
    traffic = 1;
    gap_permille = 40;
    single_permille = 150;
    off_permille = 0;
  endtask

  task automatic expect_count(input int id, input int expected);
    if (read_done[id] && !read_words[id][0][27] && int'(read_words[id][0][15:0]) != expected)
      miss($sformatf("%0d writes applied after the reset, expected %0d accepted", read_words[id][0][15:0], expected));
  endtask

  // first valid 0 to 4 cycles after the reset ends, off-phase valids, impulses on both streams
  task automatic run_slot_phase();
    int id;
    longint impulse_base;
    arm_watchdog(300000.0);
    start_generated_traffic();
    power_on();

    // three spectrum bins and h[0][0] survive the core resets, so only update 0 of tap 0 is nonzero.
    // The tap gain goes ahead of the enable because update 0 may be computed as soon as the link starts.
    write_link(8'hff, 12'h100, {16'h0, 16'h7fff, 16'h7fff, 16'h7fff});
    write_link(8'hff, 12'h200, {48'h0, 16'h7fff});
    settle();

    // The transmitter's first valid comes 0 to 4 cycles after the first strobe. Off the strobe it is dropped
    // and counted, and the first sample then goes on the next strobe.
    wait_phase();
    for (int offset = 0; offset < 5; offset++) begin
      impulse_mode = 1'b0;
      off_permille = 0;
      zero_until_source = -1;
      wait_core_cycles(3);
      first_streams = 2'(1 + offset % 3);
      decoy_run = slot_first_run + offset;
      start_run = decoy_run;
      first_sample = 1'b1;
      fork
        pulse_core_reset((3 + 0.37 * offset) * core_period);
        begin
          #(0.5 * core_period);
          write_link(8'hff, 12'h020, 64'h7fff);
          write_link(8'hff, 12'h003, 64'h000f);
          enable_all();
        end
      join
      wait_phase();
      wait_core_cycles(SLOT + 2);
      decoy_run = -1;
      if (offset != 0 && drop_log0.size() + drop_log1.size() != 1 + (offset % 3 == 2))
        miss($sformatf("offset %0d: the first valid, off the strobe, was not taken as a drop by the bench", offset));

      // the enable took effect well inside slots 0 to 1,023, so interval 0 starts at slot 2,048
      zero_until_source = plan_edge + SLOT * 2048;
      wait_slot(60);
      off_permille = 30;
      wait_slot(400);
      off_permille = 0;
      #(DROP_SETTLE_CYCLES * core_period);
      read_status(offset, id);
      expect_count(id, 3);
      if (read_done[id] && (read_words[id][1] == 0))
        miss($sformatf("offset %0d: no off-phase valid was counted", offset));

      wait_slot(2030);
      impulse_kind.delete();
      impulse_base = 2048;
      for (int t = 3; t < 32; t += 4)
        impulse_kind[impulse_base + t] = 1 + (t / 4) % 3;
      impulse_mode = 1'b1;
      wait_slot(impulse_base + 40);
      impulse_mode = 1'b0;
      if (impulse_hits[0] == 0 || impulse_hits[1] == 0 || impulse_hits[2] == 0 || impulse_hits[3] == 0)
        miss($sformatf("offset %0d: impulse responses on ports %0d %0d %0d %0d, expected some on every port", offset,
                       impulse_hits[0], impulse_hits[1], impulse_hits[2], impulse_hits[3]));
      note($sformatf("offset %0d: %0d isolated samples, impulse responses on port 0 %0d", offset, probe_latencies.size(), impulse_hits[0]));
      foreach (probe_latencies[i])
        if (probe_latencies[i] != LATENCY)
          miss($sformatf("offset %0d: latency %0d cycles, expected %0d", offset, probe_latencies[i], LATENCY));
      if (probe_latencies.size() == 0)
        miss($sformatf("offset %0d: no isolated sample to measure the latency on", offset));
      probe_latencies.delete();
      for (int port = 0; port < 4; port++)
        impulse_hits[port] = 0;
    end
  endtask

  // core reset during write bursts and traffic
  task automatic run_core_reset();
    real widths [3];
    int id;
    longint start;
    arm_watchdog(200000.0);
    widths[0] = 1.0;
    widths[1] = 3 * core_period;
    widths[2] = 20 * core_period;
    start_generated_traffic();
    power_on();
    enable_all();
    wait_core_cycles(400);
    for (int width = 0; width < 3; width++) begin
      for (int position = 0; position < 3; position++) begin
        off_permille = 20;
        start = words_taken;
        fork
          write_burst(16, 1'b1);
          begin
            wait_words(start + 12 + position);
            #(0.4 * cfg_period);
            off_permille = 0;
            pulse_core_reset(widths[width]);
          end
        join
        settle();
        read_status(width, id);
        expect_count(id, burst_complete);
        off_permille = 20;
        enable_all();
        wait_core_cycles(400);
        off_permille = 0;
        #(DROP_SETTLE_CYCLES * core_period);
        read_status(position + 4, id);
        expect_count(id, burst_complete + 1);
      end
    end

    // the shortest pulse at every cycle of the slot, with a sample in every slot
    gap_permille = 0;
    single_permille = 0;
    for (int cycle = 0; cycle < SLOT; cycle++) begin
      enable_all();
      wait_core_cycles(400);
      while ((core_edge + 1 - plan_edge) % SLOT != cycle)
        @(posedge clk_core);
      pulse_core_reset(1.0);
      wait_core_cycles(60);
    end
    start_generated_traffic();
    enable_all();
    wait_core_cycles(400);
    check_links();
  endtask

  // configuration reset during write bursts while the channel runs
  task automatic run_cfg_reset();
    real widths [4];
    int id;
    longint start;
    logic [15:0] applied;
    int result;
    bit complete;
    arm_watchdog(200000.0);
    widths[0] = 1.0;
    widths[1] = cfg_period;
    widths[2] = 3 * cfg_period;
    widths[3] = 20 * cfg_period;
    start_generated_traffic();
    power_on();
    enable_all();
    wait_core_cycles(400);
    off_permille = 20;
    for (int width = 0; width < 4; width++) begin
      for (int position = 0; position < 3; position++) begin
        start = words_taken;
        fork
          write_burst(16, 1'b1);
          begin
            wait_words(start + 12 + position);
            #(0.4 * cfg_period);
            pulse_cfg_reset(widths[width]);
          end
        join
        settle();
        read_status(position, id);
        rebase_count(id);
      end

      // a read cut by the reset is abandoned
      send_read(7, id);
      repeat (1 + width) @(posedge clk_cfg);
      #(0.3 * cfg_period);
      pulse_cfg_reset(widths[width]);
      if (read_done[id])
        note($sformatf("width %0d: the read was answered before the reset", width));
      repeat (200) @(posedge clk_cfg);
      read_status(6, id);
    end

    // with cfg_out_ready low in the middle of a packet
    set_out_ready(1'b0);
    send_read(5, id);
    while (!read_presented[id])
      @(cfg_edge_done);
    set_out_ready(1'b1);
    set_out_ready(1'b0);
    repeat (4) @(posedge clk_cfg);
    pulse_cfg_reset(3 * cfg_period);
    repeat (4) @(posedge clk_cfg);
    set_out_ready(1'b1);
    repeat (200) @(posedge clk_cfg);
    if (read_done[id])
      miss("a status packet cut by a configuration reset was completed");
    off_permille = 0;

    // The last word goes in at the first clk_cfg edge after the pin falls, so the core side of the FIFO is
    // in reset before the write pointer has passed its synchronizer, and the write must be lost.
    settle();
    read_status(0, id);
    applied = read_words[id][0][15:0];
    offer_word(write_header(1'b1, 8'h00, 12'h000), -1, result);
    offer_word(32'h100, -1, result);
    #(0.1 * cfg_period);
    fork
      offer_word(32'h0, -1, result);
      begin
        @(negedge clk_cfg);
        #(0.2 * cfg_period);
        pulse_cfg_reset(3 * cfg_period);
      end
    join
    complete = result == 4 && taken_since == 1;
    repeat (200) @(posedge clk_cfg);
    read_status(0, id);
    if (!complete)
      miss($sformatf("the last word ahead of the configuration reset was taken %0d edges after the pin fell", taken_since));
    else if (read_done[id] && !read_words[id][0][27] && read_words[id][0][15:0] != applied)
      miss($sformatf("%0d writes applied, expected %0d: a write still in the FIFO at a configuration reset was applied",
                     read_words[id][0][15:0], applied));

    #(DROP_SETTLE_CYCLES * core_period);
    check_links();
  endtask

  // core reset meeting a status read
  task automatic run_status_reset();
    real delays [12];
    real widths [3];
    int id;
    int flagged;
    arm_watchdog(200000.0);
    delays = '{0.3, 0.9, 1.6, 2.4, 3.2, 4.1, 5.3, 6.7, 8.5, 11.0, 14.0, 18.0};
    widths[0] = 3 * core_period;
    widths[1] = 20 * core_period;
    widths[2] = 1.0;
    start_generated_traffic();
    power_on();
    enable_all();
    wait_core_cycles(400);
    flagged = 0;

    // just after the read packet, and between request and acknowledge
    for (int i = 0; i < 12; i++) begin
      send_read(i % 8, id);
      #(delays[i]);
      pulse_core_reset(widths[i % 3]);
      wait_read(id);
      if (read_done[id] && read_words[id][0][27])
        flagged++;
      enable_all();
      wait_core_cycles(400);
    end
    note($sformatf("%0d of 12 reads met by a core reset came back flagged", flagged));

    // word 0 taken, the rest held with cfg_out_ready low across the reset
    set_out_ready(1'b0);
    send_read(3, id);
    while (!read_presented[id])
      @(cfg_edge_done);
    set_out_ready(1'b1);
    set_out_ready(1'b0);
    repeat (3) @(posedge clk_cfg);
    pulse_core_reset(20 * core_period);
    repeat (20) @(posedge clk_cfg);
    set_out_ready(1'b1);
    wait_read(id);
    if (read_done[id] && read_words[id][0][27])
      miss("a packet presented before the core reset came back flagged");
    enable_all();
    wait_core_cycles(400);

    // word 0 presented but not taken when the reset comes
    set_out_ready(1'b0);
    send_read(6, id);
    while (!read_presented[id])
      @(cfg_edge_done);
    repeat (2) @(posedge clk_cfg);
    pulse_core_reset(3 * core_period);
    repeat (10) @(posedge clk_cfg);
    set_out_ready(1'b1);
    wait_read(id);
    if (read_done[id] && read_words[id][0][27])
      miss("a packet presented before the core reset came back flagged");

    // two reads in a row, one of them met by the reset
    send_read(1, id);
    send_read(2, id);
    pulse_core_reset(3 * core_period);
    wait_read(id);
    enable_all();
    wait_core_cycles(400);
    check_links();
  endtask

  // a read queued behind the one that a core reset meets
  task automatic run_queued_read();
    real offsets [6];
    real widths [4];
    int id;
    int first;
    int second;
    int queued;
    int flagged;
    arm_watchdog(200000.0);

    // pin fall in core cycles from the edge that takes the second header, and pulse widths in ns
    offsets = '{-2.5, -1.2, 0.4, 1.3, 2.6, 4.1};
    widths = '{1.0, 3.4, 60.0, 160.0};
    start_generated_traffic();
    power_on();
    set_out_ready(1'b1);
    queued = 0;
    flagged = 0;
    for (int offset = 0; offset < 6; offset++) begin
      for (int width = 0; width < 4; width++) begin

        // links programmed and enabled, and their state in the hold register
        write_burst(8, 1'b1);
        enable_all();
        wait_core_cycles(400);
        read_status(6, id);

        // second header on the next clk_cfg edge, where it waits
        send_read(1, first);
        fork
          send_read(6, second);
          begin
            #(cfg_period + offsets[offset] * core_period);
            pulse_core_reset(widths[width]);
          end
        join
        if (read_accept[second] - read_accept[first] > 1.5 * cfg_period)
          miss($sformatf("the second read header was taken %0.1f ns after the first", read_accept[second] - read_accept[first]));
        wait_read(second);
        if (!read_done[first]) begin
          miss($sformatf("reset %0.1f cycles after the second header: the read ahead of it was not answered", offsets[offset]));
        end else if (read_words[first][0][27]) begin
          flagged++;
          if (read_fresh[second] && !read_reset_hit[second])
            queued++;
        end
      end
    end
    note($sformatf("%0d of 24 first reads flagged, %0d second reads queued behind a flagged one", flagged, queued));
    if (queued == 0)
      miss("no second read was queued behind a flagged one");
    enable_all();
    wait_core_cycles(400);
    check_links();
  endtask

  // packet framing, discarded words, back-to-back reads, link masks and the port mapping
  bit random_ready = 1'b0;

  always @(negedge clk_cfg)
    if (random_ready)
      cfg_out_ready <= $urandom_range(2) != 0;

  task automatic run_packets();
    int id;
    int result;
    int first;
    bit complete;
    arm_watchdog(200000.0);
    start_generated_traffic();
    power_on();
    wait_core_cycles(300);
    random_ready = 1'b1;

    // words with other opcodes are packets of their own and are discarded
    offer_word(32'h0000_0000, -1, result);
    offer_word(32'h3ff8_0000, -1, result);
    offer_word(32'h7123_4567, -1, result);
    offer_word(32'hf000_0001, -1, result);
    read_status(0, id);
    expect_count(id, 0);

    // one link at a time, so each port shows which links feed it
    for (int link = 0; link < 8; link++) begin
      write_link(8'hff, 12'h000, 64'd0);
      write_link(8'(1 << link), 12'h000, 64'd1);
      wait_core_cycles(300);
      read_status(link, id);
      read_status((link + 1) % 8, id);
    end

    // several mask bits at once, then the top select with a full mask leaves the links alone
    write_link(8'h5a, 12'h000, 64'd1);
    write_link(8'ha5, 12'h000, 64'd0);
    wait_core_cycles(300);
    check_links();
    send_write(write_header(1'b1, 8'hff, 12'h000), 64'h100, 1'b1, complete);
    wait_core_cycles(300);
    check_links();

    // reads back to back, answered in order
    send_read(3, first);
    send_read(5, id);
    send_read(6, id);
    wait_read(id);
    if (!read_done[first])
      miss("the first of three reads in a row was not answered");

    // an answer held back for 50 cycles
    random_ready = 1'b0;
    set_out_ready(1'b0);
    send_read(4, first);
    repeat (50) @(posedge clk_cfg);
    set_out_ready(1'b1);
    wait_read(first);
    check_links();
  endtask

  // core reset in the middle of a write packet
  task automatic run_packet_reset();
    int id;
    int result;
    logic [31:0] header;
    logic [31:0] data_low;
    logic [31:0] data_high;
    bit complete;
    arm_watchdog(120000.0);
    start_generated_traffic();
    power_on();
    random_ready = 1'b0;
    set_out_ready(1'b1);
    wait_core_cycles(300);

    // The interrupted packet would enable link 0, and both its data words are read headers, so a decoder
    // that took either of them as a header would answer a read that was never sent.
    header = write_header(1'b0, 8'h01, 12'h000);
    data_low = {4'h2, 8'h00, 1'b0, 4'd1, 3'h0, 12'h001};
    data_high = {4'h2, 8'h00, 1'b0, 4'd2, 3'h0, 12'h000};
    for (int position = 0; position < 4; position++) begin
      offer_word(header, -1, result);
      if (result != 1)
        miss($sformatf("position %0d: the header was not taken cleanly", position));
      case (position)
        0: begin
          offer_word(data_low, -1, result);
          #(0.4 * cfg_period);
          pulse_core_reset(20 * core_period);
        end
        1, 2: begin
          #(0.1 * cfg_period);
          fork
            begin
              if (position == 2) begin
                @(negedge clk_cfg);
                #(0.1 * cfg_period);
              end
              skip_hold = 1'b1;
              offer_word(data_low, -1, result);
              skip_hold = 1'b0;
            end
            begin
              @(negedge clk_cfg);
              #(0.2 * cfg_period);
              pulse_core_reset(20 * core_period);
            end
          join
          if (result != 2 || taken_since != position)
            miss($sformatf("position %0d: the first data word was taken %0d clk_cfg edges after the reset pin fell", position, taken_since));
        end
        default: begin
          #(0.4 * cfg_period);
          pulse_core_reset(20 * core_period);
          offer_word(data_low, -1, result);
        end
      endcase
      offer_word(data_high, -1, result);
      if (result != 1)
        miss($sformatf("position %0d: the last word of the interrupted packet was not taken after the reset", position));

      // later packets start at their own headers
      write_link(8'(1 << (2 + position)), 12'h000, 64'd1);
      send_write(write_header(1'b1, 8'h00, 12'(position)), 64'h0c0, 1'b1, complete);
      write_link(8'h80, 12'h020, 64'h1234);
      settle();
      read_status(0, id);
      expect_count(id, 3);
      read_status(1, id);
      read_status(2 + position, id);
      if (read_done[id] && !read_words[id][2][1])
        miss($sformatf("position %0d: link %0d was not enabled by the packet after the interrupted one", position, 2 + position));
    end
    check_links();
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.8138;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    clear_enables();
    for (int port = 0; port < 4; port++) begin
      last_rx_edge[port] = 0;
      vector_misses[port] = 0;
      impulse_hits[port] = 0;
    end
    for (int delay = 0; delay <= 40; delay++)
      correlation_misses[delay] = 0;
    start_clocks();

    case (test_name)
      "workload": begin
        run_vectors("workload", 1'b0, 1'b0);
        report_workload();
      end
      "gaps": run_vectors("gaps", 1'b1, 1'b1);
      "coeff_rewrite": run_vectors("coeff_rewrite", 1'b0, 1'b0);
      "update_change": run_vectors("update_change", 1'b0, 1'b0);
      "update_round": run_vectors("update_round", 1'b0, 1'b0);
      "sweep_start": run_vectors("sweep_start", 1'b0, 1'b0);
      "corners": run_vectors("corners", 1'b0, 1'b0);
      "slot_port": run_vectors("slot_port", 1'b0, 1'b0);
      "slot_phase": run_slot_phase();
      "core_reset": begin
        run_core_reset();
        run_status_reset();
        run_queued_read();
      end
      "queued_read": run_queued_read();
      "cfg_reset": run_cfg_reset();
      "packet_reset": begin
        run_packets();
        run_packet_reset();
      end
      default: miss($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
