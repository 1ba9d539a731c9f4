set name "link_shaper: running without the abort"
set scope link_shaper

# The changed read side is built beside the original and takes its strobes from frame_active alone, so
# it runs one more step in the first cycle of a disable. A flag beside each register, memory output and
# commit that this step can reach marks a cycle in which the changed shaper may hold another value. The
# property is high when a flagged value meets a memory pin, a valid butterfly or a write, or when the
# invariant that confines the flags breaks: they clear as the first frame after the next enable reloads
# each register, and a history word clears when its tap's first frame rewrites it. One history word,
# chosen freely in the first cycle, is followed, and a read of any other word is taken as clean, which
# the same proof for that word covers. The invariant needs the higher SAT conflict limit.
set property shaper_differs
set conflicts 100000
set edits {
  {rtl/link_shaper.v
"  assign frame_cycles = frame_cycles_last;
"
"  assign frame_cycles = frame_cycles_last;

  // changed copy of the read side, running without the abort
  wire running_changed = frame_active;
  wire issue_changed = running_changed & (step >= issue_offset) & ~issue_step[7];
  reg  buffer_read_changed;
  reg  history_read_changed;
  reg  history_write_changed;
  reg  noise_call_changed;
  reg  spectrum_read_low_changed;
  reg  spectrum_read_high_changed;
  reg  tag1_valid_changed;

  always @(posedge clk) begin
    if (rst) begin
      buffer_read_changed <= 1'b0;
      history_read_changed <= 1'b0;
      history_write_changed <= 1'b0;
      noise_call_changed <= 1'b0;
      spectrum_read_low_changed <= 1'b0;
      spectrum_read_high_changed <= 1'b0;
      tag1_valid_changed <= 1'b0;
    end else begin
      buffer_read_changed <= running_changed & (((paired_pass | direct_pass) & ~step[7]) | (spectrum_pass & (step != 8'd0) & (step <= 8'd128)));
      history_read_changed <= running_changed & source_pass & ~frame_fresh & step[0] & (step >= 8'd3) & (step <= 8'd129);
      history_write_changed <= running_changed & source_pass & ~step[0] & (step >= 8'd6) & (step <= 8'd132);
      noise_call_changed <= running_changed & source_pass & ~step[7];
      spectrum_read_low_changed <= running_changed & spectrum_pass & (step <= 8'd125) & ~step[1] & ~step[0];
      spectrum_read_high_changed <= running_changed & spectrum_pass & (step <= 8'd125) & ~step[1] & step[0];
      tag1_valid_changed <= issue_changed;
    end
  end

  wire [6:0] strobes = {buffer_read, history_read, history_write, noise_call, spectrum_read_low, spectrum_read_high, tag1_valid};
  wire [6:0] strobes_changed = {buffer_read_changed, history_read_changed, history_write_changed, noise_call_changed,
                                spectrum_read_low_changed, spectrum_read_high_changed, tag1_valid_changed};

  reg  [4:0] delayed_changed;
  wire [4:0] delayed = {buffer_read_delayed, buffer_second_delayed, history_read_delayed, spectrum_low_delayed, spectrum_high_delayed};

  always @(posedge clk) begin
    if (rst)
      delayed_changed <= 5'd0;
    else
      delayed_changed <= {buffer_read_changed, buffer_read_changed & buffer_read_second, history_read_changed, spectrum_read_low_changed, spectrum_read_high_changed};
  end

  // copies of the rule registers, and the first frame after a start
  reg        enabled_before;
  reg        reset_before;
  reg  [2:0] since_change;
  reg  [2:0] since_write;
  reg        first_frame;

  always @(posedge clk) begin
    enabled_before <= enabled;
    reset_before <= rst;
    if ((enabled != enabled_before) & ~reset_before)
      since_change <= 3'd0;
    else if (since_change != 3'd4)
      since_change <= since_change + 3'd1;
    if (spectrum_write)
      since_write <= 3'd0;
    else if (since_write != 3'd7)
      since_write <= since_write + 3'd1;
    first_frame <= ~rst & enabled & (start | (first_frame & ~(frame_active & (pass == 4'd15) & (step == 8'd134))));
  end

  // noise state and pipeline
  reg       noise_state_differs;
  reg [2:0] noise_stage_differs;
  reg       sample_differs;
  reg       previous_differs;

  always @(posedge clk) begin
    noise_state_differs <= ~start & (noise_state_differs | (noise_call != noise_call_changed));
    noise_stage_differs <= {noise_stage_differs[1:0], noise_state_differs};
    sample_differs <= noise_stage_differs[2];
    previous_differs <= sample_differs;
  end

  // ping-pong read words
  wire read0_changed = buffer_read_changed & pass[0];
  wire read1_changed = buffer_read_changed & ~pass[0];
  wire pingpong0_enable = read0 | write0;
  wire pingpong1_enable = read1 | write1;
  wire pingpong0_enable_changed = read0_changed | write0;
  wire pingpong1_enable_changed = read1_changed | write1;
  reg  pingpong0_differs;
  reg  pingpong1_differs;

  always @(posedge clk) begin
    pingpong0_differs <= (pingpong0_enable != pingpong0_enable_changed) | (~pingpong0_enable & pingpong0_differs);
    pingpong1_differs <= (pingpong1_enable != pingpong1_enable_changed) | (~pingpong1_enable & pingpong1_differs);
  end

  // history: one watched word, chosen freely in the first cycle
  wire [8:0] watch_choice;
  reg        chosen;
  reg  [8:0] watched;
  reg        word_differs;

  always @(posedge clk) begin
    if (~chosen) begin
      chosen <= 1'b1;
      watched <= watch_choice;
    end
  end

  wire       history_read0_changed = history_read_changed & ~frame_tap[2];
  wire       history_read1_changed = history_read_changed & frame_tap[2];
  wire       history_write0_changed = sweep_active | (history_write_changed & ~frame_tap[2]);
  wire       history_write1_changed = sweep_active | (history_write_changed & frame_tap[2]);
  wire       history_enable0 = history_read0 | history_write0;
  wire       history_enable1 = history_read1 | history_write1;
  wire       history_enable0_changed = history_read0_changed | history_write0_changed;
  wire       history_enable1_changed = history_read1_changed | history_write1_changed;
  wire       history_same0 = (history_enable0 == history_enable0_changed) & (history_write0 == history_write0_changed);
  wire       history_same1 = (history_enable1 == history_enable1_changed) & (history_write1 == history_write1_changed);
  wire [7:0] history_address0 = history_write0 ? history_address_write : history_read_address;
  wire [7:0] history_address1 = history_write1 ? history_address_write : history_read_address;
  wire       watched0 = chosen & ~watched[8] & (history_address0 == watched[7:0]);
  wire       watched1 = chosen & watched[8] & (history_address1 == watched[7:0]);
  wire       write_watched0 = chosen & ~watched[8] & (history_address_write == watched[7:0]) & history_write0;
  wire       write_watched1 = chosen & watched[8] & (history_address_write == watched[7:0]) & history_write1;
  wire       write_watched0_changed = chosen & ~watched[8] & (history_address_write == watched[7:0]) & history_write0_changed;
  wire       write_watched1_changed = chosen & watched[8] & (history_address_write == watched[7:0]) & history_write1_changed;
  wire       history_data_differs = ~sweep_active & (sample_differs | previous_differs);
  reg        history0_differs;
  reg        history1_differs;

  always @(posedge clk) begin
    if ((write_watched0 != write_watched0_changed) | (write_watched1 != write_watched1_changed))
      word_differs <= 1'b1;
    else if (write_watched0 | write_watched1)
      word_differs <= history_data_differs;
    if (~history_same0)
      history0_differs <= 1'b1;
    else if (history_enable0)
      history0_differs <= watched0 & word_differs;
    if (~history_same1)
      history1_differs <= 1'b1;
    else if (history_enable1)
      history1_differs <= watched1 & word_differs;
  end

  wire history_read_differs = (history_same0 & history_enable0 & ~history_write0 & watched0 & word_differs)
                            | (history_same1 & history_enable1 & ~history_write1 & watched1 & word_differs);

  // spectrum: a commit that one side owes the other
  reg  pending_valid_changed;
  wire spectrum_read_changed = spectrum_read_low_changed | spectrum_read_high_changed;
  wire commit_changed = pending_valid_changed & ~spectrum_read_changed;
  reg  owed_changed;
  reg  owed_original;

  always @(posedge clk) begin
    if (rst)
      pending_valid_changed <= 1'b0;
    else if (spectrum_write)
      pending_valid_changed <= 1'b1;
    else if (commit_changed)
      pending_valid_changed <= 1'b0;
    owed_changed <= ~spectrum_write & ((commit & ~commit_changed & ~owed_original) | (owed_changed & ~commit_changed));
    owed_original <= ~spectrum_write & ((commit_changed & ~commit & ~owed_changed) | (owed_original & ~commit));
  end

  wire spectrum_enable = spectrum_read | commit;
  wire spectrum_enable_changed = spectrum_read_changed | commit_changed;
  wire spectrum_same = (spectrum_enable == spectrum_enable_changed) & (commit == commit_changed);
  wire spectrum_lost = spectrum_write & ((owed_changed & ~commit_changed) | (owed_original & ~commit) | (commit & ~commit_changed) | (commit_changed & ~commit));
  wire spectrum_read_differs = spectrum_same & spectrum_read & (owed_changed | owed_original);
  reg  spectrum_differs;

  always @(posedge clk) begin
    if (~spectrum_same)
      spectrum_differs <= 1'b1;
    else if (spectrum_enable)
      spectrum_differs <= 1'b0;
  end

  // landing registers
  wire first_load = buffer_read_delayed & ~buffer_second_delayed;
  wire first_load_changed = delayed_changed[4] & ~delayed_changed[3];
  wire history_load = ~first_load & history_read_delayed;
  wire history_load_changed = ~first_load_changed & delayed_changed[2];
  wire buffer_data_differs = buffer_source ? pingpong1_differs : pingpong0_differs;
  wire history_data_out_differs = frame_tap[2] ? history1_differs : history0_differs;
  reg  hold_first_differs;
  reg  hold_second_differs;
  reg  spectrum_low_differs;
  reg  spectrum_high_differs;
  reg  spectrum_a_differs;

  always @(posedge clk) begin
    if ((first_load != first_load_changed) | (history_load != history_load_changed))
      hold_first_differs <= 1'b1;
    else if (first_load)
      hold_first_differs <= buffer_data_differs;
    else if (history_load)
      hold_first_differs <= history_data_out_differs;
    if (buffer_second_delayed != delayed_changed[3])
      hold_second_differs <= 1'b1;
    else if (buffer_second_delayed)
      hold_second_differs <= buffer_data_differs;
    if (spectrum_low_delayed != delayed_changed[1])
      spectrum_low_differs <= 1'b1;
    else if (spectrum_low_delayed)
      spectrum_low_differs <= spectrum_differs;
    if (spectrum_high_delayed != delayed_changed[0])
      spectrum_high_differs <= 1'b1;
    else if (spectrum_high_delayed)
      spectrum_high_differs <= spectrum_differs;
    spectrum_a_differs <= spectrum_low_differs;
  end

  // operands and the butterfly, whose four stages load in every cycle
  reg       point_differs;
  reg [3:0] butterfly_differs;
  reg       first_result_differs;
  reg       second_result_differs;
  wire      operand_differs = point_differs | (mode_spectrum & (spectrum_a_differs | spectrum_high_differs));
  wire      result_differs = butterfly_differs[3];

  always @(posedge clk) begin
    if (operand_source)
      point_differs <= (~frame_fresh & hold_first_differs) | sample_differs;
    else if (operand_direct)
      point_differs <= buffer_data_differs;
    else if (operand_second)
      point_differs <= hold_first_differs | hold_second_differs;
    else
      point_differs <= hold_first_differs | buffer_data_differs;
    butterfly_differs <= {butterfly_differs[2:0], operand_differs};
    if (tag5_valid & ~tag5_number[0])
      first_result_differs <= result_differs;
    second_result_differs <= result_differs;
  end

  wire write_now_differs = result_differs | (~write_direct & first_result_differs);
  wire write_second_differs = second_result_differs | first_result_differs;
  wire write_differs = ((write0 | write1) & (buffer_write_now ? write_now_differs : write_second_differs))
                     | (fade_write & (fade_write_first ? write_now_differs : write_second_differs));

  // differences that reach a pin, seen one cycle later
  reg tag_differs;
  reg access_differs;

  always @(posedge clk) begin
    tag_differs <= ~(rst | abort) & (tag1_valid != tag1_valid_changed);
    access_differs <= history_read_differs | spectrum_read_differs | spectrum_lost | write_differs;
  end

  // invariant

  // strobes that a step registers, in the order of strobes
  function [6:0] strobes_at;
    input [3:0] pass_number;
    input [7:0] at;
    input       fresh_frame;
    reg         source;
    reg         spectrum;
    reg         direct;
    reg  [7:0]  offset;
    reg  [7:0]  issued;
    begin
      source = pass_number == 4'd0;
      spectrum = pass_number == 4'd7;
      direct = pass_number == 4'd8;
      offset = source ? 8'd6 : (direct ? 8'd2 : 8'd3);
      issued = at - offset;
      strobes_at = {(((~source & ~spectrum) & ~at[7]) | (spectrum & (at != 8'd0) & (at <= 8'd128))),
                    source & ~fresh_frame & at[0] & (at >= 8'd3) & (at <= 8'd129),
                    source & ~at[0] & (at >= 8'd6) & (at <= 8'd132),
                    source & ~at[7],
                    spectrum & (at <= 8'd125) & ~at[1] & ~at[0],
                    spectrum & (at <= 8'd125) & ~at[1] & at[0],
                    (at >= offset) & ~issued[7]};
    end
  endfunction

  wire [7:0] prior_step = step - 8'd1;
  wire [7:0] older_step = step - 8'd2;
  wire       stepping = frame_active & (step != 8'd0);
  wire [6:0] strobes_expected = stepping ? strobes_at(pass, prior_step, frame_fresh) : 7'd0;
  wire [6:0] strobes_older = strobes_at(pass, older_step, frame_fresh);
  wire [4:0] delayed_expected = (frame_active & (step >= 8'd2)) ? {strobes_older[6], strobes_older[6] & older_step[0], strobes_older[5], strobes_older[2], strobes_older[1]} : 5'd0;
  wire [7:0] prior_offset = (pass == 4'd0) ? 8'd5 : ((pass == 4'd8) ? 8'd1 : 8'd2);
  wire [7:0] prior_load = prior_step - prior_offset;
  wire [7:0] prior_write = step - 8'd7;
  wire       stopped = ~frame_active & (queue_count == 4'd0) & (~enabled_before | reset_before);
  wire       aborted = stopped & ~enabled_before & ~reset_before & (since_change == 3'd0);
  wire       settling = stopped & ~enabled_before & ~reset_before & (since_change == 3'd1);
  wire       opening = first_frame & ~frame_active;
  wire       pass0 = first_frame & frame_active & (pass == 4'd0);
  wire [2:0] watched_tap = {watched[8], watched[7:6]};
  wire [7:0] watched_last = {watched[5:0], 1'b0} + 8'd7;

  wire [31:0] kept_parts = {
    (since_change <= 3'd4) & (~frame_active | (enabled_before & ~reset_before & (step <= last_step))),
    strobes == strobes_expected,
    (strobes_changed == strobes) | (aborted & (strobes == 7'd0) & (strobes_changed == strobes_at(pass, step, frame_fresh))),
    frame_active ? (delayed == delayed_expected) : ((delayed == 5'd0) | aborted),
    (delayed_changed == delayed) | (settling & (delayed == 5'd0)),
    ~stepping | ((buffer_read_second == prior_step[0]) & (buffer_source == ~pass[0]) & (operand_source == (pass == 4'd0))
                 & (operand_direct == ((pass == 4'd7) | (pass == 4'd8))) & (operand_second == prior_load[0]) & (mode_spectrum == (pass == 4'd7))
                 & (history_write_address == {frame_tap[1:0], prior_write[6:1]}) & (history_read_address[7:6] == frame_tap[1:0])),
    ~frame_active | ~fresh[frame_tap],
    ~(tag1_valid & operand_differs),
    ~(butterfly_differs[0] & tag2_valid),
    ~(butterfly_differs[1] & tag3_valid),
    ~(butterfly_differs[2] & tag4_valid),
    ~(result_differs & tag5_valid),
    ~first_result_differs,
    ~(second_result_differs & second_write),
    ~opening | (fresh == 8'hff),
    ~(first_frame & frame_active) | frame_fresh,
    ~noise_state_differs | stopped,
    ~noise_stage_differs[0] | stopped | opening,
    ~noise_stage_differs[1] | stopped | opening | (pass0 & (step == 8'd0)),
    ~noise_stage_differs[2] | stopped | opening | (pass0 & (step <= 8'd1)),
    ~sample_differs | stopped | opening | (pass0 & (step <= 8'd2)),
    ~previous_differs | stopped | opening | (pass0 & (step <= 8'd3)),
    ~pingpong0_differs | stopped | opening | (first_frame & ((pass == 4'd0) | ((pass == 4'd1) & (step <= 8'd1)))),
    ~pingpong1_differs | stopped | opening | (first_frame & ((pass <= 4'd1) | ((pass == 4'd2) & (step <= 8'd1)))),
    ~hold_first_differs | stopped | opening | (first_frame & ((pass == 4'd0) | ((pass == 4'd1) & (step <= 8'd2)))),
    ~hold_second_differs | stopped | opening | (first_frame & ((pass == 4'd0) | ((pass == 4'd1) & (step <= 8'd3)))),
    ~(spectrum_low_differs | spectrum_high_differs | spectrum_a_differs) | stopped | opening | (first_frame & ((pass < 4'd7) | ((pass == 4'd7) & (step <= 8'd3)))),
    ~spectrum_low_differs | stopped | opening | (first_frame & ((pass < 4'd7) | ((pass == 4'd7) & (step <= 8'd2)))),
    ~(history_read_delayed & frame_active & history_data_out_differs),
    ~((spectrum_low_delayed | spectrum_high_delayed) & spectrum_differs),
    (chosen | ~word_differs) & (~word_differs | stopped | fresh[watched_tap] | (frame_active & (frame_tap == watched_tap) & frame_fresh & (pass == 4'd0) & (step <= watched_last))),
    ~owed_original & ~owed_changed & (pending_valid_changed == pending_valid) & ~(aborted & pending_valid & (spectrum_read_low_changed | spectrum_read_high_changed))
  };

  wire [3:0] pending_parts = {
    ~pending_valid | (since_write <= 3'd2),
    ~pending_valid_changed | (since_write <= 3'd2),
    ~(pending_valid & (since_write == 3'd1) & spectrum_read_low) & ~(pending_valid & (since_write == 3'd2) & spectrum_read),
    ~(pending_valid_changed & (since_write == 3'd1) & spectrum_read_low_changed) & ~(pending_valid_changed & (since_write == 3'd2) & spectrum_read_changed)
  };

  wire invariant = (&kept_parts) & (&pending_parts);
  wire shaper_differs = tag_differs | access_differs | ~invariant;
"}
}

# The interface description, Link enable: a link comes out of reset disabled, and setting the enable
# starts frame generation, so start is high in exactly the first cycle of every enabled period.
# Conventions and When a write takes effect: LINK_CTRL takes effect at the next slot and a slot is five
# cycles, so the enable changes at most once in five cycles, unless a reset clears it. Configuration
# packets: the core side issues at most one write in any 8 cycles to the links, so spectrum writes are
# 8 cycles apart, and since LINK_CTRL takes effect within 5 cycles of its write, a spectrum write and a
# change of the enable are at least 3 cycles apart. The partition holds the enable low while the memory
# sweep runs, which scripts/mutants/fce_link_sweep_disabled.tcl proves.
set rules_clock clk
set rules {
module rules (
  input  wire clk,
  input  wire rst,
  input  wire start,
  input  wire enabled,
  input  wire spectrum_write,
  input  wire sweep_active,
  output wire kept
);

  reg       enabled_before;
  reg       reset_before;
  reg [2:0] since_change;
  reg [2:0] since_write;
  wire      enable_changes = enabled != enabled_before && !reset_before;

  always @(posedge clk) begin
    enabled_before <= enabled;
    reset_before <= rst;
    if (enable_changes)
      since_change <= 3'd0;
    else if (since_change != 3'd4)
      since_change <= since_change + 3'd1;
    if (spectrum_write)
      since_write <= 3'd0;
    else if (since_write != 3'd7)
      since_write <= since_write + 3'd1;
  end

  wire enable_early = enable_changes && since_change != 3'd4;
  wire write_early = spectrum_write && since_write != 3'd7;
  wire write_near = spectrum_write && (enable_changes || since_change < 3'd2) || enable_changes && since_write < 3'd2;

  assign kept = start == (enabled && !enabled_before) && !(reset_before && enabled) && !enable_early && !write_early && !write_near
                && !(sweep_active && enabled);

endmodule
}
