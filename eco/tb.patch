diff --git a/tb/carmanah_mas_tb.sv b/tb/carmanah_mas_tb.sv
index 836f7d8..2ef8f10 100644
--- a/tb/carmanah_mas_tb.sv
+++ b/tb/carmanah_mas_tb.sv
@@ -18,6 +18,12 @@ module carmanah_mas_tb;
   localparam int LOADED_RENDERS = 46;              // renders that read every bank while one fill runs
   localparam real FCLK_HALF = 0.625;
   localparam logic [63:0] IGNORED_WORD = 64'h0a5c_3e11_7f00_0c4d;
+  localparam logic [31:0] CLIP_FULL = 32'h03ff_0000;        // reset value, 0 to 1023
+  localparam logic [31:0] CLIP_IGNORED_BITS = 32'hfc00_fc00;
+  localparam int IGNORED_ADDRESSES [8] = '{'h0a, 'h0b, 'h0d, 'h19, 'h29, 'h49, 'h89, 'he9};
+  // Contrast table taps, twice column xi less column xi - 1. Its samples reach 0
+  // and 1023 and most values between.
+  localparam logic [39:0] CONTRAST_TAPS = {10'h000, 10'h000, 10'h1ff, 10'h301};
 
   // slot states seen by the fabric
   localparam int SLOT_UNKNOWN = 0;
@@ -240,6 +246,9 @@ module carmanah_mas_tb;
   logic [31:0] expect_y [$];
   int          words_checked = 0;
   logic [15:0] blind_word [$];
+  int          expect_unlimited [$];              // sample before CLIP
+  int          render_clip_low [MAX_RENDERS];
+  int          render_clip_high [MAX_RENDERS];
 
   logic [63:0] model_queue [$];
   int          renders_pushed = 0;
@@ -311,6 +320,10 @@ module carmanah_mas_tb;
           push_command(coefficient_word(1'b0, p, random_taps()));
           push_command(coefficient_word(1'b1, p, random_taps()));
         end
+        3: begin
+          push_command(coefficient_word(1'b0, p, catmull_rom_taps(p, 256)));
+          push_command(coefficient_word(1'b1, p, CONTRAST_TAPS));
+        end
         default: begin
           push_command(coefficient_word(1'b0, p, catmull_rom_taps(p, 420)));
           push_command(coefficient_word(1'b1, p, catmull_rom_taps(p, 330)));
@@ -373,6 +386,8 @@ module carmanah_mas_tb;
       render_tile[index][n] = tile_list[n];
     render_lost[index] = 1'b0;
     render_version[index] = picture_version;
+    render_clip_low[index] = clip_low;
+    render_clip_high[index] = clip_high;
     render_first_cycle[index] = -1;
     render_last_cycle[index] = -1;
     render_pixels = width * height;
@@ -382,6 +397,7 @@ module carmanah_mas_tb;
       y = pixel_y(n % render_width, n / render_width);
       count_edge_rows(y);
       expect_word.push_back(output_word(x, y, n == render_pixels - 1));
+      expect_unlimited.push_back(unlimited_sample);
       expect_render.push_back(index);
       expect_pixel.push_back((n / render_width) * 32 + n % render_width);
       expect_x.push_back(x);
@@ -505,6 +521,69 @@ module carmanah_mas_tb;
   int          cmd_gap_percent = 0;
   int unsigned cmd_random = 32'h0000_4c31;
   int          fabric_quiet = 0;
+  logic [63:0] reset_word = IGNORED_WORD;         // held on the port through a compute reset
+  int          accepts_since_reset = 0;
+
+  // OUTPUT RANGE
+  // A CLIP write is counted with the words of earlier renders still owed when
+  // it is accepted. A watched render counts the words that another range would
+  // have given differently.
+  int          clip_writes = 0;
+  int          clip_writes_first = 0;               // first command after a compute reset
+  int          clip_ahead_last = 0;
+  int          clip_ahead_most = 0;
+  int          words_raised = 0;                    // sample raised to the low limit
+  int          words_lowered = 0;                   // sample lowered to the high limit
+  int          full_range_ends [2] = '{0, 0};       // samples 0 and 1023 delivered with the full range
+  bit          cuts_wanted = 1'b0;
+  int          watch_first = -1;
+  int          watch_last = -2;
+  int          watch_low = 0;
+  int          watch_high = 1023;
+  int          watch_changed = 0;
+
+  function automatic void clip_accepted();
+    int ahead;
+    ahead = 0;
+    foreach (expect_render[n]) begin
+      if (expect_render[n] >= renders_accepted)
+        break;
+      ahead++;
+    end
+    clip_writes++;
+    if (accepts_since_reset == 0)
+      clip_writes_first++;
+    clip_ahead_last = ahead;
+    if (ahead > clip_ahead_most)
+      clip_ahead_most = ahead;
+  endfunction
+
+  function automatic void count_range(int render, int sample_want, int unlimited);
+    if (sample_want > unlimited)
+      words_raised++;
+    else if (sample_want < unlimited)
+      words_lowered++;
+    if (render_clip_low[render] == 0 && render_clip_high[render] == 1023) begin
+      if (unlimited == 0)
+        full_range_ends[0]++;
+      if (unlimited == 1023)
+        full_range_ends[1]++;
+    end
+    if (render >= watch_first && render <= watch_last && limit_sample(unlimited, watch_low, watch_high) != sample_want)
+      watch_changed++;
+  endfunction
+
+  function automatic void watch_renders(int first, int last, int low, int high);
+    watch_first = first;
+    watch_last = last;
+    watch_low = low;
+    watch_high = high;
+    watch_changed = 0;
+  endfunction
+
+  function automatic int words_cut();
+    return words_raised + words_lowered;
+  endfunction
 
   function automatic bit gate_open(int gate, longint at);
     case (gate)
@@ -526,6 +605,9 @@ module carmanah_mas_tb;
         fail("command accepted while rst_n is low");
       if (cmd_data[63:60] == 4'd1)
         renders_accepted++;
+      if (cmd_data[63:60] == 4'd2 && cmd_data[55:48] == 8'h09)
+        clip_accepted();
+      accepts_since_reset++;
       if (cmd_measure)
         measure_accept = cycle;
       progress_cycle = cycle;
@@ -535,8 +617,9 @@ module carmanah_mas_tb;
     if (!rst_n) begin
       // A word waits on the port through the reset.
       present = 1'b1;
-      word = IGNORED_WORD;
+      word = reset_word;
       measure = 1'b0;
+      accepts_since_reset = 0;
     end else if (!present && command_word.size() > 0 && gate_open(command_gate[0], command_time[0])) begin
       cmd_random = xorshift32(cmd_random);
       if (cmd_random % 100 >= cmd_gap_percent) begin
@@ -586,6 +669,7 @@ module carmanah_mas_tb;
   function automatic void take_word(logic [15:0] word);
     int          render;
     int          pixel;
+    int          unlimited;
     logic [15:0] want;
     if (expect_word.size() == 0) begin
       fail($sformatf("output word %h when none is expected", word));
@@ -594,6 +678,9 @@ module carmanah_mas_tb;
     want = expect_word.pop_front();
     render = expect_render.pop_front();
     pixel = expect_pixel.pop_front();
+    unlimited = expect_unlimited.pop_front();
+    if (!render_blind[render])
+      count_range(render, int'(want[9:0]), unlimited);
     if (render_blind[render])
       blind_word.push_back(word);
     else if (word !== want)
@@ -1386,6 +1473,7 @@ module carmanah_mas_tb;
     expect_pixel.delete();
     expect_x.delete();
     expect_y.delete();
+    expect_unlimited.delete();
     command_word.delete();
     command_gate.delete();
     command_time.delete();
@@ -1431,6 +1519,9 @@ module carmanah_mas_tb;
     note("rst_n falls");
     lose_renders();
     model_call(5);
+    // the held word is taken first after the reset
+    if (reset_word != IGNORED_WORD)
+      model_queue.push_back(reset_word);
     // The restart of an earlier reset may still leave after this one falls.
     restart_budget = awaiting_restart ? 2 : 1;
   endtask
@@ -1505,6 +1596,12 @@ module carmanah_mas_tb;
              words_checked, render_total, packets_finished, bad_packets_sent, restarts_seen, cycle);
     $display("at most %0d ready cycles from a credit to the last word of its render, %0d output changes away from their clock edge",
              shown_cycles_most, late_changes);
+    $display("output range: %0d words cut by the limit (%0d raised to low, %0d lowered to high), %0d words at 0 and %0d at 1023 with the full range",
+             words_cut(), words_raised, words_lowered, full_range_ends[0], full_range_ends[1]);
+    $display("output range: %0d CLIP writes, %0d of them first after a compute reset, at most %0d words of earlier renders owed at one",
+             clip_writes, clip_writes_first, clip_ahead_most);
+    if (cuts_wanted && words_cut() == 0)
+      fail("output range: CLIP was written, but no word was cut by the limit");
     for (int r = 0; r < 2; r++) begin
       $display("reset moments %s: clk quarters %0d %0d %0d %0d, fclk quarters %0d %0d %0d %0d", r ? "frst_n" : "rst_n",
                moment_clk[r][0], moment_clk[r][1], moment_clk[r][2], moment_clk[r][3], moment_fclk[r][0],
@@ -1632,6 +1729,8 @@ module carmanah_mas_tb;
   task automatic test_comp_reset();
     int earlier;
     int words;
+    int cut;
+    int first;
     cycle_limit = 150000;
     pictures(256, 192, 1'b0, 1'b0);
     power_on();
@@ -1680,21 +1779,31 @@ module carmanah_mas_tb;
 
     // reset mid-render with fills running, and a fabric that takes three
     // cycles to act on the restart credit
+    // CLIP until the reset, full range after it
     gap_percent = 20;
     stale_after_restart = 1;
+    cuts_wanted = 1'b1;
     configure(256, 192, 0, 10, 3, 0);
+    seq_register('h09, clip_data(200, 900));
     blocks_rotated(100.0, 30.0, -20.0, 1.0, 16, 3, 2);
     words = words_checked;
+    cut = words_cut();
     while (words_checked < words + 700)
       @(posedge clk);
+    clip_needs(words_cut() > cut, "200 to 900 cut no word before the compute reset");
     earlier = restarts_seen;
     compute_reset_begin();
     #(RESET_HOLD);
     compute_reset_end();
     configure(256, 192, 0, 10, 3, 0);
+    first = renders_pushed;
     blocks_rotated(100.0, 30.0, -20.0, 1.0, 16, 3, 2);
+    watch_renders(first, renders_pushed - 1, 200, 900);
     wait_restart(earlier);
     wait_done();
+    $display("output range: %0d words after the compute reset lie outside the range written before it", watch_changed);
+    clip_needs(watch_changed > 0, "no word after the compute reset lies outside the range written before it");
+    watch_renders(-1, -2, 0, 1023);
     if (stale_after_restart != 0)
       fail("bench: no stale header after the restart credit");
     gap_percent = 0;
@@ -2284,6 +2393,8 @@ module carmanah_mas_tb;
   task automatic recovery_cases();
     int earlier;
     int finished;
+    int writes;
+    int first;
     while (!all_slots_free() || packet_active)
       @(posedge clk);
     configure(256, 192, 0, 24, 2, 0);
@@ -2325,13 +2436,17 @@ module carmanah_mas_tb;
     render(16, 8);
     while (!fabric_paused)
       @(posedge clk);
+    // CLIP write as the first command after the reset
     earlier = restarts_seen;
     finished = packets_finished;
+    writes = clip_writes_first;
+    reset_word = register_word('h09, clip_data(400, 600));
     compute_reset_begin();
     configure(256, 192, 0, 24, 2, 0);
     seq_map(0.0, 1.0);
     seq_origin(60.5, 100.25);
-    render(16, 8);
+    seq_render(16, 8, first);
+    watch_renders(first, first, 0, 1023);
     #(RESET_HOLD);
     compute_reset_end();
     stop_at_beat = 0;
@@ -2339,6 +2454,10 @@ module carmanah_mas_tb;
     if (packets_finished == finished)
       fail("bench: the packet cut at beat 20 was not taken through fill_tlast before the restart");
     wait_done();
+    reset_word = IGNORED_WORD;
+    clip_needs(clip_writes_first > writes, "the CLIP write was not the first command after the reset");
+    clip_needs(watch_changed > 0, "the CLIP write in the first cycle after the reset cut no word");
+    watch_renders(-1, -2, 0, 1023);
   endtask
 
   // TEST MODE
@@ -2448,6 +2567,234 @@ module carmanah_mas_tb;
     restart_budget = 0;
   endtask
 
+  // RANDOM OUTPUT RANGES
+  // Ranges come from a separate random stream, so the other draws of a run are
+  // unchanged. A range holds for one to three renders before the full range is
+  // written back, to keep most words unclipped for the filter checks.
+  int unsigned clip_random = 32'h0002_c11f;
+  int          clip_renders_left = 0;
+
+  function automatic int clip_draw(int low, int high);
+    clip_random = xorshift32(clip_random);
+    return low + int'(clip_random % unsigned'(high - low + 1));
+  endfunction
+
+  // bits outside both fields
+  function automatic logic [31:0] clip_junk();
+    clip_random = xorshift32(clip_random);
+    return clip_random[0] ? (clip_random & CLIP_IGNORED_BITS) : 32'd0;
+  endfunction
+
+  function automatic logic [31:0] random_clip_range(bit legal);
+    int kind;
+    int low;
+    int high;
+    kind = legal ? 0 : clip_draw(0, 15);
+    clip_renders_left = 1;
+    case (kind)
+      0, 1, 2, 3, 4, 5: begin
+        low = clip_draw(0, 128);
+        high = clip_draw(880, 1023);
+        clip_renders_left = clip_draw(1, 3);
+      end
+      6, 7, 8: begin
+        low = 0;
+        high = 1023;
+        clip_renders_left = 0;
+      end
+      9: begin
+        low = 0;
+        high = clip_draw(700, 1023);
+      end
+      10: begin
+        low = clip_draw(0, 300);
+        high = 1023;
+      end
+      11, 12: begin
+        low = clip_draw(150, 500);
+        high = clip_draw(low, 850);
+      end
+      13: begin
+        low = clip_draw(0, 1023);
+        high = low;
+      end
+      14: begin
+        high = clip_draw(0, 1022);
+        low = clip_draw(high + 1, 1023);
+      end
+      default: begin
+        low = 1023 * clip_draw(0, 1);
+        high = 1023 * clip_draw(0, 1);
+      end
+    endcase
+    return clip_data(low, high) | clip_junk();
+  endfunction
+
+  function automatic void random_clip_write(bit legal);
+    seq_register('h09, random_clip_range(legal));
+  endfunction
+
+  function automatic void clip_after_render();
+    if (clip_renders_left > 0) begin
+      clip_renders_left--;
+      if (clip_renders_left == 0)
+        seq_register('h09, CLIP_FULL | clip_junk());
+    end
+  endfunction
+
+  function automatic void clip_full();
+    seq_register('h09, CLIP_FULL);
+    clip_renders_left = 0;
+  endfunction
+
+  function automatic void clip_needs(bit seen, string what);
+    if (!seen)
+      fail({"bench: output range: ", what});
+  endfunction
+
+  // The blocks lie over the box of random samples, where the contrast table
+  // reaches 0 and 1023. CLIP still holds its reset value from the resets after
+  // test mode.
+  task automatic clip_cases();
+    int   first;
+    int   ahead;
+    int   writes;
+    int   raised;
+    int   lowered;
+    int   ends [2];
+    int   ranges [8][2];
+    int   low;
+    int   high;
+    int   steps;
+    real  x0;
+    real  y0;
+    while (!all_slots_free() || packet_active)
+      @(posedge clk);
+    cuts_wanted = 1'b1;
+    pictures(224, 176, 1'b0, 1'b0);
+    configure(224, 176, 0, 30, 2, 3);
+    seq_map(0.0, 1.0);
+    x0 = gen_box_x - 3.5;
+    y0 = gen_box_y + 0.25;
+
+    // reset range
+    ends = full_range_ends;
+    writes = clip_writes;
+    seq_origin(x0, y0);
+    render(32, 8);
+    seq_origin(x0 + 8.25, y0 + 6.5);
+    render(32, 8);
+    wait_done();
+    clip_needs(clip_writes == writes, "a CLIP write before the reset range case");
+    clip_needs(full_range_ends[0] > ends[0] && full_range_ends[1] > ends[1],
+               "no sample 0 or no sample 1023 with CLIP as reset");
+
+    // write between renders
+    raised = words_raised;
+    lowered = words_lowered;
+    seq_register('h09, clip_data(64, 940));
+    seq_origin(x0, y0);
+    render(32, 8);
+    seq_origin(x0 + 8.25, y0 + 6.5);
+    render(32, 8);
+    wait_done();
+    clip_needs(words_raised > raised && words_lowered > lowered, "64 to 940 cut no sample at one end");
+
+    // write queued behind a render in flight
+    // With out_ready low the render ahead still has words in the output queue
+    // when the write takes effect.
+    ready_mode = 3;
+    writes = clip_writes;
+    seq_origin(x0, y0);
+    seq_render(32, 8, first);
+    seq_register('h09, clip_data(300, 700));
+    seq_origin(x0 + 8.25, y0 + 6.5);
+    render(32, 8);
+    watch_renders(first, first, 300, 700);
+    while (clip_writes == writes)
+      @(posedge clk);
+    ahead = clip_ahead_last;
+    repeat (300) @(posedge clk);
+    ready_mode = 1;
+    wait_done();
+    ready_mode = 0;
+    $display("output range: a write queued behind %0d words in flight, %0d of them would have changed under it",
+             ahead, watch_changed);
+    clip_needs(ahead > 0 && watch_changed > 0, "the queued write found no word ahead that it would change");
+
+    // write behind a render in the filters
+    writes = clip_writes;
+    seq_origin(x0 + 2.5, y0 + 1.25);
+    seq_render(32, 8, first);
+    seq_register('h09, clip_data(64, 940));
+    seq_origin(x0 + 6.75, y0 + 4.5);
+    render(32, 8);
+    watch_renders(first, first, 64, 940);
+    wait_done();
+    clip_needs(clip_writes > writes && clip_ahead_last > 0 && watch_changed > 0,
+               "the write behind the render in the filters found no word that it would change");
+
+    // low above high, equal limits, limits at 0 and 1023
+    ranges = '{'{700, 300}, '{512, 512}, '{0, 940}, '{64, 1023}, '{0, 0}, '{1023, 1023}, '{1023, 0}, '{0, 1023}};
+    ready_mode = 1;
+    for (int n = 0; n < 8; n++) begin
+      seq_register('h09, clip_data(ranges[n][0], ranges[n][1]) | ((n % 2) ? CLIP_IGNORED_BITS : 32'd0));
+      seq_origin(x0 + 0.75 * n, y0 + 0.5 * (n % 4));
+      render(32, 8);
+    end
+    wait_done();
+    ready_mode = 0;
+
+    // limits one step inside delivered samples
+    // The footprint is rendered twice. The second time the low limit is one
+    // above an even sample of the first and the high limit one below an odd
+    // sample, which catches a compare that is off by one.
+    seq_origin(x0 + 1.5, y0 + 2.25);
+    seq_render(32, 8, first);
+    while (render_total <= first)
+      @(posedge clk);
+    low = -1;
+    high = -1;
+    foreach (expect_render[n])
+      if (expect_render[n] == first) begin
+        if (expect_unlimited[n] % 2 == 0 && expect_unlimited[n] >= 24 && (low < 0 || expect_unlimited[n] < low))
+          low = expect_unlimited[n];
+        if (expect_unlimited[n] % 2 == 1 && expect_unlimited[n] <= 1000 && expect_unlimited[n] > high)
+          high = expect_unlimited[n];
+      end
+    clip_needs(low >= 0 && high > low + 2, "no even sample and odd sample above it for the limit steps");
+    steps = 0;
+    foreach (expect_render[n])
+      if (expect_render[n] == first && (expect_unlimited[n] == low || expect_unlimited[n] == high))
+        steps++;
+    seq_register('h09, clip_data(low + 1, high - 1));
+    seq_origin(x0 + 1.5, y0 + 2.25);
+    render(32, 8);
+    wait_done();
+    $display("output range: limits %0d and %0d, %0d words one step outside them", low + 1, high - 1, steps);
+
+    // ignored addresses near CLIP
+    // The list also holds the addresses that share CLIP's low five bits.
+    seq_register('h09, clip_data(64, 940));
+    for (int n = 0; n < 8; n++)
+      seq_register(IGNORED_ADDRESSES[n], clip_data(333, 333) | CLIP_IGNORED_BITS);
+    seq_origin(x0, y0);
+    seq_render(32, 8, first);
+    watch_renders(first, first, 333, 333);
+    wait_done();
+    clip_needs(watch_changed > 0, "the render behind the ignored writes would look the same under them");
+
+    // full range written back
+    ends = full_range_ends;
+    clip_full();
+    seq_origin(x0, y0);
+    render(32, 8);
+    wait_done();
+    clip_needs(full_range_ends[0] > ends[0] && full_range_ends[1] > ends[1],
+               "no sample 0 or no sample 1023 after the full range was written");
+    watch_renders(-1, -2, 0, 1023);
+  endtask
+
   function automatic void random_configuration_writes();
     int choice;
     int count;
@@ -2505,8 +2852,45 @@ module carmanah_mas_tb;
         end
       endcase
     end
+    if (clip_draw(0, 1) == 0)
+      random_clip_write(1'b0);
   endfunction
 
+  // A write to an unused address is dropped in one cycle and waits for no
+  // pixel, so the render behind it follows the render ahead as closely as
+  // with no write. A decode that took it for a picture register would hold it
+  // until the filters drain, which changes no word, only this gap.
+  task automatic ignored_write_gaps();
+    int     renders [11];
+    longint gaps [11];
+    longint reference;
+    longint most;
+    seq_map(0.0, 1.0);
+    seq_origin(gen_box_x - 3.5, gen_box_y + 0.25);
+
+    // warm-up, reference pair, then one ignored write before each render
+    for (int n = 0; n < 11; n++) begin
+      if (n >= 3)
+        seq_register(IGNORED_ADDRESSES[n - 3], clip_data(333, 333) | CLIP_IGNORED_BITS);
+      seq_render(32, 8, renders[n]);
+    end
+    wait_done();
+
+    for (int n = 1; n < 11; n++)
+      gaps[n] = render_first_cycle[renders[n]] - render_last_cycle[renders[n - 1]];
+    reference = gaps[2];
+    most = 0;
+    for (int n = 3; n < 11; n++) begin
+      if (gaps[n] > most)
+        most = gaps[n];
+      if (gaps[n] > reference + 1)
+        fail($sformatf("render %0d behind a write to 0x%02h came %0d cycles after the render ahead, %0d with no write",
+                       renders[n], IGNORED_ADDRESSES[n - 3], gaps[n], reference));
+    end
+    $display("ignored writes: %0d cycles from the last word of a render to the first of the next, at most %0d with a write between",
+             reference, most);
+  endtask
+
   task automatic test_config();
     int count;
     int earlier;
@@ -2529,11 +2913,13 @@ module carmanah_mas_tb;
       value[3] = random_range(0, 3);
       seq_origin(value[0] + 0.125 * value[1], value[2] + 0.25 * value[3]);
       render_fitting(16, 8);
+      clip_after_render();
       if (n % 4 != 3)
         random_configuration_writes();
     end
     wait_done();
     ready_mode = 0;
+    clip_full();
     inject(PACKET_PASSED, -1, render_total - 1 - base_render);
 
     // still picture, both parities, walked down the field lines
@@ -2575,6 +2961,8 @@ module carmanah_mas_tb;
 
     test_mode_renders();
     picture_changes();
+    clip_cases();
+    ignored_write_gaps();
     finish_run();
   endtask
 
@@ -2590,6 +2978,8 @@ module carmanah_mas_tb;
     int count;
     int words;
     int earlier;
+    int clip_low_first;
+    int clip_high_first;
     real angle;
     real scale;
     real shear;
@@ -2614,6 +3004,12 @@ module carmanah_mas_tb;
     end
     kind = random_range(0, 2);
     configure(width, height, field, level, right_shift, kind);
+    // range for the first renders
+    cuts_wanted = 1'b1;
+    clip_low_first = clip_draw(100, 200);
+    clip_high_first = clip_draw(800, 900);
+    seq_register('h09, clip_data(clip_low_first, clip_high_first));
+    clip_renders_left = 2;
     ready_mode = random_range(0, 2);
     gap_percent = random_range(0, 40);
     cmd_gap_percent = random_range(0, 30);
@@ -2635,6 +3031,7 @@ module carmanah_mas_tb;
         value[0] = random_range(1, 32);
         value[1] = random_range(1, 32);
         render_fitting(value[0], value[1]);
+        clip_after_render();
         if (random_range(0, 5) == 0)
           random_configuration_writes();
       end
@@ -2649,6 +3046,9 @@ module carmanah_mas_tb;
       earlier = restarts_seen;
       if (random_range(0, 1) == 0) begin
         stale_after_restart = random_range(0, 1);
+        // CLIP write as the first command after some resets
+        if (clip_draw(0, 1) == 0)
+          reset_word = register_word('h09, random_clip_range(1'b1));
         compute_reset_begin();
         #(RESET_HOLD + 0.1 * random_range(0, 60));
         compute_reset_end();
@@ -2656,8 +3056,17 @@ module carmanah_mas_tb;
       end else
         fabric_reset(random_range(0, 8));
       wait_restart(earlier);
+      reset_word = IGNORED_WORD;
     end
     wait_done();
+
+    // narrow range if nothing was cut
+    if (words_cut() == 0) begin
+      seq_register('h09, clip_data(400, 600));
+      render_fitting(16, 8);
+      clip_full();
+      wait_done();
+    end
     finish_run();
   endtask
 
@@ -2671,6 +3080,7 @@ module carmanah_mas_tb;
     cmd_random = xorshift32(seed + 17);
     out_random = xorshift32(seed + 29);
     fabric_random = xorshift32(seed + 43);
+    clip_random = xorshift32(seed + 61);
     for (int s = 0; s < TILE_SLOTS; s++) begin
       slot_state[s] = SLOT_UNKNOWN;
       slot_tile[s] = 0;
diff --git a/tb/cm_ref_pkg.sv b/tb/cm_ref_pkg.sv
index aceaa5e..283a1c0 100644
--- a/tb/cm_ref_pkg.sv
+++ b/tb/cm_ref_pkg.sv
@@ -27,6 +27,8 @@ package cm_ref_pkg;
   int          parity;
   int          threshold;
   int          shift;
+  int          clip_low;
+  int          clip_high;
   int          coef_v [32][4];
   int          coef_h [32][HTAPS];
 
@@ -112,6 +114,8 @@ package cm_ref_pkg;
     parity = 0;
     threshold = 0;
     shift = 0;
+    clip_low = 0;                          // full range
+    clip_high = 1023;
     for (int p = 0; p < 32; p++) begin
       for (int t = 0; t < 4; t++)
         coef_v[p][t] = 0;
@@ -137,6 +141,10 @@ package cm_ref_pkg;
         threshold = int'(data[12:0]);
         shift = int'(data[19:16]);
       end
+      'h09: begin
+        clip_low = int'(data[9:0]);
+        clip_high = int'(data[25:16]);
+      end
       default: ;
     endcase
   endfunction
@@ -268,6 +276,20 @@ package cm_ref_pkg;
     return value;
   endfunction
 
+  // OUTPUT RANGE
+  // With low above high every sample is low.
+  function automatic int limit_sample(int value, int low, int high);
+    int limited;
+    limited = (value > high) ? high : value;
+    return (limited < low) ? low : limited;
+  endfunction
+
+  function automatic logic [31:0] clip_data(int low, int high);
+    return {6'd0, 10'(high), 6'd0, 10'(low)};
+  endfunction
+
+  int          unlimited_sample;               // sample of the last output word before CLIP
+
   // OUTPUT WORD
   function automatic logic [15:0] output_word(logic [31:0] x, logic [31:0] y, bit last);
     int xi;
@@ -300,6 +322,8 @@ package cm_ref_pkg;
     for (int t = 0; t < HTAPS; t++)
       sum += coef_h[px][t] * col_value[t];
     value = clip((sum + 128) >>> 8);
+    unlimited_sample = value;
+    value = limit_sample(value, clip_low, clip_high);
     outside = ($signed(x) < 0) || (xi > pic_width - 1) || ($signed(y) < 0) || (yi > pic_height - 1);
     word[9:0] = 10'(value);
     word[13:10] = (k > 15) ? 4'd15 : 4'(k);
