module tb_link_shaper;

  reg         clk = 1'b0;
  reg         rst = 1'b1;
  reg         sweep_active = 1'b0;
  reg  [7:0]  sweep_address = 8'd0;
  reg         start = 1'b0;
  reg         enabled = 1'b0;
  reg  [63:0] seed = 64'd0;
  reg  [15:0] scale = 16'h00ff;
  reg         frame_request = 1'b0;
  reg  [2:0]  frame_request_tap = 3'd0;
  reg         spectrum_write = 1'b0;
  reg  [5:0]  spectrum_address = 6'd0;
  reg  [63:0] spectrum_data = 64'd0;
  reg         fade_read = 1'b0;
  reg  [2:0]  fade_read_tap = 3'd0;
  reg  [6:0]  fade_read_index = 7'd0;
  wire        fade_read_grant;
  wire [31:0] fade_data;
  wire        fade_data_valid;
  wire        frame_done;
  wire [2:0]  frame_done_tap;
  wire [15:0] frame_cycles;

  always #1 clk = ~clk;

  link_shaper dut (
    .clk               (clk),
    .rst               (rst),
    .sweep_active      (sweep_active),
    .sweep_address     (sweep_address),
    .start             (start),
    .enabled           (enabled),
    .seed              (seed),
    .scale_forward     (scale[7:0]),
    .scale_inverse     (scale[15:8]),
    .frame_request     (frame_request),
    .frame_request_tap (frame_request_tap),
    .spectrum_write    (spectrum_write),
    .spectrum_address  (spectrum_address),
    .spectrum_data     (spectrum_data),
    .fade_read         (fade_read),
    .fade_read_tap     (fade_read_tap),
    .fade_read_index   (fade_read_index),
    .fade_read_grant   (fade_read_grant),
    .fade_data         (fade_data),
    .fade_data_valid   (fade_data_valid),
    .frame_done        (frame_done),
    .frame_done_tap    (frame_done_tap),
    .frame_cycles      (frame_cycles)
  );

  reg [63:0] stimulus [0:133];
  integer log_file;
  integer errors = 0;
  integer cycle = 0;
  integer frames_done = 0;
  integer spectrum_loaded = 0;
  reg     refresh = 1'b0;
  reg     background = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // scale and spectrum in force when each frame begins
  reg [15:0] frame_scale [0:7];
  integer    frame_spectrum [0:7];
  integer    frame_begin_cycle [0:7];

  always @(posedge clk) begin
    if (dut.begin_frame) begin
      frame_scale[dut.next_tap] <= scale;
      frame_spectrum[dut.next_tap] <= spectrum_loaded;
      frame_begin_cycle[dut.next_tap] <= cycle;
    end
  end

  // fading-block reader
  reg [2:0]  read_queue [0:15];
  integer    queue_in = 0;
  integer    queue_out = 0;
  reg        reading = 1'b0;
  reg [2:0]  reading_tap = 3'd0;
  integer    read_wait = 0;
  integer    collected = 0;
  reg [31:0] block [0:127];
  reg [15:0] cycles_of_tap [0:7];
  reg [2:0]  grant_history = 3'd0;
  reg [1:0]  checked_history = 2'd0;
  reg [9:0]  granted_sample [0:1];
  reg [31:0] known [0:1023];
  reg [7:0]  known_valid = 8'd0;
  integer    background_checks = 0;
  integer    max_wait = 0;
  integer    max_frame_cycles = 0;

  always @(posedge clk) begin
    if (frame_done) begin
      read_queue[queue_in % 16] <= frame_done_tap;
      queue_in <= queue_in + 1;
      frames_done <= frames_done + 1;
    end
  end

  always @(posedge clk) begin
    grant_history <= {grant_history[1:0], fade_read & fade_read_grant};
    checked_history <= {checked_history[0], fade_read & fade_read_grant & reading};
    granted_sample[0] <= {fade_read_tap, fade_read_index};
    granted_sample[1] <= granted_sample[0];
    if (dut.begin_frame)
      known_valid[dut.next_tap] <= 1'b0;
    if (fade_data_valid && !checked_history[1] && known_valid[granted_sample[1][9:7]])
      background_checks <= background_checks + 1;
    if (fade_data_valid && !checked_history[1] && known_valid[granted_sample[1][9:7]] &&
        known[granted_sample[1]] !== fade_data) begin
      $display("ERROR cycle %0d: tap %0d sample %0d reads %08x, block holds %08x", cycle,
               granted_sample[1][9:7], granted_sample[1][6:0], fade_data, known[granted_sample[1]]);
      errors = errors + 1;
    end
    if (!rst && fade_data_valid !== grant_history[1]) begin
      $display("ERROR cycle %0d: fade_data_valid %b, grant two cycles ago %b", cycle, fade_data_valid, grant_history[1]);
      errors = errors + 1;
    end
    if (!reading && !fade_read && queue_out == queue_in && background) begin
      fade_read <= 1'b1;
      fade_read_tap <= $urandom_range(7, 0);
      fade_read_index <= $urandom_range(127, 0);
      read_wait <= 0;
    end else if (!reading && fade_read) begin
      if (fade_read_grant) begin
        if (read_wait + 1 > max_wait)
          max_wait = read_wait + 1;
        fade_read <= 1'b0;
      end else begin
        read_wait <= read_wait + 1;
        if (read_wait >= 4) begin
          $display("ERROR cycle %0d: fade read waits %0d cycles", cycle, read_wait + 1);
          errors = errors + 1;
        end
      end
    end else if (!reading && queue_out != queue_in) begin
      reading <= 1'b1;
      reading_tap <= read_queue[queue_out % 16];
      queue_out <= queue_out + 1;
      fade_read <= 1'b1;
      fade_read_tap <= read_queue[queue_out % 16];
      fade_read_index <= 7'd0;
      read_wait <= 0;
      collected = 0;
    end else if (reading && fade_read) begin
      if (fade_read_grant) begin
        if (read_wait + 1 > max_wait)
          max_wait = read_wait + 1;
        read_wait <= 0;
        if (fade_read_index == 7'd127)
          fade_read <= 1'b0;
        else
          fade_read_index <= fade_read_index + 7'd1;
      end else begin
        read_wait <= read_wait + 1;
        if (read_wait >= 4) begin
          $display("ERROR cycle %0d: fade read waits %0d cycles", cycle, read_wait + 1);
          errors = errors + 1;
        end
      end
    end
    if (fade_data_valid && checked_history[1]) begin
      block[collected] = fade_data;
      collected = collected + 1;
      if (collected == 128) begin
        $fwrite(log_file, "frame %0d %04x %0d %0d", reading_tap, frame_scale[reading_tap], frame_spectrum[reading_tap], cycles_of_tap[reading_tap]);
        for (integer n = 0; n < 128; n = n + 1) begin
          $fwrite(log_file, " %08x", block[n]);
          known[{reading_tap, n[6:0]}] = block[n];
        end
        known_valid[reading_tap] <= 1'b1;
        $fwrite(log_file, "\n");
        reading <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (frame_done) begin
      cycles_of_tap[frame_done_tap] <= frame_cycles;
    end
  end

  always @(posedge clk) begin
    if (frame_done && frame_cycles > max_frame_cycles)
      max_frame_cycles = frame_cycles;
  end

  // control outputs are known from the first cycle after reset
  always @(posedge clk) begin
    if (!rst && ^{fade_read_grant, fade_data_valid, frame_done, frame_done_tap, frame_cycles} === 1'bx) begin
      $display("ERROR cycle %0d: unknown control output", cycle);
      errors = errors + 1;
    end
  end

  // port conflicts that the arbitration must never allow
  always @(posedge clk) begin
    if (!rst && ((dut.read0 && dut.write0) || (dut.read1 && dut.write1) ||
                 (dut.history_read0 && dut.history_write0) || (dut.history_read1 && dut.history_write1) ||
                 (dut.spectrum_read && dut.commit) ||
                 (dut.grant && (dut.fade_write0 && !fade_read_tap[2] || dut.fade_write1 && fade_read_tap[2])))) begin
      $display("ERROR cycle %0d: read and write on one macro", cycle);
      errors = errors + 1;
    end
    if (!rst && dut.pending_valid && spectrum_write) begin
      $display("ERROR cycle %0d: spectrum write while one is pending", cycle);
      errors = errors + 1;
    end
  end

  // spectrum rewrite with the same words, during frames, to exercise the pending write
  integer refresh_word = 0;
  integer refresh_gap = 0;
  always @(posedge clk) begin
    if (refresh && !spectrum_write && refresh_gap == 0) begin
      spectrum_write <= 1'b1;
      spectrum_address <= refresh_word[5:0];
      spectrum_data <= stimulus[6 + 64 * spectrum_loaded + refresh_word];
      refresh_word <= (refresh_word + 1) % 64;
      refresh_gap <= 7;
    end else if (refresh_gap != 0 || spectrum_write) begin
      spectrum_write <= 1'b0;
      if (refresh_gap != 0)
        refresh_gap <= refresh_gap - 1;
    end
  end

  task automatic wait_cycles(input integer count);
    repeat (count) @(posedge clk);
  endtask

  task automatic load_spectrum(input integer index);
    for (integer w = 0; w < 64; w = w + 1) begin
      spectrum_write <= 1'b1;
      spectrum_address <= w[5:0];
      spectrum_data <= stimulus[6 + 64 * index + w];
      @(posedge clk);
      spectrum_write <= 1'b0;
      wait_cycles(7);
    end
    spectrum_loaded = index;
  endtask

  task automatic request(input integer tap);
    frame_request <= 1'b1;
    frame_request_tap <= tap[2:0];
    @(posedge clk);
    frame_request <= 1'b0;
  endtask

  task automatic wait_frames(input integer total);
    while (frames_done < total)
      @(posedge clk);
  endtask

  task automatic wait_reader;
    while (reading || queue_out != queue_in)
      @(posedge clk);
  endtask

  task automatic pulse_start(input reg [63:0] new_seed);
    wait_reader();
    seed <= new_seed;
    enabled <= 1'b1;
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    $fwrite(log_file, "start %016x\n", new_seed);
  endtask

  integer target;

  initial begin
    $readmemh("stimulus.hex", stimulus);
    log_file = $fopen("frames.log", "w");

    // reset and sweep
    wait_cycles(4);
    rst <= 1'b0;
    @(posedge clk);
    for (integer a = 0; a < 256; a = a + 1) begin
      sweep_active <= 1'b1;
      sweep_address <= a[7:0];
      @(posedge clk);
    end
    sweep_active <= 1'b0;
    load_spectrum(0);

    // frame 0 of every tap
    scale <= stimulus[2][15:0];
    pulse_start(stimulus[0]);
    refresh = 1'b1;
    background = 1'b1;
    wait_frames(8);

    // requests in order of arrival; the scale changes in the middle of the first
    scale <= stimulus[3][15:0];
    request(3);
    request(0);
    request(7);
    wait_cycles(600);
    scale <= stimulus[4][15:0];
    wait_frames(11);
    wait_reader();

    // a new spectrum, written while idle
    refresh = 1'b0;
    wait_cycles(10);
    load_spectrum(1);
    refresh = 1'b1;
    request(3);
    wait_cycles(100);
    request(5);
    wait_frames(13);
    wait_reader();

    // start while a frame runs
    request(1);
    wait_cycles(600);
    scale <= stimulus[5][15:0];
    pulse_start(stimulus[1]);
    wait_frames(15);
    wait_reader();

    // disable in the middle of a frame, then enable again
    wait_cycles(300);
    enabled <= 1'b0;
    wait_cycles(20);
    target = frames_done;
    pulse_start(stimulus[1]);
    wait_frames(target + 8);
    wait_reader();
    wait_cycles(10);

    $display("frames %0d, longest frame %0d cycles, longest fade read wait %0d cycles, %0d other reads checked, errors %0d",
             frames_done, max_frame_cycles, max_wait, background_checks, errors);
    $fclose(log_file);
    if (errors != 0)
      $display("FAIL");
    else
      $display("PASS");
    $finish;
  end

  initial begin
    #4000000;
    $display("ERROR: time-out");
    $display("FAIL");
    $finish;
  end

endmodule
