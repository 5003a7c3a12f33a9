// Directed testbench: a long quiet stretch after reset, then one small render. With +test=scan_shift the quiet
// stretch ends once the restart credits are in, and a scan shift in test mode and both resets come before the render.
module long_idle_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cm_ref_pkg::*;

  localparam int IDLE_CYCLES = 4000;               // clk cycles after the reset release with no command and no fill
  localparam int SHIFT_CYCLES = 64;                // clk cycles with scan_en high in test mode
  localparam int CAPTURE_CYCLES = 4;               // clk cycles in test mode after scan_en falls
  localparam real SHIFT_HALF = 5.0;                // half the shift mode's 100 MHz period
  localparam int PICTURE_WIDTH = 96;
  localparam int PICTURE_HEIGHT = 64;
  localparam int BLOCK_WIDTH = 16;
  localparam int BLOCK_HEIGHT = 8;
  localparam real ORIGIN_X = 40.5;                 // the block straddles two tile columns and two tile rows
  localparam real ORIGIN_Y = 28.25;
  localparam int FILL_BEATS = 49;
  localparam real DRIVE_DELAY = 0.05;
  localparam real FCLK_HALF = 0.625;
  localparam longint CYCLE_LIMIT = 20000;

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

  int     errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL directed bench, cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // CLOCKS
  // A clock that is stopped finishes its high phase and stays low.
  real clk_half = 0.4444;
  real func_half = 0.4444;
  bit  clk_on = 1'b1;
  bit  fclk_on = 1'b1;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      func_half = text.atoreal() / 2.0;
    clk_half = func_half;
  end

  always #(clk_half) if (clk_on || clk) clk = ~clk;
  always #(FCLK_HALF) if (fclk_on || fclk) fclk = ~fclk;
  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk)
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
      $finish;
    end

  // A reset edge is moved off the edges of both clocks.
  task automatic off_grid();
    longint at;
    real now;
    @(negedge clk);
    now = $realtime;
    at = longint'(now * 1000.0) + 100;
    while (at % 625 == 0 || at % longint'(clk_half * 1000.0) == 0)
      at++;
    #(0.001 * (at - longint'(now * 1000.0)));
  endtask

  // CREDITS
  bit slot_free [TILE_SLOTS];
  bit epoch = 1'b0;
  int restarts = 0;
  int credits = 0;

  always @(posedge fclk) begin
    if (crd_valid === 1'b1) begin
      if (crd_data[7]) begin
        restarts++;
        epoch = crd_data[6];
        foreach (slot_free[s])
          slot_free[s] = 1'b1;
      end
      if (crd_data[5:4] != 2'b00)
        fail($sformatf("credit %h has bits 5:4 set", crd_data));
      slot_free[crd_data[3:0]] = 1'b1;
      credits++;
    end
  end

  // FILL PACKETS
  function automatic logic [127:0] beat_data(int slot, int tile, int beat);
    logic [127:0] data;
    int tx;
    int ty;
    int field;
    int line;
    data = '0;
    tx = tile / 128;
    ty = tile % 128;
    if (beat == 0) begin
      data[3:0] = 4'(slot);
      data[14:8] = 7'(tx);
      data[22:16] = 7'(ty);
      data[31:24] = 8'd0;                          // retires with render 0
      data[32] = epoch;
      return data;
    end
    field = (beat - 1) / 16;
    line = ((beat - 1) % 16) / 2;
    for (int n = 0; n < 12; n++)
      data[64 * (n / 6) + 10 * (n % 6) +: 10] =
        10'(sample(field, TILE_LINES * ty + line, TILE_WIDTH * tx + 12 * ((beat - 1) % 2) + n));
    return data;
  endfunction

  task automatic send_fill(int slot, int tile);
    for (int beat = 0; beat < FILL_BEATS; beat++) begin
      fill_tvalid = 1'b1;
      fill_tdata = beat_data(slot, tile, beat);
      fill_tlast = (beat == FILL_BEATS - 1);
      do
        @(posedge fclk);
      while (fill_tready !== 1'b1);
      #(DRIVE_DELAY);
    end
    fill_tvalid = 1'b0;
    fill_tlast = 1'b0;
  endtask

  task automatic send_fills();
    int slot;
    @(posedge fclk);
    #(DRIVE_DELAY);
    foreach (tile_list[n]) begin
      slot = -1;
      for (int s = TILE_SLOTS - 1; s >= 0; s--)
        if (slot_free[s])
          slot = s;
      if (slot < 0) begin
        fail("no free slot for a fill");
        return;
      end
      slot_free[slot] = 1'b0;
      send_fill(slot, tile_list[n]);
    end
  endtask

  // COMMANDS
  logic [63:0] command_word [$];

  function automatic void command(logic [63:0] word);
    command_word.push_back(word);
    void'(apply_command(word));
  endfunction

  task automatic send_commands();
    foreach (command_word[n]) begin
      cmd_valid = 1'b1;
      cmd_data = command_word[n];
      do
        @(posedge clk);
      while (cmd_ready !== 1'b1);
      #(DRIVE_DELAY);
    end
    cmd_valid = 1'b0;
  endtask

  // OUTPUT SCOREBOARD
  logic [15:0] expect_word [$];
  int          words = 0;
  bit          started = 1'b0;

  bit          in_test = 1'b0;                    // from the clocks' stop before test mode to the next reset release

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready && !in_test) begin
      if (!started)
        fail($sformatf("output word %h before the first command", out_data));
      else if (expect_word.size() == 0)
        fail($sformatf("output word %h when none is expected", out_data));
      else if (out_data !== expect_word[0])
        fail($sformatf("word %0d: expected %h, got %h", words, expect_word[0], out_data));
      if (expect_word.size() > 0)
        void'(expect_word.pop_front());
      words++;
    end
  end

  // SCAN SHIFT
  // The RTL has no scan chains (the layout stitches them), so after each shift edge the bench loads one register
  // under each of the five clock gates ahead of the leaf gates with new data, as a chain would.
  logic [39:0]  chain_table;
  logic [7:0]   chain_slot;
  logic [31:0]  chain_config;
  logic [15:0]  chain_ring;
  logic [128:0] chain_word;

  task automatic load_chains();
    chain_table = 40'({random32(), random32()});
    chain_slot = 8'(random32());
    chain_config = random32();
    chain_ring = 16'(random32());
    chain_word = 129'({random32(), random32(), random32(), random32(), random32()});
    force dut.u_coeff.vert_table[5] = chain_table;
    force dut.u_tiledir.next_q = chain_slot;
    force dut.u_cmd.origin_x_q = chain_config;
    force dut.u_outq.ring[0] = chain_ring;
    force dut.u_fill.fifo_q[0] = chain_word;
    #(DRIVE_DELAY);
    release dut.u_coeff.vert_table[5];
    release dut.u_tiledir.next_q;
    release dut.u_cmd.origin_x_q;
    release dut.u_outq.ring[0];
    release dut.u_fill.fifo_q[0];
  endtask

  // Both clocks stop low and test_mode rises; clk runs at the shift rate with scan_en high from its first edge and
  // new scan_in data every cycle, then with scan_en low. Both clocks stop low again, test_mode falls, and both
  // resets fall together, as the interface note asks before functional use; they are released by the program.
  task automatic scan_shift();
    in_test = 1'b1;
    @(negedge clk);
    clk_on = 1'b0;
    fclk_on = 1'b0;
    #(4 * FCLK_HALF);
    test_mode = 1'b1;
    #(DRIVE_DELAY);
    scan_en = 1'b1;
    scan_in = 16'(random32());
    clk_half = SHIFT_HALF;
    clk_on = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      scan_in = 16'(random32());
      load_chains();
    end
    scan_en = 1'b0;
    scan_in = '0;
    repeat (CAPTURE_CYCLES) @(posedge clk);
    @(negedge clk);
    clk_on = 1'b0;
    #(DRIVE_DELAY);
    test_mode = 1'b0;
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    frst_n = 1'b0;
    clk_half = func_half;
    clk_on = 1'b1;
    fclk_on = 1'b1;
  endtask

  // PROGRAM
  initial begin
    longint      release_cycle;
    longint      start_cycle;
    int          tiles;
    string       test = "long_idle";
    int unsigned seed = 1;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    if (test == "scan_shift")
      $display("test scan_shift, seed %0d, %0d shift cycles", seed, SHIFT_CYCLES);
    else if (test == "long_idle")
      $display("test long_idle, %0d idle cycles", IDLE_CYCLES);
    else begin
      $display("BENCH FAIL no test %s in this bench", test);
      $finish;
    end
    seed_random(1);
    make_pictures(PICTURE_WIDTH, PICTURE_HEIGHT, 1'b0, 1'b0);
    reset_registers();

    command(register_word('h06, {5'd0, 11'(PICTURE_HEIGHT - 1), 5'd0, 11'(PICTURE_WIDTH - 1)}));
    command(register_word('h07, 32'd0));
    command(register_word('h08, {12'd0, 4'd2, 3'd0, 13'd30}));
    for (int p = 0; p < 32; p++) begin
      command(coefficient_word(1'b0, p, catmull_rom_taps(p, 256)));
      command(coefficient_word(1'b1, p, catmull_rom_taps(p, 256)));
    end
    command(register_word('h00, to_fixed(ORIGIN_X)));
    command(register_word('h01, to_fixed(ORIGIN_Y)));
    command(register_word('h02, to_fixed(1.0)));
    command(register_word('h03, to_fixed(0.0)));
    command(register_word('h04, to_fixed(0.0)));
    command(register_word('h05, to_fixed(1.0)));
    command(render_word(BLOCK_WIDTH, BLOCK_HEIGHT));
    for (int n = 0; n < BLOCK_WIDTH * BLOCK_HEIGHT; n++)
      expect_word.push_back(output_word(pixel_x(n % BLOCK_WIDTH, n / BLOCK_WIDTH),
                                        pixel_y(n % BLOCK_WIDTH, n / BLOCK_WIDTH),
                                        n == BLOCK_WIDTH * BLOCK_HEIGHT - 1));
    tiles = render_tiles(BLOCK_WIDTH, BLOCK_HEIGHT);

    // RESET
    // Both resets fall together once, as after power-up.
    #0.1;
    rst_n = 1'b0;
    frst_n = 1'b0;
    repeat (30) @(posedge clk);
    off_grid();
    rst_n = 1'b1;
    frst_n = 1'b1;

    // IDLE
    // The stretch is counted from the first cycle in which the block is out of reset and shows cmd_ready.
    release_cycle = cycle;
    while (cmd_ready !== 1'b1 && cycle < release_cycle + 100)
      @(posedge clk);
    if (cmd_ready !== 1'b1) begin
      fail("cmd_ready did not rise within 100 cycles of the reset release");
      $finish;
    end
    release_cycle = cycle;
    if (test == "scan_shift") begin
      while (credits < TILE_SLOTS && cycle < release_cycle + 1000)
        @(posedge clk);
      repeat (10) @(posedge clk);
    end else
      repeat (IDLE_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    if (restarts != 1 || credits != TILE_SLOTS)
      fail($sformatf("%0d restarts and %0d credits during the idle stretch, expected 1 and %0d",
                     restarts, credits, TILE_SLOTS));

    // SHIFT AND SECOND RESET
    if (test == "scan_shift") begin
      seed_random(seed);
      scan_shift();
      repeat (30) @(posedge clk);
      restarts = 0;
      credits = 0;
      off_grid();
      rst_n = 1'b1;
      frst_n = 1'b1;
      in_test = 1'b0;
      release_cycle = cycle;
      while (cmd_ready !== 1'b1 && cycle < release_cycle + 100)
        @(posedge clk);
      if (cmd_ready !== 1'b1) begin
        fail("cmd_ready did not rise within 100 cycles of the release after the shift");
        $finish;
      end
      release_cycle = cycle;
      while (credits < TILE_SLOTS && cycle < release_cycle + 1000)
        @(posedge clk);
      repeat (10) @(posedge clk);
      #(DRIVE_DELAY);
      if (restarts != 1 || credits != TILE_SLOTS)
        fail($sformatf("%0d restarts and %0d credits after the release that followed the shift, expected 1 and %0d",
                       restarts, credits, TILE_SLOTS));
    end
    start_cycle = cycle;
    started = 1'b1;

    // RENDER
    fork
      send_commands();
      send_fills();
    join
    while (expect_word.size() > 0 && errors == 0)
      @(posedge clk);
    while (credits < TILE_SLOTS + tiles && errors == 0)
      @(posedge clk);
    repeat (100) @(posedge clk);

    $display("first command and fill after %0d idle cycles, %0d words, %0d tiles, %0d credits, %0d cycles",
             start_cycle - release_cycle, words, tiles, credits, cycle);
    if (words != BLOCK_WIDTH * BLOCK_HEIGHT)
      fail($sformatf("%0d words, expected %0d", words, BLOCK_WIDTH * BLOCK_HEIGHT));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test, errors);
    $finish;
  end

endmodule
