// Checks of the clock gates ahead of the leaf gates (release 1.5), bound into the bench's runs. Each gate's test
// enable is scan_en, so a gate may pulse after a cycle with its functional enable or scan_en high.

// COEFFICIENT TABLES
module cm_table_gate_check #(
  parameter int HTAPS = 4
) (
  input logic                clk,
  input logic                gated_clk,
  input logic                scan_en,
  input logic                rst,
  input logic                coef_write,
  input logic                coef_axis,
  input logic [4:0]          coef_phase,
  input logic [39:0]         coef_taps,
  input logic [39:0]         vert_table [32],
  input logic [10*HTAPS-1:0] horz_table [32],
  input logic [31:0]         vert_written,
  input logic [31:0]         horz_written
);

  localparam string GATE = "u_coeff.u_table_gate";
  localparam int SHOWN = 5;                        // messages printed, the rest counted

  logic [39:0]         vert_expect [32];
  logic [10*HTAPS-1:0] horz_expect [32];
  logic [31:0]         vert_written_expect;
  logic [31:0]         horz_written_expect;
  logic                hold_last;
  logic                shift_last;
  logic                reset_last;
  int unsigned         pulses = 0;
  int unsigned         pulses_seen = 0;
  bit                  started = 1'b0;
  bit                  copied = 1'b0;
  longint              cycles = 0;
  longint              compared = 0;
  longint              loads = 0;
  longint              hold_cycles = 0;
  longint              shift_cycles = 0;
  longint              reset_cycles = 0;
  longint              reset_loaded = 0;
  longint              errors = 0;

  function automatic void complain(string register, string text);
    errors++;
    if (errors <= SHOWN)
      $error("gate check FAIL %s %s: %s", GATE, register, text);
  endfunction

  // Gated edges are counted with a nonblocking update, so the count read at an ungated edge covers the edges
  // before it and never the one in the same time step.
  always @(posedge gated_clk) pulses <= pulses + 1;

  // Each edge compares the registers with the copy from the edge before. Nothing is compared on the first edge,
  // because Verilator starts the copy at random values, nor on the edge after one with scan_en high, because a
  // shift loads the registers from the scan chains; the copy then starts again from the shifted values.
  always @(posedge clk) begin
    bit pulsed;
    bit checked;
    bit changes;

    cycles++;

    // ENABLE OFF
    pulsed = pulses != pulses_seen;
    pulses_seen = pulses;
    if (started && hold_last === 1'b1) begin
      hold_cycles++;
      if (pulsed)
        complain("enable", "the gated clock pulsed after a cycle with scan_en, coef_write and rst low");
    end
    hold_last = ~scan_en & ~coef_write & ~rst;

    // SHIFT
    copied = started && shift_last === 1'b0;
    if ($isunknown(scan_en))
      complain("scan_en", "unknown");
    if (scan_en === 1'b1)
      shift_cycles++;
    shift_last = scan_en;

    // RESET
    if (copied && reset_last === 1'b1) begin
      reset_cycles++;
      if (vert_written !== '0)
        complain("vert_written", $sformatf("%h one cycle after rst, expected 0", vert_written));
      if (horz_written !== '0)
        complain("horz_written", $sformatf("%h one cycle after rst, expected 0", horz_written));
    end
    reset_last = rst;
    if (rst === 1'b1 && (vert_written != '0 || horz_written != '0))
      reset_loaded++;

    // UNGATED COPY
    checked = 0;
    for (int phase = 0; phase < 32; phase++) begin
      if (copied && !$isunknown(vert_expect[phase])) begin
        checked = 1;
        if (vert_table[phase] !== vert_expect[phase])
          complain($sformatf("vert_table[%0d]", phase),
                   $sformatf("%h, an ungated register holds %h", vert_table[phase], vert_expect[phase]));
      end
      if (copied && !$isunknown(horz_expect[phase])) begin
        checked = 1;
        if (horz_table[phase] !== horz_expect[phase])
          complain($sformatf("horz_table[%0d]", phase),
                   $sformatf("%h, an ungated register holds %h", horz_table[phase], horz_expect[phase]));
      end
    end
    if (copied && !$isunknown(vert_written_expect)) begin
      checked = 1;
      if (vert_written !== vert_written_expect)
        complain("vert_written", $sformatf("%h, an ungated register holds %h", vert_written, vert_written_expect));
    end
    if (copied && !$isunknown(horz_written_expect)) begin
      checked = 1;
      if (horz_written !== horz_written_expect)
        complain("horz_written", $sformatf("%h, an ungated register holds %h", horz_written, horz_written_expect));
    end
    if (checked)
      compared++;

    // NEXT VALUES
    changes = 0;
    for (int phase = 0; phase < 32; phase++) begin
      vert_expect[phase] = (coef_write && !coef_axis && coef_phase == 5'(phase)) ? coef_taps : vert_table[phase];
      horz_expect[phase] = (coef_write && coef_axis && coef_phase == 5'(phase)) ? coef_taps[10*HTAPS-1:0]
                                                                                 : horz_table[phase];
      if (vert_expect[phase] !== vert_table[phase] || horz_expect[phase] !== horz_table[phase])
        changes = 1;
    end
    vert_written_expect = rst ? '0 : (coef_write && !coef_axis) ? vert_written | (32'd1 << coef_phase) : vert_written;
    horz_written_expect = rst ? '0 : (coef_write && coef_axis) ? horz_written | (32'd1 << coef_phase) : horz_written;
    if (changes || vert_written_expect !== vert_written || horz_written_expect !== horz_written)
      loads++;
    started = 1'b1;
  end

  final begin
    string counts;

    counts = $sformatf("%0d cycles, %0d compared, %0d loads, %0d gated pulses, %0d hold cycles, %0d shift cycles",
                       cycles, compared, loads, pulses, hold_cycles, shift_cycles);
    $display("gate check %s: %s, %0d comp reset cycles (%0d loaded), 0 fabric reset cycles (0 loaded), %0d errors",
             GATE, counts, reset_cycles, reset_loaded, errors);
  end

endmodule

// TILE DIRECTORY SLOTS
module cm_slot_gate_check (
  input logic        clk,
  input logic        gated_clk,
  input logic        scan_en,
  input logic        comp_rst_c,
  input logic        fab_rst_c,
  input logic        tc_last,
  input logic        retire,
  input logic        fill_done,
  input logic        fill_abort,
  input logic [6:0]  fill_done_tx,
  input logic [6:0]  fill_done_ty,
  input logic [7:0]  fill_done_retire,
  input logic [15:0] fill_select,
  input logic [15:0] fill_kept,
  input logic [15:0] fill_dropped,
  input logic [15:0] fill_finished,
  input logic [15:0] abort_select,
  input logic [15:0] credit_taken,
  input logic [15:0] retire_candidate,
  input logic [15:0] valid_q,
  input logic [15:0] pending_q,
  input logic [15:0] retired_q,
  input logic [7:0]  oldest_q,
  input logic [7:0]  finished_q,
  input logic [7:0]  next_q,
  input logic [6:0]  tag_tx_q [16],
  input logic [6:0]  tag_ty_q [16],
  input logic [7:0]  retire_q [16]
);

  localparam string GATE = "u_tiledir.u_slot_gate";
  localparam int SHOWN = 5;

  logic [15:0] valid_expect;
  logic [15:0] pending_expect;
  logic [15:0] retired_expect;
  logic [7:0]  oldest_expect;
  logic [7:0]  finished_expect;
  logic [7:0]  next_expect;
  logic [6:0]  tag_tx_expect [16];
  logic [6:0]  tag_ty_expect [16];
  logic [7:0]  retire_expect [16];
  logic        hold_last;
  logic        shift_last;
  logic        clear_last;
  logic        comp_last;
  int unsigned pulses = 0;
  int unsigned pulses_seen = 0;
  bit          started = 1'b0;
  bit          copied = 1'b0;
  longint      cycles = 0;
  longint      compared = 0;
  longint      loads = 0;
  longint      hold_cycles = 0;
  longint      shift_cycles = 0;
  longint      comp_cycles = 0;
  longint      comp_loaded = 0;
  longint      fabric_cycles = 0;
  longint      fabric_loaded = 0;
  longint      errors = 0;

  function automatic void complain(string register, string text);
    errors++;
    if (errors <= SHOWN)
      $error("gate check FAIL %s %s: %s", GATE, register, text);
  endfunction

  // Compare one register with its ungated copy, skipped while the copy is unknown
  function automatic bit compare(string register, logic [15:0] actual, logic [15:0] expected);
    if (!copied || $isunknown(expected))
      return 0;
    if (actual !== expected)
      complain(register, $sformatf("%h, an ungated register holds %h", actual, expected));
    return 1;
  endfunction

  always @(posedge gated_clk) pulses <= pulses + 1;

  always @(posedge clk) begin
    bit   pulsed;
    bit   checked;
    bit   tags_change;
    logic clear;
    logic slot_loaded;

    cycles++;
    clear = comp_rst_c | fab_rst_c;

    // ENABLE OFF
    pulsed = pulses != pulses_seen;
    pulses_seen = pulses;
    if (started && hold_last === 1'b1) begin
      hold_cycles++;
      if (pulsed)
        complain("enable", {"the gated clock pulsed after a cycle with no shift, no reset, last pixel at TC,",
                            " retired or owed slot, fill done or fill abort"});
    end
    hold_last = ~(scan_en | clear | tc_last | (|retired_q) | fill_done | fill_abort | (|pending_q));
    if (retire === 1'b1 && tc_last !== 1'b1)
      complain("tc_last", "low while retire is high");

    // SHIFT
    copied = started && shift_last === 1'b0;
    if ($isunknown(scan_en))
      complain("scan_en", "unknown");
    if (scan_en === 1'b1)
      shift_cycles++;
    shift_last = scan_en;

    // RESET
    if (copied && clear_last === 1'b1) begin
      if (valid_q !== '0)
        complain("valid_q", $sformatf("%h one cycle after a reset, expected 0", valid_q));
      if (pending_q !== '0)
        complain("pending_q", $sformatf("%h one cycle after a reset, expected 0", pending_q));
      if (retired_q !== '0)
        complain("retired_q", $sformatf("%h one cycle after a reset, expected 0", retired_q));
    end
    if (copied && comp_last === 1'b1) begin
      if (oldest_q !== 8'd0)
        complain("oldest_q", $sformatf("%0d one cycle after comp_rst_c, expected 0", oldest_q));
      if (finished_q !== 8'd255)
        complain("finished_q", $sformatf("%0d one cycle after comp_rst_c, expected 255", finished_q));
      if (next_q !== 8'd1)
        complain("next_q", $sformatf("%0d one cycle after comp_rst_c, expected 1", next_q));
    end
    clear_last = clear;
    comp_last = comp_rst_c;
    slot_loaded = valid_q != '0 || pending_q != '0 || retired_q != '0;
    if (comp_rst_c === 1'b1 && fab_rst_c === 1'b0) begin
      comp_cycles++;
      if (slot_loaded === 1'b1 || oldest_q != 8'd0)
        comp_loaded++;
    end
    if (fab_rst_c === 1'b1 && comp_rst_c === 1'b0) begin
      fabric_cycles++;
      if (slot_loaded === 1'b1)
        fabric_loaded++;
    end

    // UNGATED COPY
    checked = 0;
    checked |= compare("valid_q", valid_q, valid_expect);
    checked |= compare("pending_q", pending_q, pending_expect);
    checked |= compare("retired_q", retired_q, retired_expect);
    checked |= compare("oldest_q", 16'(oldest_q), 16'(oldest_expect));
    checked |= compare("finished_q", 16'(finished_q), 16'(finished_expect));
    checked |= compare("next_q", 16'(next_q), 16'(next_expect));
    for (int slot = 0; slot < 16; slot++) begin
      checked |= compare($sformatf("tag_tx_q[%0d]", slot), 16'(tag_tx_q[slot]), 16'(tag_tx_expect[slot]));
      checked |= compare($sformatf("tag_ty_q[%0d]", slot), 16'(tag_ty_q[slot]), 16'(tag_ty_expect[slot]));
      checked |= compare($sformatf("retire_q[%0d]", slot), 16'(retire_q[slot]), 16'(retire_expect[slot]));
    end
    if (checked)
      compared++;

    // NEXT VALUES
    valid_expect = clear ? '0 : (valid_q & ~retired_q) | fill_kept;
    pending_expect = clear ? '0 : (pending_q & ~credit_taken) | retired_q | fill_dropped | abort_select;
    retired_expect = clear ? '0 : retire ? (retire_candidate | fill_finished) : '0;
    oldest_expect = comp_rst_c ? 8'd0 : retire ? next_q : oldest_q;
    finished_expect = comp_rst_c ? 8'd255 : retire ? oldest_q : finished_q;
    next_expect = comp_rst_c ? 8'd1 : retire ? next_q + 8'd1 : next_q;
    tags_change = 0;
    for (int slot = 0; slot < 16; slot++) begin
      tag_tx_expect[slot] = fill_select[slot] ? fill_done_tx : tag_tx_q[slot];
      tag_ty_expect[slot] = fill_select[slot] ? fill_done_ty : tag_ty_q[slot];
      retire_expect[slot] = fill_select[slot] ? fill_done_retire : retire_q[slot];
      if (tag_tx_expect[slot] !== tag_tx_q[slot] || tag_ty_expect[slot] !== tag_ty_q[slot]
          || retire_expect[slot] !== retire_q[slot])
        tags_change = 1;
    end
    if (valid_expect !== valid_q || pending_expect !== pending_q || retired_expect !== retired_q
        || oldest_expect !== oldest_q || finished_expect !== finished_q || next_expect !== next_q || tags_change)
      loads++;
    started = 1'b1;
  end

  final begin
    string counts;

    counts = $sformatf("%0d cycles, %0d compared, %0d loads, %0d gated pulses, %0d hold cycles, %0d shift cycles",
                       cycles, compared, loads, pulses, hold_cycles, shift_cycles);
    $display("gate check %s: %s, %0d comp reset cycles (%0d loaded), %0d fabric reset cycles (%0d loaded), %0d errors",
             GATE, counts, comp_cycles, comp_loaded, fabric_cycles, fabric_loaded, errors);
  end

endmodule

// Definition of the last-pixel term, from the TC stage
module cm_tc_last_check (
  input logic clk,
  input logic tc_valid_q,
  input logic tc_pass_last,
  input logic tc_last
);

  always @(posedge clk)
    if (!$isunknown({tc_valid_q, tc_pass_last}) && tc_last !== (tc_valid_q & tc_pass_last))
      $error("gate check FAIL u_tiledir.u_slot_gate tc_last: %b, expected tc_valid_q & tc_pass.last = %b", tc_last,
             tc_valid_q & tc_pass_last);

endmodule

// CONFIGURATION REGISTERS
module cm_config_gate_check (
  input logic        clk,
  input logic        gated_clk,
  input logic        scan_en,
  input logic        rst,
  input logic        cd_valid_q,
  input logic        cd_walk_write_q,
  input logic        cd_pic_write_q,
  input logic        cd_coef_q,
  input logic        walk_write_en,
  input logic        pic_write_en,
  input logic        coef_en,
  input logic [4:0]  cd_addr_q,
  input logic        cd_axis_q,
  input logic [39:0] cd_data_q,
  input logic [31:0] origin_x_q,
  input logic [31:0] origin_y_q,
  input logic [31:0] step_x_pixel_q,
  input logic [31:0] step_y_pixel_q,
  input logic [31:0] step_x_line_q,
  input logic [31:0] step_y_line_q,
  input logic [10:0] width_m1_q,
  input logic [10:0] height_m1_q,
  input logic        field_q,
  input logic [12:0] threshold_q,
  input logic [3:0]  shift_q,
  input logic [9:0]  clip_low_q,
  input logic [9:0]  clip_high_q,
  input logic        coef_axis_q,
  input logic [4:0]  coef_phase_q,
  input logic [39:0] coef_taps_q
);

  localparam string GATE = "u_cmd.u_config_gate";
  localparam int SHOWN = 5;
  localparam int REGISTERS = 16;

  // Register table, in the order of the names below
  localparam string NAMES [REGISTERS] = '{"origin_x_q", "origin_y_q", "step_x_pixel_q", "step_y_pixel_q",
    "step_x_line_q", "step_y_line_q", "width_m1_q", "height_m1_q", "field_q", "threshold_q", "shift_q",
    "clip_low_q", "clip_high_q", "coef_axis_q", "coef_phase_q", "coef_taps_q"};
  localparam logic [39:0] RESET_VALUE [REGISTERS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1023, 0, 0, 0};
  localparam int RESETS = 13;                      // the coefficient fields have no reset

  logic [39:0] actual [REGISTERS];
  logic [39:0] load [REGISTERS];
  logic        write [REGISTERS];
  logic [39:0] expect_value [REGISTERS];
  logic        hold_last;
  logic        shift_last;
  logic        reset_last;
  int unsigned pulses = 0;
  int unsigned pulses_seen = 0;
  bit          started = 1'b0;
  bit          copied = 1'b0;
  longint      cycles = 0;
  longint      compared = 0;
  longint      loads = 0;
  longint      hold_cycles = 0;
  longint      shift_cycles = 0;
  longint      reset_cycles = 0;
  longint      reset_loaded = 0;
  longint      errors = 0;

  function automatic void complain(string register, string text);
    errors++;
    if (errors <= SHOWN)
      $error("gate check FAIL %s %s: %s", GATE, register, text);
  endfunction

  always @(posedge gated_clk) pulses <= pulses + 1;

  always @(posedge clk) begin
    bit pulsed;
    bit checked;
    bit changes;
    bit loaded;

    cycles++;
    actual = '{40'(origin_x_q), 40'(origin_y_q), 40'(step_x_pixel_q), 40'(step_y_pixel_q), 40'(step_x_line_q),
               40'(step_y_line_q), 40'(width_m1_q), 40'(height_m1_q), 40'(field_q), 40'(threshold_q),
               40'(shift_q), 40'(clip_low_q), 40'(clip_high_q), 40'(coef_axis_q), 40'(coef_phase_q),
               coef_taps_q};
    load = '{40'(cd_data_q[31:0]), 40'(cd_data_q[31:0]), 40'(cd_data_q[31:0]), 40'(cd_data_q[31:0]),
             40'(cd_data_q[31:0]), 40'(cd_data_q[31:0]), 40'(cd_data_q[10:0]), 40'(cd_data_q[26:16]),
             40'(cd_data_q[0]), 40'(cd_data_q[12:0]), 40'(cd_data_q[19:16]), 40'(cd_data_q[9:0]),
             40'(cd_data_q[25:16]), 40'(cd_axis_q), 40'(cd_addr_q), cd_data_q};
    for (int index = 0; index < 6; index++)
      write[index] = walk_write_en & (cd_addr_q == 5'(index));
    write[6] = pic_write_en & (cd_addr_q == 5'd6);
    write[7] = write[6];
    write[8] = pic_write_en & (cd_addr_q == 5'd7);
    write[9] = pic_write_en & (cd_addr_q == 5'd8);
    write[10] = write[9];
    write[11] = pic_write_en & (cd_addr_q == 5'd9);
    write[12] = write[11];
    for (int index = 13; index < REGISTERS; index++)
      write[index] = coef_en;

    // ENABLE OFF
    pulsed = pulses != pulses_seen;
    pulses_seen = pulses;
    if (started && hold_last === 1'b1) begin
      hold_cycles++;
      if (pulsed)
        complain("enable", "the gated clock pulsed after a cycle outside shift and reset without a write in CD");
    end
    hold_last = ~scan_en & ~rst & ~(cd_valid_q & (cd_walk_write_q | cd_pic_write_q | cd_coef_q));

    // SHIFT
    copied = started && shift_last === 1'b0;
    if ($isunknown(scan_en))
      complain("scan_en", "unknown");
    if (scan_en === 1'b1)
      shift_cycles++;
    shift_last = scan_en;

    // RESET
    loaded = 0;
    if (copied && reset_last === 1'b1)
      reset_cycles++;
    for (int index = 0; index < RESETS; index++) begin
      if (copied && reset_last === 1'b1 && actual[index] !== RESET_VALUE[index])
        complain(NAMES[index], $sformatf("%h one cycle after rst, expected %h", actual[index], RESET_VALUE[index]));
      if (actual[index] != RESET_VALUE[index])
        loaded = 1;
    end
    reset_last = rst;
    if (rst === 1'b1 && loaded)
      reset_loaded++;

    // UNGATED COPY
    checked = 0;
    for (int index = 0; index < REGISTERS; index++) begin
      if (copied && !$isunknown(expect_value[index])) begin
        checked = 1;
        if (actual[index] !== expect_value[index])
          complain(NAMES[index], $sformatf("%h, an ungated register holds %h", actual[index], expect_value[index]));
      end
    end
    if (checked)
      compared++;

    // NEXT VALUES
    changes = 0;
    for (int index = 0; index < REGISTERS; index++) begin
      if (index < RESETS && rst)
        expect_value[index] = RESET_VALUE[index];
      else if (index < RESETS && rst !== 1'b0)
        expect_value[index] = 'x;
      else
        expect_value[index] = write[index] ? load[index] : actual[index];
      if (expect_value[index] !== actual[index])
        changes = 1;
    end
    if (changes)
      loads++;
    started = 1'b1;
  end

  final begin
    string counts;

    counts = $sformatf("%0d cycles, %0d compared, %0d loads, %0d gated pulses, %0d hold cycles, %0d shift cycles",
                       cycles, compared, loads, pulses, hold_cycles, shift_cycles);
    $display("gate check %s: %s, %0d comp reset cycles (%0d loaded), 0 fabric reset cycles (0 loaded), %0d errors",
             GATE, counts, reset_cycles, reset_loaded, errors);
  end

endmodule

// OUTPUT QUEUE RING
module cm_ring_gate_check #(
  parameter int ENTRIES = 19,
  parameter int POINTER_BITS = 5
) (
  input logic                    clk,
  input logic                    gated_clk,
  input logic                    scan_en,
  input logic                    rst,
  input logic                    h2_valid,
  input logic [POINTER_BITS-1:0] write_pointer,
  input logic [15:0]             word_in,
  input logic [15:0]             ring [ENTRIES]
);

  localparam string GATE = "u_outq.u_ring_gate";
  localparam int SHOWN = 5;

  logic [15:0] ring_expect [ENTRIES];
  logic        hold_last;
  logic        shift_last;
  int unsigned pulses = 0;
  int unsigned pulses_seen = 0;
  bit          started = 1'b0;
  bit          copied = 1'b0;
  longint      cycles = 0;
  longint      compared = 0;
  longint      loads = 0;
  longint      hold_cycles = 0;
  longint      shift_cycles = 0;
  longint      errors = 0;

  function automatic void complain(string register, string text);
    errors++;
    if (errors <= SHOWN)
      $error("gate check FAIL %s %s: %s", GATE, register, text);
  endfunction

  always @(posedge gated_clk) pulses <= pulses + 1;

  always @(posedge clk) begin
    bit pulsed;
    bit checked;
    bit changes;

    cycles++;

    // ENABLE OFF
    pulsed = pulses != pulses_seen;
    pulses_seen = pulses;
    if (started && hold_last === 1'b1) begin
      hold_cycles++;
      if (pulsed)
        complain("enable", "the gated clock pulsed after a cycle with scan_en and h2_valid low");
    end
    hold_last = ~scan_en & ~h2_valid;

    // SHIFT
    copied = started && shift_last === 1'b0;
    if ($isunknown(scan_en))
      complain("scan_en", "unknown");
    if (scan_en === 1'b1)
      shift_cycles++;
    shift_last = scan_en;

    // UNGATED COPY
    checked = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (copied && !$isunknown(ring_expect[entry])) begin
        checked = 1;
        if (ring[entry] !== ring_expect[entry])
          complain($sformatf("ring[%0d]", entry),
                   $sformatf("%h, an ungated register holds %h", ring[entry], ring_expect[entry]));
      end
    end
    if (checked)
      compared++;

    // NEXT VALUES
    changes = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      ring_expect[entry] = (h2_valid && write_pointer == POINTER_BITS'(entry)) ? word_in : ring[entry];
      if (ring_expect[entry] !== ring[entry])
        changes = 1;
    end
    if (changes)
      loads++;
    started = 1'b1;
  end

  final begin
    string counts;

    counts = $sformatf("%0d cycles, %0d compared, %0d loads, %0d gated pulses, %0d hold cycles, %0d shift cycles",
                       cycles, compared, loads, pulses, hold_cycles, shift_cycles);
    $display("gate check %s: %s, 0 comp reset cycles (0 loaded), 0 fabric reset cycles (0 loaded), %0d errors",
             GATE, counts, errors);
  end

endmodule

// FILL FIFO WORDS
module cm_word_gate_check (
  input logic         clk,
  input logic         gated_clk,
  input logic         scan_en,
  input logic         in_valid_q,
  input logic         push,
  input logic [3:0]   write_pointer_q,
  input logic         in_end_q,
  input logic [127:0] in_data_q,
  input logic [128:0] fifo_q [8]
);

  localparam string GATE = "u_fill.u_word_gate";
  localparam int SHOWN = 5;

  logic [128:0] fifo_expect [8];
  logic         hold_last;
  logic         shift_last;
  int unsigned  pulses = 0;
  int unsigned  pulses_seen = 0;
  bit           started = 1'b0;
  bit           copied = 1'b0;
  longint       cycles = 0;
  longint       compared = 0;
  longint       loads = 0;
  longint       hold_cycles = 0;
  longint       shift_cycles = 0;
  longint       errors = 0;

  function automatic void complain(string register, string text);
    errors++;
    if (errors <= SHOWN)
      $error("gate check FAIL %s %s: %s", GATE, register, text);
  endfunction

  always @(posedge gated_clk) pulses <= pulses + 1;

  always @(posedge clk) begin
    bit pulsed;
    bit checked;
    bit changes;

    cycles++;

    // ENABLE OFF
    pulsed = pulses != pulses_seen;
    pulses_seen = pulses;
    if (started && hold_last === 1'b1) begin
      hold_cycles++;
      if (pulsed)
        complain("enable", "the gated clock pulsed after a cycle with scan_en and in_valid_q low");
    end
    hold_last = ~scan_en & ~in_valid_q;

    // SHIFT
    copied = started && shift_last === 1'b0;
    if ($isunknown(scan_en))
      complain("scan_en", "unknown");
    if (scan_en === 1'b1)
      shift_cycles++;
    shift_last = scan_en;

    // UNGATED COPY
    checked = 0;
    for (int word = 0; word < 8; word++) begin
      if (copied && !$isunknown(fifo_expect[word])) begin
        checked = 1;
        if (fifo_q[word] !== fifo_expect[word])
          complain($sformatf("fifo_q[%0d]", word),
                   $sformatf("%h, an ungated register holds %h", fifo_q[word], fifo_expect[word]));
      end
    end
    if (checked)
      compared++;

    // NEXT VALUES
    changes = 0;
    for (int word = 0; word < 8; word++) begin
      fifo_expect[word] = (push & (write_pointer_q[2:0] == 3'(word))) ? {in_end_q, in_data_q} : fifo_q[word];
      if (fifo_expect[word] !== fifo_q[word])
        changes = 1;
    end
    if (changes)
      loads++;
    started = 1'b1;
  end

  final begin
    string counts;

    counts = $sformatf("%0d cycles, %0d compared, %0d loads, %0d gated pulses, %0d hold cycles, %0d shift cycles",
                       cycles, compared, loads, pulses, hold_cycles, shift_cycles);
    $display("gate check %s: %s, 0 comp reset cycles (0 loaded), 0 fabric reset cycles (0 loaded), %0d errors",
             GATE, counts, errors);
  end

endmodule

// BINDINGS
bind cm_coeff cm_table_gate_check #(
  .HTAPS (HTAPS)
) u_table_gate_check (
  .clk          (clk),
  .gated_clk    (table_clk),
  .scan_en      (scan_en),
  .rst          (rst),
  .coef_write   (coef_write),
  .coef_axis    (coef_axis),
  .coef_phase   (coef_phase),
  .coef_taps    (coef_taps),
  .vert_table   (vert_table),
  .horz_table   (horz_table),
  .vert_written (vert_written),
  .horz_written (horz_written)
);

bind cm_tiledir cm_slot_gate_check u_slot_gate_check (
  .clk              (clk),
  .gated_clk        (slot_clk),
  .scan_en          (scan_en),
  .comp_rst_c       (comp_rst_c),
  .fab_rst_c        (fab_rst_c),
  .tc_last          (tc_last),
  .retire           (retire),
  .fill_done        (fill_done),
  .fill_abort       (fill_abort),
  .fill_done_tx     (fill_done_tx),
  .fill_done_ty     (fill_done_ty),
  .fill_done_retire (fill_done_retire),
  .fill_select      (fill_select),
  .fill_kept        (fill_kept),
  .fill_dropped     (fill_dropped),
  .fill_finished    (fill_finished),
  .abort_select     (abort_select),
  .credit_taken     (credit_taken),
  .retire_candidate (retire_candidate),
  .valid_q          (valid_q),
  .pending_q        (pending_q),
  .retired_q        (retired_q),
  .oldest_q         (oldest_q),
  .finished_q       (finished_q),
  .next_q           (next_q),
  .tag_tx_q         (tag_tx_q),
  .tag_ty_q         (tag_ty_q),
  .retire_q         (retire_q)
);

bind cm_banksched cm_tc_last_check u_tc_last_check (
  .clk          (clk),
  .tc_valid_q   (tc_valid_q),
  .tc_pass_last (tc_pass.last),
  .tc_last      (tc_last)
);

bind cm_cmd cm_config_gate_check u_config_gate_check (
  .clk            (clk),
  .gated_clk      (config_clk),
  .scan_en        (scan_en),
  .rst            (rst),
  .cd_valid_q     (cd_valid_q),
  .cd_walk_write_q (cd_walk_write_q),
  .cd_pic_write_q (cd_pic_write_q),
  .cd_coef_q      (cd_coef_q),
  .walk_write_en  (walk_write_en),
  .pic_write_en   (pic_write_en),
  .coef_en        (coef_en),
  .cd_addr_q      (cd_addr_q),
  .cd_axis_q      (cd_axis_q),
  .cd_data_q      (cd_data_q),
  .origin_x_q     (origin_x_q),
  .origin_y_q     (origin_y_q),
  .step_x_pixel_q (step_x_pixel_q),
  .step_y_pixel_q (step_y_pixel_q),
  .step_x_line_q  (step_x_line_q),
  .step_y_line_q  (step_y_line_q),
  .width_m1_q     (width_m1_q),
  .height_m1_q    (height_m1_q),
  .field_q        (field_q),
  .threshold_q    (threshold_q),
  .shift_q        (shift_q),
  .clip_low_q     (clip_low_q),
  .clip_high_q    (clip_high_q),
  .coef_axis_q    (coef_axis_q),
  .coef_phase_q   (coef_phase_q),
  .coef_taps_q    (coef_taps_q)
);

bind cm_outq cm_ring_gate_check #(
  .ENTRIES      (ENTRIES),
  .POINTER_BITS (POINTER_BITS)
) u_ring_gate_check (
  .clk           (clk),
  .gated_clk     (ring_clk),
  .scan_en       (scan_en),
  .rst           (rst),
  .h2_valid      (h2_valid),
  .write_pointer (write_pointer),
  .word_in       (word_in),
  .ring          (ring)
);

bind cm_fill cm_word_gate_check u_word_gate_check (
  .clk             (fclk_int),
  .gated_clk       (word_clk),
  .scan_en         (scan_en),
  .in_valid_q      (in_valid_q),
  .push            (push),
  .write_pointer_q (write_pointer_q),
  .in_end_q        (in_end_q),
  .in_data_q       (in_data_q),
  .fifo_q          (fifo_q)
);
