`timescale 1ns/1ps

// unit bench of fce_link with the stand-in shaper and a slot-level reference
module link_tb;
  import link_unit_pkg::*;

  localparam int TAPS = 8;
  localparam int LATENCY_EDGES = 16;

  logic        clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [31:0] tx_data = '0;
  logic        tx_valid = 1'b0;
  logic        tx_slot = 1'b0;
  logic        cfg_wr_valid = 1'b0;
  logic [11:0] cfg_wr_addr = '0;
  logic [63:0] cfg_wr_data = '0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [31:0] link_data;
  wire         link_valid;
  wire  [15:0] stat_frame_cycles;
  wire         stat_ready;
  wire         stat_enabled;
  wire  [7:0]  scan_out;

  fce_link dut (
    .clk_core          (clk),
    .rst_core_n        (rst_core_n),
    .tx_data           (tx_data),
    .tx_valid          (tx_valid),
    .tx_slot           (tx_slot),
    .link_data         (link_data),
    .link_valid        (link_valid),
    .cfg_wr_valid      (cfg_wr_valid),
    .cfg_wr_addr       (cfg_wr_addr),
    .cfg_wr_data       (cfg_wr_data),
    .stat_frame_cycles (stat_frame_cycles),
    .stat_ready        (stat_ready),
    .stat_enabled      (stat_enabled),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  always #0.5 clk = ~clk;

  // scenario
  string test;
  int    edges_total;
  int    valid_percent;
  int    amplitude;
  int    gain_limit;
  int    errors = 0;
  int    checked = 0;
  int    edge_count = 0;
  int    reset_edges = 0;

  // reference state
  logic [63:0] coefficient_words [0:127];
  logic        control;
  logic [3:0]  update_raw;
  int          delay_raw [0:TAPS-1];
  int          gain_raw [0:TAPS-1];
  int          gain_latched [0:TAPS-1];
  logic [31:0] history [int];
  int          slot = 0;
  bit          enabled = 0;
  bit          waiting = 0;
  bit          running = 0;
  int          first_interval;
  int          update_log2;
  int          position;
  int          next_update;
  int          low_real [0:TAPS-1];
  int          low_imag [0:TAPS-1];
  int          high_real [0:TAPS-1];
  int          high_imag [0:TAPS-1];
  int          next_real [0:TAPS-1];
  int          next_imag [0:TAPS-1];
  int          expected_edge [$];
  logic [31:0] expected_data [$];
  int          expected_slot [$];
  int          boundaries = 0;
  int          nonzero_outputs = 0;
  int          ramp_slots = 0;

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int round15(longint value);
    return sat16((value + 16384) >>> 15);
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int clamp_log2(logic [3:0] value);
    if (value < 5)
      return 5;
    if (value > 12)
      return 12;
    return value;
  endfunction

  // c[m] of one tap, with the gain taken at the start of the computing interval
  task automatic compute_update(int tap, int update, output int c_real, output int c_imag);
    longint sum_real;
    longint sum_imag;
    int     phase;
    int     sample;
    int     v_real;
    int     v_imag;
    sum_real = 0;
    sum_imag = 0;
    phase = update & 63;
    sample = update >> 6;
    for (int j = 0; j < 8; j++) begin
      logic [63:0] word;
      logic [31:0] f;
      int h;
      if (sample - j < 0)
        continue;
      word = coefficient_words[2 * phase + j / 4];
      h = signed16(word[16 * (j % 4) +: 16]);
      f = fading(tap, sample - j);
      sum_real += longint'(h) * signed16(f[31:16]);
      sum_imag += longint'(h) * signed16(f[15:0]);
    end
    v_real = round15(sum_real);
    v_imag = round15(sum_imag);
    c_real = round15(longint'(v_real) * gain_latched[tap]);
    c_imag = round15(longint'(v_imag) * gain_latched[tap]);
  endtask

  task automatic compute_all();
    for (int k = 0; k < TAPS; k++) begin
      int update;
      update = next_update - 16 * k;
      if (update < 0) begin
        next_real[k] = 0;
        next_imag[k] = 0;
      end else begin
        compute_update(k, update, next_real[k], next_imag[k]);
      end
    end
  endtask

  task automatic boundary();
    update_log2 = clamp_log2(update_raw);
    position = 0;
    for (int k = 0; k < TAPS; k++) begin
      gain_latched[k] = gain_raw[k];
      low_real[k] = high_real[k];
      low_imag[k] = high_imag[k];
      high_real[k] = next_real[k];
      high_imag[k] = next_imag[k];
    end
    next_update++;
    boundaries++;
    compute_all();
  endtask

  // one slot of the reference, after the writes driven in the same cycle
  task automatic reference_slot(bit sample_valid, logic [31:0] sample, int drive_edge);
    longint sum_real;
    longint sum_imag;
    int     g_real;
    int     g_imag;
    bit     ramping;
    history[slot] = sample_valid ? sample : 32'd0;

    if (!control) begin
      enabled = 0;
      waiting = 0;
      running = 0;
    end else if (!enabled) begin
      enabled = 1;
      waiting = 1;
      running = 0;
      first_interval = ((slot + 1024 + 1023) / 1024) * 1024;
      next_update = 0;
      for (int k = 0; k < TAPS; k++) begin
        gain_latched[k] = gain_raw[k];
        high_real[k] = 0;
        high_imag[k] = 0;
      end
    end else if (waiting && slot == first_interval) begin
      waiting = 0;
      running = 1;
      boundary();
    end else if (running && position == (1 << update_log2) - 1) begin
      boundary();
    end else if (running) begin
      position++;
    end
    if (waiting && first_interval - slot == 32)
      compute_all();

    sum_real = 0;
    sum_imag = 0;
    ramping = 0;
    for (int k = 0; k < TAPS; k++) begin
      logic [31:0] x;
      if (running) begin
        g_real = low_real[k] + int'((longint'(high_real[k] - low_real[k]) * position) >>> update_log2);
        g_imag = low_imag[k] + int'((longint'(high_imag[k] - low_imag[k]) * position) >>> update_log2);
        if (position != 0 && g_real != low_real[k] && g_real != high_real[k])
          ramping = 1;
      end else begin
        g_real = 0;
        g_imag = 0;
      end
      x = history.exists(slot - delay_raw[k]) ? history[slot - delay_raw[k]] : 32'd0;
      sum_real += longint'(g_real) * signed16(x[31:16]) - longint'(g_imag) * signed16(x[15:0]);
      sum_imag += longint'(g_real) * signed16(x[15:0]) + longint'(g_imag) * signed16(x[31:16]);
    end
    if (ramping)
      ramp_slots++;

    if (sample_valid && enabled) begin
      logic [31:0] y;
      y = {16'(round15(sum_real)), 16'(round15(sum_imag))};
      expected_edge.push_back(drive_edge + LATENCY_EDGES);
      expected_data.push_back(y);
      expected_slot.push_back(slot);
      if (y != 0)
        nonzero_outputs++;
    end
    slot++;
  endtask

  // configuration writes, applied to the reference when driven
  task automatic apply_write(logic [11:0] address, logic [63:0] data);
    if (address == 12'h000)
      control = data[0];
    else if (address == 12'h002)
      update_raw = data[3:0];
    else if (address >= 12'h010 && address < 12'h010 + TAPS)
      delay_raw[address - 12'h010] = data[9:0];
    else if (address >= 12'h020 && address < 12'h020 + TAPS)
      gain_raw[address - 12'h020] = data[15:0];
    else if (address >= 12'h200 && address < 12'h280)
      coefficient_words[address - 12'h200] = data;
  endtask

  // pending writes, at least 8 cycles apart
  logic [11:0] write_address [$];
  logic [63:0] write_data [$];
  int          last_write_edge = -100;
  logic [11:0] last_address;

  task automatic queue_write(logic [11:0] address, logic [63:0] data);
    write_address.push_back(address);
    write_data.push_back(data);
  endtask

  function automatic logic [31:0] random_sample();
    int real_part;
    int imag_part;
    real_part = $urandom_range(0, 2 * amplitude) - amplitude;
    imag_part = $urandom_range(0, 2 * amplitude) - amplitude;
    return {16'(real_part), 16'(imag_part)};
  endfunction

  // stimulus and checks, all at the rising edge
  int  slot_phase = 0;
  bit  traffic = 0;
  int  ready_edge = -1;
  int  enable_edge = -1;
  int  disable_edge = -1;
  int  reenable_edge = -1;
  int  random_writes = 0;
  int  delay_choice [0:3] = '{0, 1, 2, 1023};

  always @(posedge clk) begin
    edge_count <= edge_count + 1;

    // output check, once reset has acted
    if (rst_core_n)
      reset_edges <= reset_edges + 1;
    if (rst_core_n && reset_edges > 2) begin
      if (link_valid) begin
        if (expected_edge.size() == 0) begin
          $display("ERROR: " , "link_valid without an expected sample at edge %0d", edge_count);
          errors++;
        end else begin
          int e;
          logic [31:0] d;
          int s;
          e = expected_edge.pop_front();
          d = expected_data.pop_front();
          s = expected_slot.pop_front();
          if (e != edge_count) begin
            $display("ERROR: " , "slot %0d: link_valid at edge %0d, expected %0d", s, edge_count, e);
            errors++;
          end else if (link_data !== d) begin
            if (errors < 20)
              $display("ERROR: " , "slot %0d: link_data %h, expected %h (position %0d, last write %0h at edge %0d, now %0d)", s, link_data, d, s - first_interval, last_address, last_write_edge, edge_count);
            errors++;
          end
          checked++;
        end
      end else if (expected_edge.size() != 0 && expected_edge[0] < edge_count) begin
        $display("ERROR: " , "slot %0d: no output at edge %0d", expected_slot[0], expected_edge[0]);
        errors++;
        void'(expected_edge.pop_front());
        void'(expected_data.pop_front());
        void'(expected_slot.pop_front());
      end else if (link_data !== 32'd0) begin
        $display("ERROR: " , "link_data not zero while link_valid is low");
        errors++;
      end
    end

    if (rst_core_n && reset_edges > 2 && stat_ready && ready_edge < 0) begin
      ready_edge = edge_count;
      traffic = 1;
    end

    // configuration
    cfg_wr_valid <= 1'b0;
    if (ready_edge >= 0 && write_address.size() != 0 && edge_count - last_write_edge >= 8 + $urandom_range(0, 3)) begin
      logic [11:0] address;
      logic [63:0] data;
      address = write_address.pop_front();
      data = write_data.pop_front();
      cfg_wr_valid <= 1'b1;
      cfg_wr_addr  <= address;
      cfg_wr_data  <= data;
      apply_write(address, data);
      last_write_edge = edge_count;
      last_address = address;
    end else if (cfg_wr_valid == 1'b0) begin
      cfg_wr_addr <= 12'($urandom());
      cfg_wr_data <= {$urandom(), $urandom()};
    end

    // transmit slot every fifth cycle
    tx_slot  <= 1'b0;
    tx_valid <= 1'b0;
    tx_data  <= 32'($urandom());
    if (traffic) begin
      if (slot_phase == 0) begin
        bit valid;
        logic [31:0] sample;
        valid = $urandom_range(1, 100) <= valid_percent;
        sample = random_sample();
        tx_slot  <= 1'b1;
        tx_valid <= valid;
        tx_data  <= sample;
        reference_slot(valid, sample, edge_count);
      end
      slot_phase = (slot_phase + 1) % 5;
    end
  end

  // scenario setup
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "basic";
    edges_total = 120000;
    valid_percent = 100;
    amplitude = 4000;
    gain_limit = 40000;
    control = 0;
    update_raw = 5;
    for (int k = 0; k < TAPS; k++) begin
      delay_raw[k] = 0;
      gain_raw[k] = 0;
      gain_latched[k] = 0;
    end
    for (int w = 0; w < 128; w++) begin
      logic [63:0] word;
      word = {$urandom(), $urandom()};
      coefficient_words[w] = 'x;
      queue_write(12'h200 + w, word);
    end
    for (int w = 0; w < 4; w++)
      queue_write(12'h100 + w, {$urandom(), $urandom()});

    if (test == "basic") begin
      // delays 0, 1, 2 and 1,023 on both lanes, fixed gains
      for (int k = 0; k < TAPS; k++) begin
        queue_write(12'h010 + k, delay_choice[k % 4]);
        queue_write(12'h020 + k, 16'd20000 + 16'(k * 3000));
      end
      queue_write(12'h002, 64'd5);
      queue_write(12'h000, 64'd1);
      edges_total = 130000;
    end else if (test == "gaps") begin
      valid_percent = 70;
      amplitude = 20000;
      for (int k = 0; k < TAPS; k++) begin
        queue_write(12'h010 + k, $urandom_range(0, 1023));
        queue_write(12'h020 + k, $urandom_range(0, 65535));
      end
      queue_write(12'h000, 64'd1);
      random_writes = 1;
      edges_total = 130000;
    end else if (test == "effects") begin
      // writes land at random phases of the slot and of the interval
      for (int k = 0; k < TAPS; k++)
        queue_write(12'h020 + k, $urandom_range(1000, 65535));
      queue_write(12'h002, 64'd2);
      queue_write(12'h000, 64'd1);
      random_writes = 1;
      edges_total = 150000;
    end else if (test == "restart") begin
      // disable and enable again; coefficient words are rewritten with their own values meanwhile
      for (int k = 0; k < TAPS; k++) begin
        queue_write(12'h010 + k, k * 129);
        queue_write(12'h020 + k, $urandom_range(1000, 65535));
      end
      queue_write(12'h000, 64'd1);
      disable_edge = 40000;
      reenable_edge = 47000;
      edges_total = 110000;
    end else if (test == "frames") begin
      // tap 0 takes sample 127 of its first block and asks for the next frame
      for (int k = 0; k < TAPS; k++) begin
        queue_write(12'h010 + k, k);
        queue_write(12'h020 + k, 16'd30000);
      end
      queue_write(12'h000, 64'd1);
      edges_total = 1390000;
    end else begin
      $display("ERROR: " , "unknown test %s", test);
      errors++;
    end

    repeat (4) @(posedge clk);
    rst_core_n <= 1'b1;

    while (edge_count < edges_total) begin
      @(posedge clk);
      if (edge_count == disable_edge)
        queue_write(12'h000, 64'd0);
      if (edge_count == reenable_edge)
        queue_write(12'h000, 64'd1);
      if (disable_edge >= 0 && write_address.size() == 0 && $urandom_range(0, 49) == 0) begin
        int w;
        w = $urandom_range(0, 127);
        queue_write(12'h200 + w, coefficient_words[w]);
      end
      if (random_writes && write_address.size() == 0 && ready_edge >= 0 && $urandom_range(0, 99) == 0) begin
        int choice;
        choice = $urandom_range(0, 9);
        if (choice < 4)
          queue_write(12'h010 + $urandom_range(0, TAPS - 1), $urandom_range(0, 1023));
        else if (choice < 7)
          queue_write(12'h020 + $urandom_range(0, TAPS - 1), $urandom_range(0, 65535));
        else if (choice < 9)
          queue_write(12'h002, $urandom_range(0, 15) % 8);
        else
          queue_write(12'h003, $urandom());
      end
    end

    traffic = 0;
    repeat (30) @(posedge clk);
    if (expected_edge.size() != 0) begin
      $display("ERROR: " , "%0d expected samples never came out", expected_edge.size());
      errors++;
    end
    if (!stat_enabled) begin
      $display("ERROR: " , "stat_enabled low");
      errors++;
    end
    if (stat_frame_cycles != 16'd2345) begin
      $display("ERROR: " , "stat_frame_cycles %0d", stat_frame_cycles);
      errors++;
    end
    $display("checked %0d samples, %0d nonzero, %0d boundaries, %0d ramping slots, %0d frame requests",
             checked, nonzero_outputs, boundaries, ramp_slots, dut.u_shaper.requests);
    if (test == "frames" && dut.u_shaper.requests == 0) begin
      $display("ERROR: no frame request");
      errors++;
    end
    if (errors == 0 && checked > 1000 && nonzero_outputs > 100)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL errors %0d", errors);
    $finish;
  end

endmodule
