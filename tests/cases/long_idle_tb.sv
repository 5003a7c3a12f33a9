// Directed testbench: a long quiet stretch after reset, then one small render.
module long_idle_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cm_ref_pkg::*;

  localparam int IDLE_CYCLES = 4000;               // clk cycles after the reset release with no command and no fill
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
    $display("BENCH FAIL long_idle, cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // CLOCKS
  real clk_half = 0.4444;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      clk_half = text.atoreal() / 2.0;
  end

  always #(clk_half) clk = ~clk;
  always #(FCLK_HALF) fclk = ~fclk;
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

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready) begin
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

  // PROGRAM
  initial begin
    longint release_cycle;
    longint start_cycle;
    int     tiles;

    $display("test long_idle, %0d idle cycles", IDLE_CYCLES);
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
    repeat (IDLE_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    if (restarts != 1 || credits != TILE_SLOTS)
      fail($sformatf("%0d restarts and %0d credits during the idle stretch, expected 1 and %0d",
                     restarts, credits, TILE_SLOTS));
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
      $display("BENCH FAIL long_idle: %0d errors", errors);
    $finish;
  end

endmodule
