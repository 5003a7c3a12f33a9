// Self-checking testbench: sequencer, fabric and scoreboard around one carmanah_mas.
module carmanah_mas_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cm_ref_pkg::*;

  localparam int MAX_RENDERS = 1024;
  localparam int MAX_RENDER_TILES = 40;
  localparam int LATENCY_CYCLES = 17;
  localparam int LATENCY_BOUND = 19;
  localparam real DRIVE_DELAY = 0.05;
  localparam real RESET_HOLD = 20.0;               // sixteen cycles of fclk, the shortest pulse allowed
  localparam real PORT_DELAY = 0.0;                // output change allowed after its clock edge, 0 without delays
  localparam int SHOWN_READY_CYCLES = 200;
  localparam int RETIRE_WINDOW = 126;
  localparam int LOADED_RENDERS = 46;              // renders that read every bank while one fill runs
  localparam real FCLK_HALF = 0.625;
  localparam logic [63:0] IGNORED_WORD = 64'h0a5c_3e11_7f00_0c4d;

  // slot states seen by the fabric
  localparam int SLOT_UNKNOWN = 0;
  localparam int SLOT_FREE = 1;
  localparam int SLOT_HELD = 2;
  localparam int SLOT_RECREDIT = 3;

  // packet kinds
  localparam int PACKET_FILL = 0;
  localparam int PACKET_STALE = 1;
  localparam int PACKET_EARLY = 2;
  localparam int PACKET_LATE = 3;
  localparam int PACKET_VALID_SLOT = 4;
  localparam int PACKET_PASSED = 5;
  localparam int PACKET_WAITING = 6;
  localparam int PACKET_STALE_EARLY = 7;
  localparam int PACKET_STALE_LATE = 8;
  localparam int PACKET_VALID_EARLY = 9;
  localparam int PACKET_HEADER_ONLY = 10;

  // command gates
  localparam int GATE_NONE = 0;
  localparam int GATE_TIME = 1;
  localparam int GATE_IDLE = 2;
  localparam int GATE_MEASURE = 3;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         fclk = 1'b0;
  logic         frst_n = 1'b1;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic         fill_tvalid = 1'b0;
  logic         fill_tready;
  logic [127:0] fill_tdata = '0;
  logic         fill_tlast = 1'b0;
  logic         crd_valid;
  logic [7:0]   crd_data;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [15:0]  out_data;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  carmanah_mas dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fclk        (fclk),
    .frst_n      (frst_n),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .fill_tvalid (fill_tvalid),
    .fill_tready (fill_tready),
    .fill_tdata  (fill_tdata),
    .fill_tlast  (fill_tlast),
    .crd_valid   (crd_valid),
    .crd_data    (crd_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN CONTROL
  string  test_name = "workload";
  int     seed = 1;
  int     errors = 0;
  longint cycle = 0;
  longint fcycle = 0;
  longint cycle_limit = 200000;
  longint progress_cycle = 0;

  bit     verbose = 1'b0;

  // STIMULUS DIGEST
  // FNV-1a over what a run drew, so that one seed can be compared between
  // simulators.
  int unsigned digest_commands = 32'h811c_9dc5;
  int unsigned digest_fills = 32'h811c_9dc5;
  int unsigned digest_ready = 32'h811c_9dc5;
  int unsigned digest_resets = 32'h811c_9dc5;

  function automatic int unsigned digest_step(int unsigned digest, logic [31:0] word);
    return (digest ^ word) * 32'h0100_0193;
  endfunction

  function automatic void note(string message);
    if (verbose)
      $display("%0t cycle %0d fcycle %0d: %s", $realtime, cycle, fcycle, message);
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL %s, cycle %0d: %s", test_name, cycle, message);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // CLOCKS
  real    clk_half = 0.4444;
  longint clk_half_ps = 444;                       // both simulators round each half period to 1 ps

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      clk_half = text.atoreal() / 2.0;
    clk_half_ps = longint'(clk_half * 1000.0);
  end

  real clk_rise_time = -1.0;
  real fclk_rise_time = -1.0;
  real clk_edge_time = -1.0;
  real fclk_edge_time = -1.0;
  real reset_edge_time = -1.0;

  // Edge times are taken in the process that makes the edge, before any
  // process that the edge wakes can run. A reset edge in the same time step
  // as a clock edge is a bench fault, whichever of the two runs first.
  always #(clk_half) begin
    clk = ~clk;
    clk_edge_time = $realtime;
    if (clk)
      clk_rise_time = $realtime;
    if ($realtime == reset_edge_time)
      fail("bench: a reset edge in the time step of a clk edge");
  end

  always #(FCLK_HALF) begin
    fclk = ~fclk;
    fclk_edge_time = $realtime;
    if (fclk)
      fclk_rise_time = $realtime;
    if ($realtime == reset_edge_time)
      fail("bench: a reset edge in the time step of an fclk edge");
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge fclk) fcycle <= fcycle + 1;

  // RESET EDGES
  // A reset edge is placed at least 1 ps away from every edge of both
  // clocks, so that no process sees a reset and a clock edge in one time
  // step. The time is copied into a variable before it is scaled, because
  // $realtime inside a product reads as whole nanoseconds in Verilator 5. A
  // seeded run draws the clk cycle and the phase of each reset edge from a
  // stream of its own.
  bit          reset_draws = 1'b0;
  int unsigned reset_random = 32'h0005_1f0d;

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic bit on_clock_grid(longint at);
    return at % 625 == 0 || at % clk_half_ps == 0;
  endfunction

  function automatic int reset_draw(int low, int high);
    reset_random = xorshift32(reset_random);
    return low + int'(reset_random % unsigned'(high - low + 1));
  endfunction

  task automatic off_grid();
    int     cycles;
    bit     rising;
    longint step;
    longint now;
    step = 1;
    if (reset_draws) begin
      cycles = reset_draw(0, 3);
      if (cycles != 0)
        cycles = reset_draw(1, 32);
      repeat (cycles) @(posedge clk);
      rising = reset_draw(0, 1);
      if (rising)
        @(posedge clk);
      else
        @(negedge clk);
      step = reset_draw(1, int'(clk_half_ps) - 1);
    end else begin
      @(negedge clk);
    end
    now = now_ps();
    while (on_clock_grid(now + step))
      step++;
    #(0.001 * step);
  endtask

  // PROGRAM STATE
  int          render_total = 0;
  int          renders_done = 0;                  // oldest render not fully delivered
  int          renders_accepted = 0;
  int          render_tile_count [MAX_RENDERS];
  int          render_tile [MAX_RENDERS][MAX_RENDER_TILES];
  bit          render_lost [MAX_RENDERS];
  bit          render_peak [MAX_RENDERS];
  bit          render_blind [MAX_RENDERS];        // rendered in test mode: words kept, not checked
  int          render_version [MAX_RENDERS];
  longint      render_first_cycle [MAX_RENDERS];
  longint      render_last_cycle [MAX_RENDERS];
  int          render_pixels;
  int          render_width;

  logic [15:0] expect_word [$];
  int          expect_render [$];
  int          expect_pixel [$];
  logic [31:0] expect_x [$];
  logic [31:0] expect_y [$];
  int          words_checked = 0;
  logic [15:0] blind_word [$];

  logic [63:0] model_queue [$];
  int          renders_pushed = 0;
  logic [63:0] command_word [$];
  int          command_gate [$];
  longint      command_time [$];
  int          next_gate = GATE_NONE;
  longint      next_time = 0;

  // SEQUENCER
  // An idle gate holds its word until every earlier render has been
  // delivered and the fill port has been quiet for a while.
  function automatic void push_command(logic [63:0] word);
    digest_commands = digest_step(digest_commands, word[63:32]);
    digest_commands = digest_step(digest_commands, word[31:0]);
    command_word.push_back(word);
    command_gate.push_back(next_gate);
    command_time.push_back((next_gate == GATE_IDLE || next_gate == GATE_MEASURE) ? longint'(renders_pushed) : next_time);
    next_gate = GATE_NONE;
    model_queue.push_back(word);
    if (word[63:60] == 4'd1)
      renders_pushed++;
  endfunction

  function automatic void seq_register(int address, logic [31:0] data);
    push_command(register_word(address, data));
  endfunction

  function automatic void seq_picture(int width, int height);
    seq_register('h06, {5'd0, 11'(height - 1), 5'd0, 11'(width - 1)});
  endfunction

  function automatic void seq_field(int field);
    seq_register('h07, 32'(field));
  endfunction

  function automatic void seq_motion(int level, int right_shift);
    seq_register('h08, {12'd0, 4'(right_shift), 3'd0, 13'(level)});
  endfunction

  function automatic void seq_origin(real x, real y);
    seq_register('h00, to_fixed(x));
    seq_register('h01, to_fixed(y));
  endfunction

  function automatic void seq_steps(real x_pixel, real y_pixel, real x_line, real y_line);
    seq_register('h02, to_fixed(x_pixel));
    seq_register('h03, to_fixed(y_pixel));
    seq_register('h04, to_fixed(x_line));
    seq_register('h05, to_fixed(y_line));
  endfunction

  function automatic void seq_map(real angle_deg, real scale);
    real radians;
    radians = angle_deg * 3.14159265358979 / 180.0;
    seq_steps(scale * $cos(radians), scale * $sin(radians), -scale * $sin(radians), scale * $cos(radians));
  endfunction

  function automatic void coefficient_rows(int kind);
    int phases;
    phases = 32;
    for (int p = 0; p < phases; p++) begin
      case (kind)
        0: begin
          push_command(coefficient_word(1'b0, p, catmull_rom_taps(p, 256)));
          push_command(coefficient_word(1'b1, p, catmull_rom_taps(p, 256)));
        end
        1: begin
          push_command(coefficient_word(1'b0, p, random_taps()));
          push_command(coefficient_word(1'b1, p, random_taps()));
        end
        default: begin
          push_command(coefficient_word(1'b0, p, catmull_rom_taps(p, 420)));
          push_command(coefficient_word(1'b1, p, catmull_rom_taps(p, 330)));
        end
      endcase
    end
  endfunction

  // MODEL SERVER
  // Every call into the model goes through this one process, because the
  // simulator expands a function at each place that calls it.
  bit          model_pending = 1'b0;
  int          model_request;
  int          model_width;
  int          model_height;
  int          model_kind;
  real         model_x0;
  real         model_y0;
  real         model_angle;
  real         model_scale;
  int          model_count;

  // Frame rows of each vertical tap at the top and bottom edges, for each
  // field parity: above line 0, line 0, line H-1 and below line H-1.
  int          edge_rows [2][4][4];

  function automatic void count_edge_rows(logic [31:0] y);
    int row;
    for (int k = 0; k < 4; k++) begin
      row = ($signed(y) >>> 16) - 1 + k;
      if (row < 0)
        edge_rows[parity][k][0]++;
      else if (row == 0)
        edge_rows[parity][k][1]++;
      if (row == pic_height - 1)
        edge_rows[parity][k][2]++;
      else if (row > pic_height - 1)
        edge_rows[parity][k][3]++;
    end
  endfunction

  function automatic void model_render(int width, int height);
    int index;
    int count;
    logic [31:0] x;
    logic [31:0] y;
    index = render_total;
    if (index >= MAX_RENDERS) begin
      fail("bench: too many renders");
      return;
    end
    // A render over the tile bound waits forever, as the interface note
    // says. The protocol models show it, so no run sends one, and the
    // fabric model fails any render that would need more than the slots.
    count = render_tiles(width, height);
    if (count > TILE_SLOTS)
      fail($sformatf("tile bound: render %0d (%0d by %0d) needs %0d tiles", index, width, height, count));
    render_tile_count[index] = (count > MAX_RENDER_TILES) ? MAX_RENDER_TILES : count;
    for (int n = 0; n < render_tile_count[index]; n++)
      render_tile[index][n] = tile_list[n];
    render_lost[index] = 1'b0;
    render_version[index] = picture_version;
    render_first_cycle[index] = -1;
    render_last_cycle[index] = -1;
    render_pixels = width * height;
    render_width = width;
    for (int n = 0; n < render_pixels; n++) begin
      x = pixel_x(n % render_width, n / render_width);
      y = pixel_y(n % render_width, n / render_width);
      count_edge_rows(y);
      expect_word.push_back(output_word(x, y, n == render_pixels - 1));
      expect_render.push_back(index);
      expect_pixel.push_back((n / render_width) * 32 + n % render_width);
      expect_x.push_back(x);
      expect_y.push_back(y);
    end
    render_total = index + 1;
  endfunction

  // Queued words are taken at every clock edge, and a request is served
  // at once.
  initial begin : model_server
    logic [63:0] word;
    forever begin
      @(posedge clk or posedge model_pending);
      if (!model_pending)
        model_request = -1;
      if (model_request == 4)
        coefficient_rows(model_kind);
      while (model_queue.size() > 0) begin
        word = model_queue.pop_front();
        if (word[63:60] == 4'd1)
          model_render(int'(word[4:0]) + 1, int'(word[12:8]) + 1);
        else
          void'(apply_command(word));
      end
      case (model_request)
        1: begin
          while (render_tiles(model_width, model_height) > TILE_SLOTS) begin
            if (model_width >= model_height)
              model_width = (model_width + 1) / 2;
            else
              model_height = (model_height + 1) / 2;
          end
        end
        2: model_count = block_tile_count(model_x0, model_y0, model_angle, model_scale, model_width, model_height);
        3: begin
          make_pictures(model_width, model_height, model_kind[0], model_kind[2]);
          if (model_kind[1])
            make_still(88, 175, 0, 59);
        end
        5: reset_registers();
        6: invert_source();
        7: picture_version = model_kind;
        default: ;
      endcase
      model_pending = 1'b0;
    end
  end

  real         model_call_time = -1.0;
  int          model_calls_now = 0;

  // The simulator allows only so many zero-time handshakes in one step, so
  // a long program moves on by a clock edge now and then.
  task automatic model_call(int request);
    if ($realtime != model_call_time) begin
      model_call_time = $realtime;
      model_calls_now = 0;
    end
    model_calls_now++;
    if (model_calls_now > 20) begin
      @(posedge clk);
      model_call_time = $realtime;
      model_calls_now = 0;
    end
    model_request = request;
    model_pending = 1'b1;
    wait (!model_pending);
  endtask

  task automatic configure(int width, int height, int field, int level, int right_shift, int kind);
    seq_picture(width, height);
    seq_field(field);
    seq_motion(level, right_shift);
    model_kind = kind;
    model_call(4);
  endtask

  task automatic seq_render(int width, int height, output int index);
    index = renders_pushed;
    push_command(render_word(width, height));
  endtask

  task automatic render(int width, int height);
    int index;
    seq_render(width, height, index);
  endtask

  // Shrinks a block until its tiles fit the slots, keeping the map in force.
  task automatic render_fitting(int width, int height);
    model_width = width;
    model_height = height;
    model_call(1);
    render(model_width, model_height);
  endtask

  task automatic count_tiles(real x0, real y0, real angle_deg, real scale, int size, output int count);
    model_x0 = x0;
    model_y0 = y0;
    model_angle = angle_deg;
    model_scale = scale;
    model_width = size;
    model_height = size;
    model_call(2);
    count = model_count;
  endtask

  bit          noisy = 1'b0;

  task automatic pictures(int width, int height, bit still, bit still_region);
    model_width = width;
    model_height = height;
    model_kind = {29'd0, noisy, still_region, still};
    model_call(3);
  endtask

  // COMMAND DRIVER
  bit          cmd_measure = 1'b0;
  longint      measure_accept = -1;
  int          latency_seen [$];
  int          cmd_gap_percent = 0;
  int unsigned cmd_random = 32'h0000_4c31;
  int          fabric_quiet = 0;

  function automatic bit gate_open(int gate, longint at);
    case (gate)
      GATE_TIME: return cycle >= at;
      GATE_IDLE, GATE_MEASURE: return renders_done >= at && fabric_quiet >= 60;
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    bit          present;
    logic [63:0] word;
    bit          measure;
    present = cmd_valid;
    word = cmd_data;
    measure = cmd_measure;
    if (cmd_valid && cmd_ready) begin
      if (!rst_n)
        fail("command accepted while rst_n is low");
      if (cmd_data[63:60] == 4'd1)
        renders_accepted++;
      if (cmd_measure)
        measure_accept = cycle;
      progress_cycle = cycle;
      present = 1'b0;
      measure = 1'b0;
    end
    if (!rst_n) begin
      // A word waits on the port through the reset.
      present = 1'b1;
      word = IGNORED_WORD;
      measure = 1'b0;
    end else if (!present && command_word.size() > 0 && gate_open(command_gate[0], command_time[0])) begin
      cmd_random = xorshift32(cmd_random);
      if (cmd_random % 100 >= cmd_gap_percent) begin
        present = 1'b1;
        word = command_word.pop_front();
        measure = (command_gate.pop_front() == GATE_MEASURE);
        void'(command_time.pop_front());
      end
    end
    #(DRIVE_DELAY);
    cmd_valid = present;
    cmd_data = word;
    cmd_measure = measure;
  end

  // OUTPUT SCOREBOARD
  bit          out_held = 1'b0;
  logic [15:0] out_held_data;
  int          ready_mode = 0;
  int          ready_low_left = 0;
  int unsigned out_random = 32'h0003_77a1;
  int          since_release = 0;
  longint      previous_cycle = -10;
  int          previous_render = -1;
  int          previous_pixel = -1;

  function automatic bit next_ready();
    out_random = xorshift32(out_random);
    case (ready_mode)
      0: return 1'b1;
      1: return out_random[3:0] >= 4'd6;
      3: return 1'b0;
      default: begin
        if (ready_low_left > 0) begin
          ready_low_left--;
          return 1'b0;
        end
        if (out_random % 400 == 0) begin
          ready_low_left = 100 + int'((out_random >> 10) % 500);
          return 1'b0;
        end
        return out_random[4:3] != 2'd0;
      end
    endcase
  endfunction

  function automatic void take_word(logic [15:0] word);
    int          render;
    int          pixel;
    logic [15:0] want;
    if (expect_word.size() == 0) begin
      fail($sformatf("output word %h when none is expected", word));
      return;
    end
    want = expect_word.pop_front();
    render = expect_render.pop_front();
    pixel = expect_pixel.pop_front();
    if (render_blind[render])
      blind_word.push_back(word);
    else if (word !== want)
      fail($sformatf("render %0d pixel (%0d, %0d) at x %h y %h: expected sample %0d k %0d last %0d outside %0d, got sample %0d k %0d last %0d outside %0d",
                     render, pixel % 32, pixel / 32, expect_x[0], expect_y[0],
                     want[9:0], want[13:10], want[14], want[15],
                     word[9:0], word[13:10], word[14], word[15]));
    void'(expect_x.pop_front());
    void'(expect_y.pop_front());
    words_checked++;
    progress_cycle = cycle;
    if (render_first_cycle[render] < 0)
      render_first_cycle[render] = cycle;
    render_last_cycle[render] = cycle;
    if (measure_accept >= 0) begin
      latency_seen.push_back(int'(cycle - measure_accept));
      measure_accept = -1;
    end

    // one word per cycle inside a row
    if (render_peak[render] && render == previous_render && pixel == previous_pixel + 1 &&
        pixel % 32 >= 3 && cycle != previous_cycle + 1)
      fail($sformatf("render %0d pixel (%0d, %0d) came %0d cycles after the one before it", render,
                     pixel % 32, pixel / 32, cycle - previous_cycle));
    previous_cycle = cycle;
    previous_render = render;
    previous_pixel = pixel;

    if (want[14])
      renders_done = render + 1;
  endfunction

  // Outputs are judged from the third edge of each clock, because a netlist
  // starts from random flops and the reset acts at the clock edges.
  always @(posedge clk) begin
    bit ready;
    if (!rst_n && cycle < 2) begin
      out_held = 1'b0;
      since_release = 0;
    end else if (!rst_n) begin
      if (out_valid)
        fail("out_valid high while rst_n is low");
      if (cmd_ready)
        fail("cmd_ready high while rst_n is low");
      out_held = 1'b0;
      since_release = 0;
    end else begin
      if (since_release < 2 && cmd_ready)
        fail("cmd_ready high before rst_n is released inside the block");
      if (since_release < 1000)
        since_release++;
      if (out_held && (!out_valid || out_data !== out_held_data))
        fail("out_valid or out_data changed before the word was taken");
      if (out_valid && out_ready)
        take_word(out_data);
      out_held = out_valid && !out_ready;
      out_held_data = out_data;
    end
    ready = next_ready();
    digest_ready = digest_step(digest_ready, {31'(cycle), ready});
    #(DRIVE_DELAY);
    out_ready = ready;
  end

  // FABRIC STATE
  int          slot_state [TILE_SLOTS];
  int          slot_tile [TILE_SLOTS];
  int          slot_retire [TILE_SLOTS];         // render index
  bit          slot_written [TILE_SLOTS];
  longint      slot_done [TILE_SLOTS];
  bit          epoch = 1'b0;
  bit          epoch_known = 1'b0;
  bit          fabric_reset_seen = 1'b1;
  bit          compute_reset_seen = 1'b1;
  bit          awaiting_restart = 1'b1;
  int          restart_next = TILE_SLOTS;
  int          restart_budget = 2;
  int          restarts_seen = 0;
  int          restart_base = 0;                 // first render after the last compute reset
  int          base_render = 0;                  // render with sequence 0 in the fabric's numbering
  int          shown_done = 0;                   // oldest render that no credit has shown finished
  bit          fill_blocked = 1'b1;
  bit          drain_open = 1'b0;
  bit          discard_all = 1'b0;
  bit          dut_in_packet = 1'b0;
  bit          header_waited = 1'b0;
  int          stale_after_restart = 0;
  longint      stale_until = -1;
  int          window_edge_fills = 0;
  int          field_waits = 0;                  // fills held back by the old field's slot
  int          wait_render = -1;
  int          wait_position = -1;
  int          credit_shown = -1;                // latest render that a credit has shown finished
  int          rst_low_edges = 0;                // fclk edges seen since rst_n fell
  int          fresh_edge_fills = 0;

  int          plan_render = 0;
  int          plan_position = 0;

  bit          packet_active = 1'b0;
  int          packet_kind;
  int          packet_beat;
  int          packet_last;
  int          packet_slot;
  int          packet_tile;
  int          packet_retire;
  int          packet_sequence;
  bit          packet_epoch;
  bit          packet_void;
  int          packet_version;
  int          packets_started = 0;
  int          packets_finished = 0;
  int          bad_packets_sent = 0;

  // fabric controls
  bit          fabric_stop = 1'b0;
  int          stop_at_beat = 0;
  bit          fabric_paused = 1'b0;
  int          pause_render = -1;
  int          pause_fills = 0;
  int          pause_count = 0;
  int          gap_percent = 0;
  int          random_inject_percent = 0;
  int          inject_kind [$];
  int          inject_slot [$];
  int          inject_sequence [$];
  int          await_slot = -1;
  int          retire_hold = -1;                 // fills keep their tiles at least to this render
  longint      await_deadline = 0;
  int unsigned fabric_random = 32'h0001_9e2b;

  // The fabric counts a render as finished only once a credit shows it.
  function automatic int oldest_open();
    return (shown_done > base_render) ? shown_done : base_render;
  endfunction

  function automatic bit render_uses(int render, int tile);
    for (int n = 0; n < render_tile_count[render]; n++)
      if (render_tile[render][n] == tile)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit tile_resident(int tile, int render);
    for (int s = 0; s < TILE_SLOTS; s++)
      if (slot_state[s] == SLOT_HELD && slot_tile[s] == tile && slot_retire[s] >= render)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit tile_held(int tile);
    for (int s = 0; s < TILE_SLOTS; s++)
      if (slot_state[s] == SLOT_HELD && slot_tile[s] == tile)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int free_slot();
    int count;
    int pick;
    count = 0;
    for (int s = 0; s < TILE_SLOTS; s++)
      if (slot_state[s] == SLOT_FREE)
        count++;
    if (count == 0)
      return -1;
    fabric_random = xorshift32(fabric_random);
    pick = int'(fabric_random % count);
    for (int s = 0; s < TILE_SLOTS; s++)
      if (slot_state[s] == SLOT_FREE) begin
        if (pick == 0)
          return s;
        pick--;
      end
    return -1;
  endfunction

  function automatic int slots_in(int state);
    int count;
    count = 0;
    for (int s = 0; s < TILE_SLOTS; s++)
      if (slot_state[s] == state)
        count++;
    return count;
  endfunction

  function automatic bit all_slots_free();
    for (int s = 0; s < TILE_SLOTS; s++)
      if (slot_state[s] != SLOT_FREE)
        return 1'b0;
    return 1'b1;
  endfunction

  // A retire sequence covers the run of later announced renders that use
  // the tile without a break, and never passes the oldest open render by
  // more than 126.
  function automatic bit plan_next(output int slot, output int tile, output int retire);
    int render;
    int limit;
    slot = -1;
    tile = 0;
    retire = 0;
    while (plan_render < render_total) begin
      render = plan_render;
      if (render < base_render || render_lost[render] || plan_position >= render_tile_count[render]) begin
        plan_render++;
        plan_position = 0;
        continue;
      end
      tile = render_tile[render][plan_position];
      if (tile_resident(tile, render)) begin
        plan_position++;
        continue;
      end
      if (render == pause_render && pause_count >= pause_fills) begin
        fabric_paused = 1'b1;
        return 1'b0;
      end
      // A tile of an earlier picture is filled again only once its old
      // slot's credit is back, never into a second slot.
      if (tile_held(tile)) begin
        if (slots_in(SLOT_FREE) > 0 && (render != wait_render || plan_position != wait_position)) begin
          field_waits++;
          wait_render = render;
          wait_position = plan_position;
        end
        return 1'b0;
      end
      limit = oldest_open() + RETIRE_WINDOW;
      if (render > limit)
        return 1'b0;
      slot = free_slot();
      if (slot < 0)
        return 1'b0;
      retire = render;
      while (retire + 1 < render_total && retire + 1 <= limit && !render_lost[retire + 1] &&
             render_version[retire + 1] == render_version[render] && render_uses(retire + 1, tile))
        retire++;
      if (retire < retire_hold && retire_hold <= limit)
        retire = retire_hold;
      if (render == pause_render)
        pause_count++;
      if (retire == limit) begin
        window_edge_fills++;
        if (renders_done == base_render && render == base_render)
          fresh_edge_fills++;
      end
      plan_position++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void start_packet(int kind, int slot, int tile, int retire, int sequence_number, bit packet_epoch_value);
    packet_active = 1'b1;
    packet_kind = kind;
    packet_beat = 0;
    case (kind)
      PACKET_EARLY, PACKET_STALE_EARLY, PACKET_VALID_EARLY: packet_last = 29;
      PACKET_HEADER_ONLY: packet_last = 0;
      PACKET_LATE, PACKET_STALE_LATE: packet_last = 52;
      default: packet_last = 48;
    endcase
    packet_slot = slot;
    packet_tile = tile;
    packet_retire = retire;
    packet_sequence = sequence_number & 255;
    packet_epoch = packet_epoch_value;
    packet_void = discard_all;
    packet_version = (kind == PACKET_FILL) ? render_version[retire] : picture_version;
    packets_started++;
    for (int s = 0; s < TILE_SLOTS; s++)
      if (s != slot && slot_state[s] == SLOT_HELD && slot_tile[s] == tile)
        fail($sformatf("fabric: packet for tile %0d,%0d into slot %0d while slot %0d holds it",
                       tile / 128, tile % 128, slot, s));
    if (kind == PACKET_FILL && retire - oldest_open() > RETIRE_WINDOW)
      fail($sformatf("fabric: fill of tile %0d,%0d with retire render %0d, %0d past the oldest open render %0d",
                     tile / 128, tile % 128, retire, retire - oldest_open(), oldest_open()));
    note($sformatf("packet %0d kind %0d slot %0d tile %0d,%0d retire %0d sequence %0d epoch %0d%s", packets_started,
                   kind, slot, tile / 128, tile % 128, retire, packet_sequence, packet_epoch_value,
                   packet_void ? ", dropped" : ""));
    case (kind)
      PACKET_FILL, PACKET_PASSED: begin
        slot_state[slot] = SLOT_HELD;
        slot_tile[slot] = tile;
        slot_retire[slot] = retire;
        slot_written[slot] = 1'b0;
        if (kind == PACKET_PASSED) begin
          await_slot = slot;
          await_deadline = fcycle + 100000;
        end
      end
      PACKET_EARLY, PACKET_LATE, PACKET_HEADER_ONLY:
        slot_state[slot] = SLOT_RECREDIT;
      default: ;
    endcase
    if (kind != PACKET_FILL)
      bad_packets_sent++;
  endfunction

  function automatic void finish_packet();
    packets_finished++;
    if (packet_void)
      return;
    if (packet_kind == PACKET_FILL || packet_kind == PACKET_PASSED) begin
      slot_written[packet_slot] = 1'b1;
      slot_done[packet_slot] = fcycle;
    end
    if (packet_kind == PACKET_PASSED)
      await_deadline = fcycle + 400;
  endfunction

  function automatic int valid_target(int wanted);
    for (int s = 0; s < TILE_SLOTS; s++)
      if ((wanted < 0 || wanted == s) && slot_state[s] == SLOT_HELD && slot_written[s] &&
          fcycle - slot_done[s] > 60 && (wanted >= 0 || slot_retire[s] > renders_accepted + 1))
        return s;
    return -1;
  endfunction

  // Broken packets carry a tile that no slot holds, from (2,2) on.
  function automatic int spare_tile();
    for (int code = tile_code(2, 2); code < TILE_CODES; code++)
      if (!tile_held(code))
        return code;
    return tile_code(2, 2);
  endfunction

  function automatic bit start_injection(int kind, int wanted, int sequence_number);
    int slot;
    case (kind)
      PACKET_VALID_SLOT, PACKET_VALID_EARLY: slot = valid_target(wanted);
      PACKET_WAITING: slot = wanted;
      default: slot = (wanted >= 0) ? ((slot_state[wanted] == SLOT_FREE) ? wanted : -1) : free_slot();
    endcase
    if (slot < 0)
      return 1'b0;
    case (kind)
      PACKET_STALE, PACKET_STALE_EARLY, PACKET_STALE_LATE:
        start_packet(kind, slot, spare_tile(), oldest_open(), oldest_open() - base_render, !epoch);
      PACKET_VALID_SLOT, PACKET_VALID_EARLY:
        start_packet(kind, slot, slot_tile[slot], slot_retire[slot], slot_retire[slot] - base_render, epoch);
      PACKET_PASSED: start_packet(kind, slot, tile_code(85, 127), -1, sequence_number, epoch);
      default: start_packet(kind, slot, spare_tile(), oldest_open(), oldest_open() - base_render, epoch);
    endcase
    return 1'b1;
  endfunction

  function automatic logic [127:0] beat_data();
    logic [127:0] data;
    int tx;
    int ty;
    int d;
    int field;
    int line;
    int value;
    int version;
    data = '0;
    tx = packet_tile / 128;
    ty = packet_tile % 128;
    if (packet_beat == 0) begin
      data[3:0] = 4'(packet_slot);
      data[14:8] = 7'(tx);
      data[22:16] = 7'(ty);
      data[31:24] = 8'(packet_sequence);
      data[32] = packet_epoch;
      return data;
    end
    d = packet_beat - 1;
    if (d >= 48)
      return {4{32'h5eed_c0de}};
    field = d / 16;
    line = (d % 16) / 2;
    version = picture_version;
    picture_version = packet_version;
    for (int n = 0; n < 12; n++) begin
      value = sample(field, TILE_LINES * ty + line, TILE_WIDTH * tx + 12 * (d % 2) + n);
      if (packet_kind != PACKET_FILL && packet_kind != PACKET_PASSED)
        value = value ^ 'h3ff;
      data[64 * (n / 6) + 10 * (n % 6) +: 10] = 10'(value);
    end
    picture_version = version;
    return data;
  endfunction

  // Broken packets, each with its outcome: stale epoch first, then valid
  // slot, then length.
  function automatic int random_bad_kind();
    int kinds [8];
    kinds = '{PACKET_STALE, PACKET_EARLY, PACKET_LATE, PACKET_VALID_SLOT,
              PACKET_STALE_EARLY, PACKET_STALE_LATE, PACKET_VALID_EARLY, PACKET_HEADER_ONLY};
    fabric_random = xorshift32(fabric_random);
    return kinds[fabric_random % 8];
  endfunction

  function automatic bit fabric_gap();
    fabric_random = xorshift32(fabric_random);
    return (fabric_random % 100) < gap_percent;
  endfunction

  // CREDITS
  function automatic void take_credit(logic [7:0] data);
    int slot;
    bit expected;
    slot = int'(data[3:0]);
    if (data[5:4] != 2'b00)
      fail($sformatf("credit %h has bits 5:4 set", data));
    note($sformatf("credit %h", data));
    if (data[7]) begin
      if (restart_budget <= 0)
        fail($sformatf("restart credit %h without a reset", data));
      else
        restart_budget--;
      if (slot != 0)
        fail($sformatf("restart credit for slot %0d", slot));
      if (dut_in_packet)
        fail("restart credit before the packet in progress was drained");
      if (drain_open && header_waited)
        fail("restart credit while a header waited at a packet boundary");
      if (packet_active && packet_beat == 0 && packet_epoch == data[6])
        fail("bench: a header of the new epoch presented before the restart credit");
      expected = (fabric_reset_seen || !epoch_known) ? 1'b1 : !epoch;
      if (data[6] != expected)
        fail($sformatf("restart credit epoch %0d, expected %0d", data[6], expected));
      if (compute_reset_seen && renders_done != restart_base)
        fail($sformatf("bench: restart with render %0d open, expected %0d", renders_done, restart_base));
      epoch = data[6];
      epoch_known = 1'b1;
      if (compute_reset_seen) begin
        base_render = restart_base;
        shown_done = restart_base;
      end
      fabric_reset_seen = 1'b0;
      compute_reset_seen = 1'b0;
      awaiting_restart = 1'b0;
      restart_next = 1;
      restarts_seen++;
      for (int s = 0; s < TILE_SLOTS; s++)
        slot_state[s] = SLOT_UNKNOWN;
      slot_state[0] = SLOT_FREE;
      plan_render = oldest_open();
      plan_position = 0;
      await_slot = -1;
      // A header of the old epoch that waits through the restart is the
      // stale header that a late fabric presents.
      if (packet_active && packet_beat == 0 && stale_after_restart > 0)
        stale_after_restart--;
      if (packet_active)
        packet_void = 1'b1;
      fill_blocked = 1'b0;
      drain_open = 1'b0;
      discard_all = 1'b0;
      stale_until = fcycle + 3;
      return;
    end
    if (awaiting_restart) begin
      fail($sformatf("credit %h after a reset and before its restart credit", data));
      return;
    end
    if (data[6] != epoch)
      fail($sformatf("credit %h carries epoch %0d, epoch in force %0d", data, data[6], epoch));
    if (restart_next < TILE_SLOTS) begin
      if (slot != restart_next)
        fail($sformatf("restart credits out of order: slot %0d, expected %0d", slot, restart_next));
      slot_state[slot] = SLOT_FREE;
      restart_next++;
      return;
    end
    case (slot_state[slot])
      SLOT_HELD: begin
        if (!slot_written[slot])
          fail($sformatf("credit for slot %0d before its fill ended", slot));
        if (slot_retire[slot] > credit_shown)
          credit_shown = slot_retire[slot];
        if (slot_retire[slot] >= renders_accepted)
          fail($sformatf("credit for slot %0d, whose render %0d has not been accepted", slot, slot_retire[slot]));
        if (slot_retire[slot] >= shown_done)
          shown_done = slot_retire[slot] + 1;
        slot_state[slot] = SLOT_FREE;
        if (await_slot == slot)
          await_slot = -1;
      end
      SLOT_RECREDIT:
        slot_state[slot] = SLOT_FREE;
      default:
        fail($sformatf("credit for slot %0d, which the fabric holds free", slot));
    endcase
  endfunction

  // FABRIC
  always @(posedge fclk) begin
    bit           valid_next;
    logic [127:0] data_next;
    bit           last_next;
    int           slot;
    int           tile;
    int           retire;
    bit           waited;
    bit           compute_held;
    valid_next = fill_tvalid;
    data_next = fill_tdata;
    last_next = fill_tlast;
    waited = 1'b0;

    // reset windows
    // The fabric sees a fabric reset and starts over. It does not see a
    // compute reset: it goes on with the credits it holds, and every packet
    // until the restart credit must be taken and dropped.
    // The block's fabric side sees rst_n through two flops of fclk, so on
    // the first two edges after rst_n falls it may still send credits, the
    // restart credit of an earlier reset among them, and take beats.
    compute_held = !rst_n && rst_low_edges >= 2;

    // The restart of an earlier reset can still show only on the first two
    // edges after rst_n falls. From the third, the new reset owes exactly one.
    if (compute_held && rst_low_edges == 2 && restart_budget > 1)
      restart_budget = 1;
    if (!rst_n && packet_active)
      packet_void = 1'b1;
    if (compute_held || !frst_n) begin
      if (fill_tready && fcycle >= 2)
        fail("fill_tready high while a reset is asserted");
      if (crd_valid && fcycle >= 2)
        fail("crd_valid high while a reset is asserted");
      restart_next = TILE_SLOTS;
      awaiting_restart = 1'b1;
      if (packet_active)
        packet_void = 1'b1;
      if (!rst_n)
        compute_reset_seen = 1'b1;
      if (!frst_n) begin
        for (int s = 0; s < TILE_SLOTS; s++)
          slot_state[s] = SLOT_UNKNOWN;
        await_slot = -1;
        drain_open = 1'b0;
        discard_all = 1'b0;
        dut_in_packet = 1'b0;
        fabric_reset_seen = 1'b1;
        fill_blocked = 1'b1;
      end else begin
        drain_open = 1'b1;
        discard_all = 1'b1;
      end
    end else if (!rst_n) begin
      drain_open = 1'b1;
      discard_all = 1'b1;
    end else if (fill_blocked && !drain_open && fill_tready)
      fail("fill_tready high before one fclk cycle after the restart credit");

    if (!frst_n) begin
      packet_active = 1'b0;
      valid_next = 1'b0;
      last_next = 1'b0;
      fabric_paused = 1'b0;
      header_waited = 1'b0;
    end else begin
      if (crd_valid && !compute_held)
        take_credit(crd_data);

      waited = fill_tvalid && !fill_tready && !dut_in_packet;
      if (fill_tvalid && fill_tready) begin
        if (fill_blocked && !drain_open)
          fail("fill beat accepted before the restart credit");
        if (!dut_in_packet)
          note($sformatf("header of packet %0d taken%s", packets_started, packet_void ? ", dropped" : ""));
        dut_in_packet = !fill_tlast;
        if (!packet_active)
          fail("bench: beat accepted outside a packet");
        else if (packet_beat == packet_last) begin
          finish_packet();
          packet_active = 1'b0;
        end else
          packet_beat++;
        valid_next = 1'b0;
        last_next = 1'b0;
      end

      if (!valid_next) begin
        fabric_paused = 1'b0;
        if (packet_active) begin
          if (stop_at_beat != 0 && packet_beat == stop_at_beat)
            fabric_paused = 1'b1;
          else if (!fabric_gap()) begin
            valid_next = 1'b1;
            data_next = beat_data();
            last_next = (packet_beat == packet_last);
          end
        end else if (fabric_stop) begin
          fabric_paused = 1'b1;
        end else if (await_slot >= 0) begin
          if (fcycle > await_deadline) begin
            fail($sformatf("fill of slot %0d with a passed retire sequence was not retired at once", await_slot));
            await_slot = -1;
          end
        end else if (inject_kind.size() > 0 && inject_kind[0] == PACKET_WAITING) begin
          if (start_injection(inject_kind[0], inject_slot[0], inject_sequence[0])) begin
            void'(inject_kind.pop_front());
            void'(inject_slot.pop_front());
            void'(inject_sequence.pop_front());
            valid_next = 1'b1;
            data_next = beat_data();
            last_next = (packet_last == 0);
          end
        end else if (stale_after_restart > 0 && epoch_known && !fill_blocked && fcycle <= stale_until) begin
          // a fabric that acts on the restart credit three cycles late
          stale_after_restart--;
          if (start_injection(PACKET_STALE, -1, 0)) begin
            valid_next = 1'b1;
            data_next = beat_data();
            last_next = (packet_last == 0);
          end
        end else if (epoch_known && !fill_blocked && !fabric_gap()) begin
          // An injection that finds no slot yet lets the fills go on. None is
          // drawn while the block discards packets before a restart: a stale
          // header still waiting at the restart would carry the new epoch.
          if (inject_kind.size() > 0 && start_injection(inject_kind[0], inject_slot[0], inject_sequence[0])) begin
            void'(inject_kind.pop_front());
            void'(inject_slot.pop_front());
            void'(inject_sequence.pop_front());
          end else if (random_inject_percent > 0 && !discard_all && (xorshift32(fabric_random) % 100) < random_inject_percent) begin
            fabric_random = xorshift32(xorshift32(fabric_random));
            void'(start_injection(random_bad_kind(), -1, 0));
          end else if (plan_next(slot, tile, retire))
            start_packet(PACKET_FILL, slot, tile, retire, retire - base_render, epoch);
          if (packet_active) begin
            valid_next = 1'b1;
            data_next = beat_data();
            last_next = (packet_last == 0);
          end
        end
      end
      header_waited = waited;
    end
    rst_low_edges = rst_n ? 0 : rst_low_edges + 1;
    if (fill_tvalid && fill_tready === 1'b1)
      for (int w = 0; w < 4; w++)
        digest_fills = digest_step(digest_fills, fill_tdata[32*w +: 32] ^ {31'd0, fill_tlast});
    #(DRIVE_DELAY);
    fill_tvalid = valid_next;
    fill_tdata = data_next;
    fill_tlast = last_next;
  end

  always @(posedge clk) begin
    if (!packet_active && !fill_tvalid)
      fabric_quiet <= fabric_quiet + 1;
    else
      fabric_quiet <= 0;
  end

  // A credit leaves once the last pixel of its retire render has read the
  // banks, so only words in the pipeline and the output queue are still owed
  // for that render, and they leave in a bounded number of cycles with
  // out_ready high. A tile retired too early shows here, not as a hang.
  int          shown_cycles = 0;
  int          shown_cycles_most = 0;

  always @(posedge clk) begin
    if (!rst_n || renders_done > credit_shown)
      shown_cycles <= 0;
    else if (out_ready) begin
      shown_cycles <= shown_cycles + 1;
      if (shown_cycles + 1 > shown_cycles_most)
        shown_cycles_most <= shown_cycles + 1;
      if (shown_cycles + 1 == SHOWN_READY_CYCLES)
        fail($sformatf("a credit showed render %0d finished, but render %0d was not delivered in %0d cycles of out_ready",
                       credit_shown, renders_done, SHOWN_READY_CYCLES));
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      $finish;
    end
    if (expect_word.size() > 0 && cycle - progress_cycle > 30000) begin
      fail($sformatf("watchdog: no progress for 30000 cycles with %0d words expected (render %0d)",
                     expect_word.size(), expect_render[0]));
      $finish;
    end
  end

  // RESET PINS
  real rst_fall_time = -1.0;
  real frst_fall_time = -1.0;

  // Falls of each reset after power-up (0 for rst_n, 1 for frst_n) by the
  // phase of each clock, in quarters of its period, and by what the ports
  // were doing.
  int moment_clk [2][4];
  int moment_fclk [2][4];
  int moment_kind [2][8];
  string moment_names [8] = '{"fill mid-packet", "header waiting", "credit out", "word taken", "word held",
                              "command waiting", "restart pending", "ports idle"};

  function automatic void reset_moment(int which);
    longint now;
    bit     idle;
    now = now_ps();
    moment_clk[which][int'((now % (2 * clk_half_ps)) * 4 / (2 * clk_half_ps))]++;
    moment_fclk[which][int'((now % 1250) * 4 / 1250)]++;
    if (dut_in_packet)
      moment_kind[which][0]++;
    if (fill_tvalid && !dut_in_packet)
      moment_kind[which][1]++;
    if (crd_valid === 1'b1)
      moment_kind[which][2]++;
    if (out_valid === 1'b1 && out_ready)
      moment_kind[which][3]++;
    if (out_valid === 1'b1 && !out_ready)
      moment_kind[which][4]++;
    if (cmd_valid && cmd_ready !== 1'b1)
      moment_kind[which][5]++;
    if (awaiting_restart)
      moment_kind[which][6]++;
    idle = !dut_in_packet && !fill_tvalid && crd_valid !== 1'b1 && out_valid !== 1'b1 && !cmd_valid;
    if (idle)
      moment_kind[which][7]++;
  endfunction

  function automatic void reset_edge(string name, bit value);
    if ($realtime == clk_edge_time || $realtime == fclk_edge_time)
      fail($sformatf("bench: %s %s in the time step of a clock edge", name, value ? "rose" : "fell"));
    reset_edge_time = $realtime;
    digest_resets = digest_step(digest_resets, {value, 31'(now_ps())});
    if (!value && cycle > 0)
      reset_moment(name == "frst_n");
  endfunction

  function automatic void set_rst(bit value);
    if (value && !rst_n && $realtime - rst_fall_time < RESET_HOLD)
      fail($sformatf("bench: rst_n held low for %0.3f ns, under %0.1f ns", $realtime - rst_fall_time, RESET_HOLD));
    if (!value && rst_n)
      rst_fall_time = $realtime;
    if (value != rst_n)
      reset_edge("rst_n", value);
    rst_n = value;
  endfunction

  function automatic void set_frst(bit value);
    if (value && !frst_n && $realtime - frst_fall_time < RESET_HOLD)
      fail($sformatf("bench: frst_n held low for %0.3f ns, under %0.1f ns", $realtime - frst_fall_time, RESET_HOLD));
    if (!value && frst_n)
      frst_fall_time = $realtime;
    if (value != frst_n)
      reset_edge("frst_n", value);
    frst_n = value;
  endfunction

  // PORT TIMING
  // Every output comes from a flop of its own clock, and a reset reaches the
  // other clock domain only through two flops of that domain, so an output
  // changes in the time step of a rising edge of its own clock, or falls at
  // once with its own domain's reset. Inputs change 0.05 ns after the edge,
  // so a path from an input to an output shows as a late change. Resets are
  // driven off both clock grids, which is what shows a path that misses the
  // flops.
  int          late_changes = 0;

  function automatic void port_change(string name, logic value, bit fabric_side);
    real since_edge;
    real since_reset;
    if (cycle < 3 || fcycle < 3 || $isunknown(value))
      return;
    since_edge = $realtime - (fabric_side ? fclk_rise_time : clk_rise_time);
    since_reset = $realtime - (fabric_side ? frst_fall_time : rst_fall_time);
    if (since_edge <= PORT_DELAY || (!value && since_reset <= PORT_DELAY))
      return;
    late_changes++;
    if (late_changes <= 4)
      fail($sformatf("%s %s %0.3f ns after the last rising edge of %s (rst_n %b, frst_n %b)", name,
                     value ? "rose" : "fell", since_edge, fabric_side ? "fclk" : "clk", rst_n, frst_n));
  endfunction

  always @(fill_tready) port_change("fill_tready", fill_tready, 1'b1);
  always @(crd_valid) port_change("crd_valid", crd_valid, 1'b1);
  always @(cmd_ready) port_change("cmd_ready", cmd_ready, 1'b0);
  always @(out_valid) port_change("out_valid", out_valid, 1'b0);

  // RESETS
  function automatic void lose_renders();
    for (int r = renders_done; r < render_total; r++)
      render_lost[r] = 1'b1;
    renders_done = render_total;
    renders_accepted = render_total;
    restart_base = render_total;
    expect_word.delete();
    expect_render.delete();
    expect_pixel.delete();
    expect_x.delete();
    expect_y.delete();
    command_word.delete();
    command_gate.delete();
    command_time.delete();
    model_queue.delete();
    renders_pushed = render_total;
    next_gate = GATE_NONE;
    measure_accept = -1;
  endfunction

  task automatic power_on();
    model_call(5);
    #0.1;
    set_rst(1'b0);
    set_frst(1'b0);
    restart_budget = 2;
    restart_base = 0;
    repeat (8) @(posedge clk);
    #(RESET_HOLD);
    off_grid();
    set_rst(1'b1);
    set_frst(1'b1);
    while (restarts_seen == 0 || restart_next < TILE_SLOTS)
      @(posedge clk);
    repeat (200) @(posedge clk);
    while (restart_next < TILE_SLOTS)
      @(posedge clk);
    restart_budget = 0;
  endtask

  task automatic wait_restart(int earlier);
    while (restarts_seen == earlier || restart_next < TILE_SLOTS)
      @(posedge clk);
  endtask

  task automatic wait_done();
    while (command_word.size() > 0 || cmd_valid || expect_word.size() > 0 || model_queue.size() > 0)
      @(posedge clk);
  endtask

  task automatic compute_reset_begin();
    off_grid();
    set_rst(1'b0);
    note("rst_n falls");
    lose_renders();
    model_call(5);
    // The restart of an earlier reset may still leave after this one falls.
    restart_budget = awaiting_restart ? 2 : 1;
  endtask

  task automatic compute_reset_end();
    off_grid();
    set_rst(1'b1);
    note("rst_n rises");
  endtask

  // Two compute resets of the shortest length. The second falls a number of
  // fclk cycles after the first is released, or as soon as the first
  // restart credit has been seen. With header set, the fabric presents a
  // header of the old epoch while the first reset is low.
  task automatic close_resets(int offset, bit on_restart, bit header, output int earlier);
    earlier = restarts_seen;
    compute_reset_begin();
    if (header) begin
      inject(PACKET_WAITING, 5, 0);
      fabric_stop = 1'b0;
    end
    #(RESET_HOLD);
    compute_reset_end();
    if (on_restart)
      wait (restarts_seen != earlier);
    else
      repeat (offset) @(posedge fclk);
    earlier = restarts_seen;
    compute_reset_begin();
    #(RESET_HOLD);
    compute_reset_end();
  endtask

  task automatic fabric_reset(int hold_cycles);
    off_grid();
    set_frst(1'b0);
    note("frst_n falls");
    restart_budget = 1;
    pause_render = -1;
    fabric_stop = 1'b0;
    stop_at_beat = 0;
    #(RESET_HOLD);
    repeat (hold_cycles) @(posedge fclk);
    off_grid();
    set_frst(1'b1);
    note("frst_n rises");
  endtask

  task automatic inject(int kind, int slot, int sequence_number);
    inject_kind.push_back(kind);
    inject_slot.push_back(slot);
    inject_sequence.push_back(sequence_number);
  endtask

  task automatic finish_run();
    longint deadline;
    wait_done();
    repeat (100) @(posedge clk);
    deadline = cycle + 5000;
    while (cycle < deadline && !(all_slots_free() && !packet_active && inject_kind.size() == 0 && await_slot < 0))
      @(posedge clk);
    if (!all_slots_free())
      for (int s = 0; s < TILE_SLOTS; s++)
        if (slot_state[s] != SLOT_FREE)
          fail($sformatf("slot %0d not returned at the end (state %0d, tile %0d,%0d, retire render %0d)",
                         s, slot_state[s], slot_tile[s] / 128, slot_tile[s] % 128, slot_retire[s]));
    if (inject_kind.size() > 0)
      fail("bench: injected packets not sent");
    if (expect_word.size() != 0)
      fail($sformatf("%0d words never delivered", expect_word.size()));
    $display("checked %0d words over %0d renders, %0d fills, %0d bad packets, %0d restarts, %0d cycles",
             words_checked, render_total, packets_finished, bad_packets_sent, restarts_seen, cycle);
    $display("at most %0d ready cycles from a credit to the last word of its render, %0d output changes away from their clock edge",
             shown_cycles_most, late_changes);
    for (int r = 0; r < 2; r++) begin
      $display("reset moments %s: clk quarters %0d %0d %0d %0d, fclk quarters %0d %0d %0d %0d", r ? "frst_n" : "rst_n",
               moment_clk[r][0], moment_clk[r][1], moment_clk[r][2], moment_clk[r][3], moment_fclk[r][0],
               moment_fclk[r][1], moment_fclk[r][2], moment_fclk[r][3]);
      for (int k = 0; k < 8; k++)
        $display("reset moments %s: %0d %s", r ? "frst_n" : "rst_n", moment_kind[r][k], moment_names[k]);
    end
    $display("DIGEST commands=%08h fills=%08h out_ready=%08h resets=%08h", digest_commands, digest_fills,
             digest_ready, digest_resets);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // TEST PROGRAMS
  task automatic blocks_rotated(real x0, real y0, real angle_deg, real scale, int size,
                                int across, int down);
    real radians;
    real cosine;
    real sine;
    int  count;
    int  column;
    int  row;
    radians = angle_deg * 3.14159265358979 / 180.0;
    cosine = scale * $cos(radians);
    sine = scale * $sin(radians);
    seq_map(angle_deg, scale);
    count = across * down;
    for (int n = 0; n < count; n++) begin
      column = n % across;
      row = n / across;
      seq_origin(x0 + size * (column * cosine - row * sine), y0 + size * (column * sine + row * cosine));
      render(size, size);
    end
  endtask

  task automatic test_workload();
    real percent;
    longint window;
    int words;
    cycle_limit = 60000;
    pictures(256, 256, 1'b0, 1'b0);
    power_on();
    configure(256, 256, 0, 24, 2, 0);
    blocks_rotated(72.0, 8.0, 30.0, 1.0, 32, 4, 4);
    wait_done();
    window = render_last_cycle[render_total - 1] - render_first_cycle[1] + 1;
    words = 32 * 32 * (render_total - 1);
    percent = 100.0 * words / window;
    $display("FIGURE throughput_pct %0.1f", percent);
    finish_run();
  endtask

  // Columns 42 to 45 lie in one bank word, so the first pixel reads
  // without a conflict. The last render starts across a word boundary,
  // which may cost cycles, but must stay within the bound.
  task automatic test_latency();
    cycle_limit = 20000;
    pictures(128, 128, 1'b0, 1'b0);
    power_on();
    configure(128, 128, 0, 16, 1, 0);
    seq_map(0.0, 1.0);
    seq_origin(43.25, 30.25);
    render(8, 2);
    repeat (3) begin
      next_gate = GATE_MEASURE;
      render(8, 2);
    end
    seq_origin(40.5, 30.25);
    render(8, 2);
    next_gate = GATE_MEASURE;
    render(8, 2);
    wait_done();
    if (latency_seen.size() != 4)
      fail($sformatf("bench: %0d latency measurements, expected 4", latency_seen.size()));
    else begin
      $display("FIGURE cmd_latency_cycles %0d", latency_seen[0]);
      for (int n = 0; n < 3; n++)
        if (latency_seen[n] != LATENCY_CYCLES)
          fail($sformatf("command to output took %0d cycles, specified %0d", latency_seen[n], LATENCY_CYCLES));
      if (latency_seen[3] > LATENCY_BOUND)
        fail($sformatf("command to output across a word took %0d cycles, bound %0d", latency_seen[3], LATENCY_BOUND));
      $display("latency %0d, %0d, %0d cycles, %0d across a word", latency_seen[0], latency_seen[1], latency_seen[2], latency_seen[3]);
    end
    finish_run();
  endtask

  task automatic test_quarter();
    longint start;
    int count;
    cycle_limit = 40000;
    pictures(320, 256, 1'b0, 1'b0);
    power_on();
    configure(320, 256, 1, 40, 2, 0);
    seq_map(0.0, 2.0);
    start = cycle + 100;
    count = 16;
    for (int n = 0; n < count; n++) begin
      next_gate = GATE_TIME;
      next_time = start + 1024 * n;
      seq_origin(60.5 + 32.0 * (n % 4), 40.25 + 32.0 * (n / 4));
      render(16, 16);
    end
    wait_done();
    $display("%0d words in %0d cycles", words_checked, render_last_cycle[render_total - 1] - start);
    finish_run();
  endtask

  task automatic test_idle();
    cycle_limit = 10000;
    pictures(96, 64, 1'b0, 1'b0);
    power_on();
    configure(96, 64, 0, 16, 1, 0);
    seq_map(0.0, 1.0);
    seq_origin(10.0, 10.0);
    wait_done();
    repeat (4000) @(posedge clk);
    if (words_checked != 0)
      fail("output words while idle");
    finish_run();
  endtask

  task automatic test_comp_reset();
    int earlier;
    int words;
    cycle_limit = 150000;
    pictures(256, 192, 1'b0, 1'b0);
    power_on();

    // beat 20 of a fill held through the reset
    // The fabric goes on with the credits it holds, so whole packets follow
    // the cut one until its credits run out.
    configure(256, 192, 0, 24, 2, 0);
    blocks_rotated(60.0, 10.0, 30.0, 1.0, 16, 3, 2);
    while (packets_finished < 5)
      @(posedge clk);
    stop_at_beat = 19;
    while (!fabric_paused)
      @(posedge clk);
    earlier = restarts_seen;
    compute_reset_begin();
    repeat (3) @(posedge fclk);
    stop_at_beat = 0;
    #(RESET_HOLD);
    compute_reset_end();
    configure(256, 192, 0, 24, 2, 0);
    blocks_rotated(60.0, 10.0, 30.0, 1.0, 16, 3, 2);
    wait_restart(earlier);
    wait_done();

    // old-epoch header waiting through the reset
    blocks_rotated(20.0, 60.0, 15.0, 1.0, 16, 3, 2);
    words = words_checked;
    while (words_checked < words + 300)
      @(posedge clk);
    fabric_stop = 1'b1;
    while (packet_active || fill_tvalid)
      @(posedge clk);
    earlier = restarts_seen;
    compute_reset_begin();
    inject(PACKET_WAITING, 3, 0);
    fabric_stop = 1'b0;
    #(RESET_HOLD);
    if (!fill_tvalid)
      fail("bench: no header waiting through the reset");
    compute_reset_end();
    configure(256, 192, 1, 40, 1, 2);
    blocks_rotated(20.0, 60.0, 15.0, 1.0, 16, 3, 2);
    wait_restart(earlier);
    wait_done();

    // reset mid-render with fills running, and a fabric that takes three
    // cycles to act on the restart credit
    gap_percent = 20;
    stale_after_restart = 1;
    configure(256, 192, 0, 10, 3, 0);
    blocks_rotated(100.0, 30.0, -20.0, 1.0, 16, 3, 2);
    words = words_checked;
    while (words_checked < words + 700)
      @(posedge clk);
    earlier = restarts_seen;
    compute_reset_begin();
    #(RESET_HOLD);
    compute_reset_end();
    configure(256, 192, 0, 10, 3, 0);
    blocks_rotated(100.0, 30.0, -20.0, 1.0, 16, 3, 2);
    wait_restart(earlier);
    wait_done();
    if (stale_after_restart != 0)
      fail("bench: no stale header after the restart credit");
    gap_percent = 0;

    // two resets close together, the second at every offset around the
    // first restart credit, with no packet and then with a header waiting
    for (int round = 0; round < 14; round++) begin
      fabric_stop = 1'b1;
      while (packet_active || fill_tvalid)
        @(posedge clk);
      close_resets((round < 10) ? round : round - 10, round == 13, round >= 10, earlier);
      fabric_stop = 1'b0;
      configure(256, 192, round % 2, 24, 2, 0);
      seq_map(0.0, 1.0);
      seq_origin(30.0 + 13.5 * round, 40.25 + 7.0 * (round % 5));
      render(8, 4);
      wait_restart(earlier);
      wait_done();
    end

    // two resets close together with packets presented throughout
    for (int round = 0; round < 3; round++) begin
      configure(256, 192, 0, 24, 2, 0);
      blocks_rotated(40.0 + 50.0 * round, 90.0, 10.0, 1.0, 16, 2, 2);
      words = words_checked;
      while (words_checked < words + 200)
        @(posedge clk);
      earlier = restarts_seen;
      compute_reset_begin();
      #(RESET_HOLD);
      compute_reset_end();
      configure(256, 192, 0, 24, 2, 0);
      blocks_rotated(40.0 + 50.0 * round, 90.0, 10.0, 1.0, 16, 2, 2);
      if (round == 2)
        wait (restarts_seen != earlier);
      else
        repeat (round ? 40 : 6) @(posedge fclk);
      earlier = restarts_seen;
      compute_reset_begin();
      #(RESET_HOLD);
      compute_reset_end();
      configure(256, 192, 0, 24, 2, 0);
      blocks_rotated(40.0 + 50.0 * round, 90.0, 10.0, 1.0, 16, 2, 2);
      wait_restart(earlier);
      wait_done();
    end

    recovery_cases();
    finish_run();
  endtask

  task automatic walk_renders(int first, int count, real y0, real y_step);
    seq_map(0.0, 1.0);
    for (int n = 0; n < count; n++) begin
      seq_origin(30.0 + ((first + n) % 40) * 4.5, y0 + ((first + n) / 40) * y_step);
      render(4, 2);
    end
  endtask

  task automatic pause_mid_render(int render);
    while (!(fabric_paused && renders_done == render && cycle - progress_cycle > 300))
      @(posedge clk);
    if (expect_word.size() == 0 || expect_render[0] != render || expect_pixel[0] == 0)
      fail($sformatf("bench: render %0d did not stop mid-render", render));
  endtask

  task automatic test_fab_reset();
    int earlier;
    cycle_limit = 90000;
    gap_percent = 0;
    pictures(256, 256, 1'b0, 1'b0);
    power_on();
    configure(256, 256, 0, 16, 1, 0);

    // reset at sequence 100
    // Render 99 finishes with all its tiles kept for render 100, so no
    // credit shows it finished, and render 100 waits for its next tile.
    walk_renders(0, 99, 40.0, 10.0);
    seq_origin(10.0, 130.0);
    render(4, 2);
    render(32, 2);
    pause_render = 100;
    pause_fills = 0;
    pause_count = 0;
    pause_mid_render(100);
    if (shown_done != 99)
      fail($sformatf("bench: credits show render %0d as the oldest open, expected 99", shown_done));
    earlier = restarts_seen;
    fabric_reset(12);
    walk_renders(101, 99, 150.0, 8.0);
    seq_origin(10.0, 200.0);
    render(32, 2);
    inject(PACKET_PASSED, -1, 99);
    inject(PACKET_PASSED, -1, 99 - 128);
    inject(PACKET_STALE, -1, 0);
    inject(PACKET_EARLY, -1, 0);
    inject(PACKET_LATE, -1, 0);
    inject(PACKET_VALID_SLOT, -1, 0);
    inject(PACKET_STALE_EARLY, -1, 0);
    inject(PACKET_STALE_LATE, -1, 0);
    inject(PACKET_VALID_EARLY, -1, 0);
    inject(PACKET_HEADER_ONLY, -1, 0);
    wait_restart(earlier);

    // reset at sequence 200, then on across the wrap
    pause_render = 200;
    pause_fills = 1;
    pause_count = 0;
    pause_mid_render(200);
    earlier = restarts_seen;
    fabric_reset(0);
    walk_renders(201, 70, 60.0, 8.0);
    inject(PACKET_PASSED, -1, 199);
    wait_restart(earlier);
    wait_done();

    flight_rounds();
    if (reset_draws)
      drawn_fabric_resets();

    // a fill whose retire sequence has passed, with the block idle
    inject(PACKET_PASSED, -1, render_total - 1 - base_render);
    inject(PACKET_PASSED, -1, render_total - 1 - base_render - 128);
    finish_run();
  endtask

  function automatic void edge_report();
    string names [4];
    string missing;
    names = '{"above line 0", "on line 0", "on line H-1", "below line H-1"};
    missing = "";
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 4; k++) begin
        $display("edge rows, parity %0d tap %0d: %0d above line 0, %0d on line 0, %0d on line H-1, %0d below line H-1",
                 p, k, edge_rows[p][k][0], edge_rows[p][k][1], edge_rows[p][k][2], edge_rows[p][k][3]);
        for (int b = 0; b < 4; b++)
          if (edge_rows[p][k][b] == 0)
            missing = {missing, $sformatf(" (parity %0d, tap %0d %s)", p, k, names[b])};
      end
    if (missing != "")
      fail({"edges: no pixel at", missing});
  endfunction

  task automatic test_edges();
    int size;
    int worst;
    int count;
    real origins_apart [6];
    cycle_limit = 80000;
    origins_apart = '{41.5, 46.75, 35.75, 40.5, 47.5, 53.25};
    pictures(176, 120, 1'b0, 1'b1);
    power_on();
    configure(176, 120, 0, 20, 2, 0);

    // picture edges
    seq_map(0.0, 1.0);
    seq_origin(0.0, 0.0);
    render(8, 4);
    seq_origin(-5.5, -3.25);
    render(16, 8);
    seq_origin(169.5, 115.25);
    render(12, 8);
    seq_map(30.0, 1.0);
    seq_origin(-12.0, -6.0);
    render(32, 32);
    seq_origin(150.0, 95.0);
    render(32, 32);

    // both edges with field n on the odd lines
    seq_field(1);
    seq_map(0.0, 1.0);
    seq_origin(-5.5, -3.25);
    render(16, 8);
    seq_origin(169.5, 115.25);
    render(12, 8);
    seq_field(0);

    // rows across words and tiles
    seq_motion(0, 0);
    seq_map(0.0, 1.0);
    seq_origin(3.5, 20.0);
    render(32, 1);
    seq_map(30.0, 1.0);
    seq_origin(30.0, 40.0);
    render(32, 1);
    seq_map(0.0, 0.75);
    seq_origin(17.75, 30.5);
    render(32, 2);
    seq_map(0.0, 1.0);
    seq_origin(40.125, 50.0);
    render(32, 2);
    seq_origin(-1.75, 61.0);
    render(32, 2);

    // 45 degrees at 1.25 reduction in blocks that fit the slots
    seq_field(0);
    seq_motion(8191, 0);
    size = 32;
    worst = 99;
    while (worst > TILE_SLOTS) begin
      worst = 0;
      for (int n = 0; n < 4; n++) begin
        count_tiles(60.0 + 3.3 * n, 30.0 + 2.7 * n, 45.0, 1.25, size, count);
        worst = (count > worst) ? count : worst;
      end
      if (worst > TILE_SLOTS)
        size = size - 2;
    end
    $display("45 degrees at 1.25: %0d by %0d blocks, at most %0d tiles", size, size, worst);
    seq_motion(0, 2);
    seq_map(45.0, 1.25);
    for (int n = 0; n < 4; n++) begin
      seq_origin(60.0 + 3.3 * n, 30.0 + 2.7 * n);
      render(size, size);
    end
    wait_done();

    // tiles 32 columns apart in one row
    // The second pixel reads the same words of a tile 768 samples to the
    // right, which a read window must not take for the first tile's words.
    // Every footprint crosses a word or a tile, and the phases give the
    // columns of the second word their weight.
    while (!all_slots_free() || packet_active)
      @(posedge clk);
    pictures(1000, 120, 1'b0, 1'b0);
    seq_picture(1000, 120);
    seq_steps(768.0, 0.0, 0.0, 1.0);
    for (int n = 0; n < 6; n++) begin
      seq_origin(origins_apart[n], 20.0 + 9.0 * n);
      render(2, 8);
    end
    wait_done();
    edge_report();
    finish_run();
  endtask

  task automatic test_peak();
    int first;
    int started;
    cycle_limit = 20000;
    pictures(256, 128, 1'b0, 1'b0);
    power_on();
    configure(256, 128, 0, 30, 2, 0);
    seq_map(0.0, 1.0);
    for (int set = 0; set < 2; set++) begin
      seq_origin(set ? 50.25 : 26.5, set ? 41.5 : 20.0);
      render(32, 8);
      next_gate = GATE_IDLE;
      seq_render(32, 8, first);
      render_peak[first] = 1'b1;
      seq_render(32, 8, first);
      render_peak[first] = 1'b1;
      wait_done();
    end

    // back-to-back renders, the second needing every tile that the first
    // retires: the fabric learns of the second only after the fills
    seq_origin(120.5, 70.0);
    render(32, 4);
    next_gate = GATE_IDLE;
    seq_render(32, 4, first);
    render_peak[first] = 1'b1;
    while (renders_done < first)
      @(posedge clk);
    started = packets_started;
    render(32, 4);
    wait_done();
    if (packets_started == started)
      fail("bench: the second render took no fills");

    // a walk that wraps to column 0 on every other pixel
    // A step of 1.5 samples less than 32768 backwards puts every odd pixel
    // at column 0 and walks the even pixels right in steps of 3, so every
    // other even pixel crosses a word. The window keeps the word that a
    // crossing shares with the even pixel before it, so no bank needs two
    // new words in one cycle and the row runs at one word per cycle.
    seq_steps(-32766.5, 0.0, 0.0, 1.0);
    seq_origin(50.5, 60.0);
    render(32, 4);
    next_gate = GATE_IDLE;
    seq_render(32, 4, first);
    render_peak[first] = 1'b1;
    wait_done();

    fills_under_reads(20.0);
    fills_under_reads(18.0);
    finish_run();
  endtask

  // A step of six samples from column 25 gives every pixel one new word in
  // each of its three field n banks and in both motion banks. All renders
  // are the same single row, so these five banks are read on every cycle.
  // From frame line 20 the row reads field n lines 9 to 11, and from frame
  // line 18 lines 8 to 10, so the two calls cover all four field n banks.
  // The last render needs one more tile, tile (8,1), whose fill is held back
  // until the renders before it are under way. Each of its words takes its
  // bank after eight cycles of waiting, at the cost of one cycle, so the
  // fill ends long before those renders do and the last render follows them
  // at one word per cycle.
  task automatic fills_under_reads(real frame_line);
    int first;
    int last;
    int words;
    longint span;
    longint gap;
    while (!all_slots_free() || packet_active)
      @(posedge clk);
    seq_steps(6.0, 0.0, 0.0, 1.0);
    seq_origin(25.0, frame_line);
    seq_render(28, 1, first);
    for (int n = 1; n < LOADED_RENDERS; n++)
      render(28, 1);
    seq_render(32, 1, last);
    render_peak[last] = 1'b1;
    pause_render = last;
    pause_fills = 0;
    pause_count = 0;
    while (render_total <= last || render_first_cycle[first + 1] < 0)
      @(posedge clk);
    if (!fabric_paused)
      fail("bench: the fill for the last render was not held back");
    pause_render = -1;
    wait_done();
    words = 28 * (last - first - 1);
    span = render_last_cycle[last - 1] - render_first_cycle[first + 1] + 1;
    gap = render_last_cycle[last] - render_last_cycle[last - 1];
    $display("fills under reads: %0d words in %0d cycles with the fill running, then 32 words in %0d cycles",
             words, span, gap);
    if (gap > 32)
      fail($sformatf("render %0d took %0d cycles for its 32 words after the render before it, so its tile came late",
                     last, gap));
  endtask

  task automatic test_wrap();
    int count;
    cycle_limit = 60000;
    pictures(256, 128, 1'b0, 1'b0);
    power_on();
    configure(256, 128, 0, 24, 2, 0);
    seq_map(0.0, 1.0);

    // With no render finished since the restart the last finished sequence
    // counts as 255: a fill for it retires at once, and a tile kept 126
    // renders ahead of render 0 does not.
    inject(PACKET_PASSED, -1, 255);
    seq_origin(60.0, 50.0);
    count = 130;
    for (int n = 0; n < count; n++)
      render(4, 2);

    // prefetch across the wrap
    count = 320;
    for (int n = 0; n < count; n++) begin
      seq_origin(12.0 + (n % 40) * 3.0, 12.0 + ((n / 40) % 4) * 14.0);
      render(4, 2);
    end
    seq_origin(60.0, 50.0);
    count = 150;
    for (int n = 0; n < count; n++)
      render(4, 2);
    wait_done();
    if (fresh_edge_fills == 0 || window_edge_fills < 2)
      fail($sformatf("bench: %0d fills 126 past the oldest open render, %0d of them after the restart",
                     window_edge_fills, fresh_edge_fills));
    retire_limit_batches(256, 128);
    inject(PACKET_PASSED, -1, render_total - 1 - base_render);
    inject(PACKET_PASSED, -1, render_total - 100 - base_render);
    inject(PACKET_PASSED, -1, render_total - 1 - base_render - 128);
    finish_run();
  endtask

  // Render r is the last render of one picture and r + 1 the first of the
  // next. r + 1 starts on the bank words that r read last, in tile (0,0),
  // and the fabric fills the new (0,0) only once r's slot has come back,
  // although it holds spare credits.
  task automatic new_picture(int version);
    model_kind = version;
    model_call(7);
  endtask

  task automatic picture_changes();
    int waits;
    while (!all_slots_free() || packet_active)
      @(posedge clk);
    waits = field_waits;
    pictures(96, 64, 1'b0, 1'b0);
    configure(96, 64, 0, 20, 2, 0);

    // same parity, back to back, r + 1 walking on into tile (1,0)
    seq_map(0.0, 0.125);
    seq_origin(4.5, 2.25);
    render(8, 4);
    seq_origin(12.25, 5.25);
    render(8, 4);
    new_picture(1);
    seq_steps(2.0, 0.0, 0.0, 1.0);
    seq_origin(13.125, 5.625);
    render(8, 2);

    // the picture corner, with the parity turned
    seq_map(0.0, 0.25);
    seq_origin(0.25, 0.5);
    render(8, 4);
    seq_field(1);
    new_picture(2);
    seq_origin(2.0, 1.25);
    render(8, 4);

    // last words across tiles (0,0) and (1,0), r + 1 walking left
    seq_origin(20.5, 12.0);
    render(8, 4);
    new_picture(3);
    seq_steps(-1.5, 0.0, 0.0, 0.5);
    seq_origin(22.25, 12.75);
    render(8, 2);

    // random out_ready and the parity turned back
    ready_mode = 1;
    seq_map(0.0, 0.125);
    seq_origin(6.0, 3.0);
    render(8, 8);
    seq_field(0);
    new_picture(4);
    seq_origin(6.875, 3.875);
    render(8, 8);
    wait_done();
    ready_mode = 0;
    if (field_waits - waits < 4)
      fail($sformatf("bench: %0d fills waited for the old picture's slot with credits spare, expected 4", field_waits - waits));
  endtask

  // A batch of 127 renders on one tile takes one fill, with a retire
  // sequence exactly 126 past the oldest open render.
  task automatic batch_check(int sequence_number, int fills, int edges);
    wait_done();
    $display("batch from sequence %0d: %0d fills, %0d at 126 past the oldest open render",
             sequence_number & 255, packets_started - fills, window_edge_fills - edges);
    if (packets_started - fills != 1 || window_edge_fills - edges != 1)
      fail($sformatf("bench: batch from sequence %0d took %0d fills, %0d of them at the limit, expected one",
                     sequence_number & 255, packets_started - fills, window_edge_fills - edges));
  endtask

  task automatic batch_renders(real x, real y);
    seq_map(0.0, 1.0);
    seq_origin(x, y);
    for (int n = 0; n <= RETIRE_WINDOW; n++)
      render(4, 1);
  endtask

  // A later batch is pushed once a credit has shown every earlier render
  // finished, so that the fabric's oldest open render is the batch's first.
  task automatic retire_batch(real x, real y);
    int fills;
    int edges;
    int oldest;
    while (oldest_open() < render_total)
      @(posedge clk);
    fills = packets_started;
    edges = window_edge_fills;
    oldest = oldest_open() - base_render;
    batch_renders(x, y);
    batch_check(oldest, fills, edges);
  endtask

  task automatic retire_limit_batches(int width, int height);
    int earlier;
    int fills;
    int edges;

    // The batch is queued while rst_n is low, so the first fill after the
    // restart already sees all 127 renders. The fabric holds its packets
    // until the restart, which would only be dropped.
    while (!all_slots_free() || packet_active)
      @(posedge clk);
    earlier = restarts_seen;
    fabric_stop = 1'b1;
    compute_reset_begin();
    configure(width, height, 0, 24, 2, 0);
    batch_renders(60.0, 40.0);
    #(RESET_HOLD);
    compute_reset_end();
    wait_restart(earlier);
    fills = packets_started;
    edges = window_edge_fills;
    fabric_stop = 1'b0;
    batch_check(0, fills, edges);

    // oldest open render 127, then 254 with the retire sequence wrapping
    retire_batch(84.0, 40.0);
    retire_batch(36.0, 40.0);
  endtask

  // Renders A and B accepted with out_ready low, then a fabric reset. A has
  // read its last footprint in every round but the last, and its words
  // wait in the pipeline and the output queue.
  task automatic flight_rounds();
    int first;
    int earlier;
    int shown;
    bit shared;
    seq_map(0.0, 1.0);
    shown = 0;
    for (int round = 0; round < 5; round++) begin
      while (!all_slots_free() || packet_active)
        @(posedge clk);
      shared = (round == 2 || round == 3);
      ready_mode = 3;
      seq_origin((round == 1) ? 22.0 : 30.0, 20.0);
      seq_render(4, 2, first);
      if (shared)
        seq_origin(40.0, 20.0);
      else
        seq_origin(80.0, 50.0);
      render(8, 4);
      if (round == 3) begin
        pause_render = first + 1;
        pause_fills = 0;
        pause_count = 0;
      end
      while (renders_accepted < first + 2)
        @(posedge clk);
      case (round)
        0, 1: begin
          while (shown_done <= first)
            @(posedge fclk);
        end
        2: begin
          while (plan_render < first + 2 || packet_active)
            @(posedge clk);
          repeat (60) @(posedge clk);
        end
        3: begin
          while (!fabric_paused)
            @(posedge clk);
          repeat (60) @(posedge clk);
        end
        default: repeat (4) @(posedge clk);
      endcase
      if (!out_valid && round < 4)
        fail($sformatf("bench: round %0d has no word waiting at the fabric reset", round));
      if (shown_done > first)
        shown++;
      earlier = restarts_seen;
      fabric_reset(round);
      wait_restart(earlier);
      ready_mode = 0;
      wait_done();
    end
    $display("render A shown finished before the fabric reset in %0d of 5 rounds", shown);
    if (shown < 2)
      fail($sformatf("bench: render A shown finished before the reset in %0d rounds, expected 2", shown));
  endtask

  // Fabric resets at drawn moments of running traffic: fills with gaps,
  // renders at drawn angles and out_ready patterns, a reset after a drawn
  // number of words, and sometimes a second one close behind.
  task automatic drawn_fabric_resets();
    int earlier;
    int words;
    int angle;
    for (int round = 0; round < 4; round++) begin
      gap_percent = reset_draw(0, 40);
      ready_mode = reset_draw(0, 2);
      angle = reset_draw(0, 359);
      blocks_rotated(60.0 + 30.0 * round, 80.0, angle, 1.0, 16, 3, 2);
      words = words_checked + reset_draw(1, 1200);
      while (words_checked < words && expect_word.size() > 0)
        @(posedge clk);
      earlier = restarts_seen;
      fabric_reset(reset_draw(0, 8));

      // now and then a second one before the restart has gone out
      if (reset_draw(0, 3) == 0) begin
        repeat (reset_draw(0, 12)) @(posedge fclk);
        fabric_reset(reset_draw(0, 8));
      end
      wait_restart(earlier);
    end
    wait_done();
    gap_percent = 0;
    ready_mode = 0;
  endtask

  // Compute resets with every slot valid and no credit at the fabric, and
  // after beat 20 of a packet. Each port is used in the first cycle after
  // the reset ends.
  task automatic recovery_cases();
    int earlier;
    int finished;
    while (!all_slots_free() || packet_active)
      @(posedge clk);
    configure(256, 192, 0, 24, 2, 0);

    // one tile for each slot, the first render held by out_ready
    ready_mode = 3;
    seq_map(0.0, 0.125);
    seq_origin(30.0, 40.0);
    render(32, 32);
    seq_map(0.0, 1.0);
    for (int n = 1; n < TILE_SLOTS; n++) begin
      seq_origin(24.0 * (3 + n % 5) + 12.0, 16.0 * (1 + 3 * (n / 5)) + 8.0);
      render(2, 1);
    end
    while (!(slots_in(SLOT_HELD) == TILE_SLOTS && !packet_active && !fill_tvalid))
      @(posedge clk);
    for (int s = 0; s < TILE_SLOTS; s++)
      if (!slot_written[s])
        fail($sformatf("bench: slot %0d not filled before the reset", s));
    repeat (100) @(posedge clk);
    earlier = restarts_seen;
    compute_reset_begin();
    ready_mode = 0;
    configure(256, 192, 1, 30, 2, 0);
    seq_map(0.0, 1.0);
    seq_origin(100.5, 60.25);
    render(16, 8);
    #(RESET_HOLD);
    compute_reset_end();
    inject(PACKET_WAITING, 7, 0);
    wait_restart(earlier);
    wait_done();

    // rst_n falls after beat 20, the rest follows from the first cycle
    while (!all_slots_free() || packet_active)
      @(posedge clk);
    stop_at_beat = 20;
    seq_origin(60.5, 100.25);
    render(16, 8);
    while (!fabric_paused)
      @(posedge clk);
    earlier = restarts_seen;
    finished = packets_finished;
    compute_reset_begin();
    configure(256, 192, 0, 24, 2, 0);
    seq_map(0.0, 1.0);
    seq_origin(60.5, 100.25);
    render(16, 8);
    #(RESET_HOLD);
    compute_reset_end();
    stop_at_beat = 0;
    wait_restart(earlier);
    if (packets_finished == finished)
      fail("bench: the packet cut at beat 20 was not taken through fill_tlast before the restart");
    wait_done();
  endtask

  // TEST MODE
  // test_mode switches only with both clocks low, so that the clock
  // multiplexer of the fabric domain makes no edge of its own, and off the
  // fclk grid.
  task automatic switch_test_mode(bit value);
    longint now;
    forever begin
      @(negedge clk);
      #0.101;
      now = now_ps();
      if (!clk && !fclk && now % 625 != 0)
        break;
    end
    test_mode = value;
    note($sformatf("test_mode %0d", value));
  endtask

  // In test mode the fabric domain runs on clk. The fabric sends nothing,
  // and no tile retires, so no credit is due.
  always @(posedge clk) begin
    if (test_mode && crd_valid !== 1'b0)
      fail($sformatf("crd_valid %b with test_mode high", crd_valid));
  end

  // test_mode disables the banks, so a render in test mode reads no tile
  // data. Two blocks a whole number of tiles apart, at the same phases,
  // read the same banks at the same word offsets but different tiles: they
  // are rendered and checked in the functional mode, then rendered again
  // in test mode, with their tiles still resident, where their words must
  // be equal. Both blocks lie inside the picture, and the motion threshold
  // is above any sum, so that every missing row takes the temporal value of
  // fields n-1 and n+1. The tiles are kept past both test mode renders, so
  // that no credit is due in test mode, and both resets follow, as after
  // power-up, before the functional mode goes on.
  task automatic test_mode_renders();
    int first;
    int index;
    int earlier;
    int words;
    int differ;
    while (!all_slots_free() || packet_active)
      @(posedge clk);
    push_command(coefficient_word(1'b0, 16, catmull_rom_taps(16, 256)));
    push_command(coefficient_word(1'b1, 16, catmull_rom_taps(16, 256)));
    seq_motion(8191, 0);
    seq_map(0.0, 1.0);
    first = renders_pushed;
    retire_hold = first + 4;
    render_version[retire_hold] = picture_version;
    for (int n = 0; n < 2; n++) begin
      seq_origin(60.5 + 48.0 * n, 40.5 + 32.0 * n);
      render(16, 8);
    end
    wait_done();
    while (packet_active || fill_tvalid)
      @(posedge clk);
    retire_hold = -1;
    fabric_stop = 1'b1;
    if (slots_in(SLOT_HELD) != render_tile_count[first] + render_tile_count[first + 1])
      fail($sformatf("bench: %0d slots held before test mode, expected %0d", slots_in(SLOT_HELD),
                     render_tile_count[first] + render_tile_count[first + 1]));
    repeat (40) @(posedge clk);

    switch_test_mode(1'b1);
    blind_word.delete();
    for (int n = 0; n < 2; n++) begin
      seq_origin(60.5 + 48.0 * n, 40.5 + 32.0 * n);
      seq_render(16, 8, index);
      render_blind[index] = 1'b1;
    end
    wait_done();
    repeat (40) @(posedge clk);
    words = blind_word.size() / 2;
    if (blind_word.size() != 2 * 16 * 8)
      fail($sformatf("test mode: %0d words from two renders of 16 by 8", blind_word.size()));
    differ = 0;
    for (int n = 0; n < words; n++)
      if (blind_word[n] !== blind_word[words + n]) begin
        differ++;
        if (differ <= 3)
          fail($sformatf("test mode: pixel (%0d, %0d) gave %h and %h over different tiles, so a bank was read",
                         n % 16, n / 16, blind_word[n], blind_word[words + n]));
      end
    $display("test mode: %0d of %0d words differ between the two blocks", differ, words);
    switch_test_mode(1'b0);

    // both resets together, as after power-up
    earlier = restarts_seen;
    off_grid();
    set_rst(1'b0);
    set_frst(1'b0);
    note("rst_n and frst_n fall after test mode");
    lose_renders();
    model_call(5);
    restart_budget = 2;
    fabric_stop = 1'b0;
    #(RESET_HOLD);
    off_grid();
    set_rst(1'b1);
    set_frst(1'b1);
    wait_restart(earlier);
    repeat (200) @(posedge clk);
    while (restart_next < TILE_SLOTS)
      @(posedge clk);
    restart_budget = 0;
  endtask

  function automatic void random_configuration_writes();
    int choice;
    int count;
    int value [4];
    count = random_range(0, 4);
    for (int n = 0; n < count; n++) begin
      choice = random_range(0, 7);
      case (choice)
        0: begin
          value[0] = random_range(0, 1);
          value[1] = random_range(0, 31);
          push_command(coefficient_word(value[0], value[1], random_taps()));
        end
        1: begin
          value[0] = random_range(0, 400);
          value[1] = random_range(0, 6);
          seq_motion(value[0], value[1]);
        end
        2: seq_field(random_range(0, 1));
        3: begin
          value[0] = random_range(160, 224);
          value[1] = random_range(60, 88);
          seq_picture(value[0], 2 * value[1]);
        end
        4: begin
          value[0] = random_range(4, 15);
          value[1] = random32();
          value[2] = random32();
          push_command({4'(value[0]), 28'(value[1]), 32'(value[2])});
        end
        5: begin
          value[0] = random32();
          value[1] = random32();
          push_command({4'd0, 28'(value[0]), 32'(value[1])});
        end
        6: begin
          value[0] = random_range(9, 255);
          value[1] = random32();
          seq_register(value[0], value[1]);
        end
        default: begin
          value[0] = random32();
          value[1] = random_range(0, 1);
          seq_register('h07, (value[0] & 32'hffff_fffe) | 32'(value[1]));
          value[0] = random32();
          value[1] = random_range(0, 5);
          value[2] = random32();
          value[3] = random_range(0, 300);
          seq_register('h08, {12'(value[0]), 4'(value[1]), 3'(value[2]), 13'(value[3])});
          value[0] = random32();
          value[1] = random_range(60, 88);
          value[2] = random32();
          value[3] = random_range(160, 224);
          seq_register('h06, {5'(value[0]), 11'(2 * value[1] - 1), 5'(value[2]), 11'(value[3] - 1)});
        end
      endcase
    end
  endfunction

  task automatic test_config();
    int count;
    int earlier;
    int value [4];
    real angles [6];
    cycle_limit = 120000;
    angles = '{0.0, 15.0, 30.0, -20.0, 90.0, 180.0};
    pictures(224, 176, 1'b0, 1'b1);
    power_on();
    configure(224, 176, 0, 30, 2, 0);
    ready_mode = 2;
    count = 28;
    for (int n = 0; n < count; n++) begin
      value[0] = random_range(0, 5);
      value[1] = random_range(0, 9);
      seq_map(angles[value[0]], 0.75 + 0.05 * value[1]);
      value[0] = random_range(40, 180);
      value[1] = random_range(0, 7);
      value[2] = random_range(30, 140);
      value[3] = random_range(0, 3);
      seq_origin(value[0] + 0.125 * value[1], value[2] + 0.25 * value[3]);
      render_fitting(16, 8);
      if (n % 4 != 3)
        random_configuration_writes();
    end
    wait_done();
    ready_mode = 0;
    inject(PACKET_PASSED, -1, render_total - 1 - base_render);

    // still picture, both parities, walked down the field lines
    seq_picture(224, 176);
    seq_motion(100, 3);
    seq_map(0.0, 1.0);
    for (int n = 0; n < 16; n++) begin
      if (n % 8 == 0)
        seq_field(n / 8);
      seq_origin(100.25 + n % 3, 10.0 + 11.5 * (n % 8));
      render(16, 4);
    end
    wait_done();

    // a new field under the same tile positions as the last
    // The tiles retire at the end of the first render and come back with
    // every sample changed, so a read window that kept its words across the
    // two renders gives the old samples. The last pair has a fabric reset
    // between them.
    seq_motion(30, 2);
    for (int n = 0; n < 4; n++) begin
      seq_origin(61.5 + 7.0 * n, 50.25 + 3.0 * n);
      render(3, 1);
      wait_done();
      while (!all_slots_free() || packet_active)
        @(posedge clk);
      if (n == 3) begin
        earlier = restarts_seen;
        fabric_reset(2);
        wait_restart(earlier);
      end
      model_call(6);
      if (n == 1)
        seq_field(1);
      seq_origin(61.5 + 7.0 * n, 50.25 + 3.0 * n);
      render(3, 1);
      wait_done();
    end

    test_mode_renders();
    picture_changes();
    finish_run();
  endtask

  task automatic test_random();
    int value [4];
    bit still;
    int width;
    int height;
    int field;
    int level;
    int right_shift;
    int kind;
    int count;
    int words;
    int earlier;
    real angle;
    real scale;
    real shear;
    real radians;
    cycle_limit = 150000;
    width = random_range(96, 400);
    height = 2 * random_range(40, 150);

    // Every other seed takes temporal noise over the whole picture, with a
    // threshold and shift that keep the blend factor off its ends.
    // The draws stay the same for both kinds of picture.
    noisy = (seed % 2 == 1);
    still = (random_range(0, 3) == 0);
    pictures(width, height, still && !noisy, 1'b0);
    power_on();
    field = random_range(0, 1);
    level = random_range(0, 300);
    right_shift = random_range(0, 6);
    if (noisy) begin
      level = level + 200;
      right_shift = 5;
    end
    kind = random_range(0, 2);
    configure(width, height, field, level, right_shift, kind);
    ready_mode = random_range(0, 2);
    gap_percent = random_range(0, 40);
    cmd_gap_percent = random_range(0, 30);
    random_inject_percent = 4;
    count = 12;
    for (int segment = 0; segment < 3; segment++) begin
      for (int n = 0; n < count; n++) begin
        angle = random_range(0, 359);
        angle = angle + 0.5 * random_range(0, 1);
        scale = 0.5 + 0.01 * random_range(0, 90);
        shear = 0.01 * random_range(-20, 20);
        radians = angle * 3.14159265358979 / 180.0;
        seq_steps(scale * $cos(radians), scale * $sin(radians) + shear, -scale * $sin(radians), scale * $cos(radians));
        value[0] = random_range(-20, width + 20);
        value[1] = random_range(0, 65535);
        value[2] = random_range(-20, height + 20);
        value[3] = random_range(0, 65535);
        seq_origin(value[0] + value[1] / 65536.0, value[2] + value[3] / 65536.0);
        value[0] = random_range(1, 32);
        value[1] = random_range(1, 32);
        render_fitting(value[0], value[1]);
        if (random_range(0, 5) == 0)
          random_configuration_writes();
      end
      if (segment == 2)
        break;

      // a reset of either domain at a random point
      words = words_checked + random_range(20, 600);
      while (words_checked < words && expect_word.size() > 0)
        @(posedge clk);
      repeat (random_range(0, 40)) @(posedge clk);
      earlier = restarts_seen;
      if (random_range(0, 1) == 0) begin
        stale_after_restart = random_range(0, 1);
        compute_reset_begin();
        #(RESET_HOLD + 0.1 * random_range(0, 60));
        compute_reset_end();
        configure(width, height, field, level, right_shift, kind);
      end else
        fabric_reset(random_range(0, 8));
      wait_restart(earlier);
    end
    wait_done();
    finish_run();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    reset_draws = $value$plusargs("seed=%d", seed);
    verbose = $test$plusargs("verbose");
    seed_random(seed);
    reset_random = xorshift32(seed + 71);
    cmd_random = xorshift32(seed + 17);
    out_random = xorshift32(seed + 29);
    fabric_random = xorshift32(seed + 43);
    for (int s = 0; s < TILE_SLOTS; s++) begin
      slot_state[s] = SLOT_UNKNOWN;
      slot_tile[s] = 0;
      slot_retire[s] = 0;
      slot_written[s] = 1'b0;
      slot_done[s] = 0;
    end
    $display("test %s, seed %0d", test_name, seed);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "quarter": test_quarter();
      "idle": test_idle();
      "comp_reset": test_comp_reset();
      "fab_reset": test_fab_reset();
      "edges": test_edges();
      "peak": test_peak();
      "wrap": test_wrap();
      "config": test_config();
      "random": test_random();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
  end

endmodule
