// Reference model of Carmanah-MAS, bit-exact to the interface note.
package cm_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int HTAPS = 4;
  localparam int SOURCE_WIDTH = 1024;      // columns held by the model
  localparam int SOURCE_LINES = 256;       // field lines held by the model
  localparam int TILE_WIDTH = 24;
  localparam int TILE_LINES = 8;
  localparam int TILE_SLOTS = 16;
  localparam int TILE_CODES = 86 * 128;
  localparam int FIELD_N = 0;
  localparam int FIELD_PREVIOUS = 1;
  localparam int FIELD_NEXT = 2;

  // REGISTERS
  logic [31:0] origin_x;
  logic [31:0] origin_y;
  logic [31:0] step_x_pixel;
  logic [31:0] step_y_pixel;
  logic [31:0] step_x_line;
  logic [31:0] step_y_line;
  int          pic_width;
  int          pic_height;
  int          parity;
  int          threshold;
  int          shift;
  int          coef_v [32][4];
  int          coef_h [32][HTAPS];

  // SOURCE FIELDS
  logic [9:0]  source [3][SOURCE_LINES][SOURCE_WIDTH];
  int          picture_version = 0;      // 0 is the source as made, others change every sample

  // TILE LIST OF THE LAST WALK
  int          tile_list [$];
  bit          tile_seen [TILE_CODES];

  // PROGRAM RANDOM NUMBERS
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned xorshift32(int unsigned value);
    int unsigned next;
    next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = (seed + 1) * 32'h9e37_79b9;
    if (random_state == 0)
      random_state = 32'h1234_5678;
    repeat (8) random_state = xorshift32(random_state);
  endfunction

  function automatic int unsigned random32();
    random_state = xorshift32(random_state);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = unsigned'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  function automatic int hash3(int a, int b, int c);
    int unsigned h;
    h = unsigned'(a) * 32'd73856093 ^ unsigned'(b) * 32'd19349663 ^ unsigned'(c) * 32'd83492791;
    h = (h ^ (h >> 13)) * 32'd1274126177;
    h = h ^ (h >> 16);
    return int'(h & 32'h7fff_ffff);
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // A later picture is the source of version 0 under a mask whose bit 0
  // alternates, so every sample changes from one version to the next. The
  // mask is the same in all three fields, so a still region stays still.
  function automatic int version_mask(int version, int line, int column);
    if (version == 0)
      return 0;
    return (hash3(column, line, 40 + version) & 'h3fe) | (version & 1);
  endfunction

  function automatic int sample(int field, int line, int column);
    if (line < 0 || line >= SOURCE_LINES || column < 0 || column >= SOURCE_WIDTH)
      return 'h2a5;
    return int'(source[field][line][column]) ^ version_mask(picture_version, line, column);
  endfunction

  // CONFIGURATION
  function automatic void reset_registers();
    origin_x = '0;
    origin_y = '0;
    step_x_pixel = '0;
    step_y_pixel = '0;
    step_x_line = '0;
    step_y_line = '0;
    pic_width = 1;
    pic_height = 1;
    parity = 0;
    threshold = 0;
    shift = 0;
    for (int p = 0; p < 32; p++) begin
      for (int t = 0; t < 4; t++)
        coef_v[p][t] = 0;
      for (int t = 0; t < HTAPS; t++)
        coef_h[p][t] = 0;
    end
  endfunction

  function automatic void write_register(int address, logic [31:0] data);
    case (address)
      'h00: origin_x = data;
      'h01: origin_y = data;
      'h02: step_x_pixel = data;
      'h03: step_y_pixel = data;
      'h04: step_x_line = data;
      'h05: step_y_line = data;
      'h06: begin
        pic_width = int'(data[10:0]) + 1;
        pic_height = int'(data[26:16]) + 1;
      end
      'h07: parity = int'(data[0]);
      'h08: begin
        threshold = int'(data[12:0]);
        shift = int'(data[19:16]);
      end
      default: ;
    endcase
  endfunction

  function automatic void write_coefficients(bit axis, int phase, logic [39:0] taps);
    logic signed [9:0] value;
    for (int t = 0; t < 4; t++) begin
      value = taps[10*t +: 10];
      if (!axis)
        coef_v[phase][t] = int'(value);
      else if (t < HTAPS)
        coef_h[phase][t] = int'(value);
    end
  endfunction

  function automatic int apply_command(logic [63:0] word);
    case (word[63:60])
      4'd2: write_register(int'(word[55:48]), word[31:0]);
      4'd3: write_coefficients(word[56], int'(word[52:48]), word[39:0]);
      default: ;
    endcase
    return int'(word[63:60]);
  endfunction

  // COMMAND WORDS
  function automatic logic [63:0] render_word(int width, int height);
    logic [63:0] word;
    word = '0;
    word[63:60] = 4'd1;
    word[4:0] = 5'(width - 1);
    word[12:8] = 5'(height - 1);
    return word;
  endfunction

  function automatic logic [63:0] register_word(int address, logic [31:0] data);
    logic [63:0] word;
    word = '0;
    word[63:60] = 4'd2;
    word[55:48] = 8'(address);
    word[31:0] = data;
    return word;
  endfunction

  function automatic logic [63:0] coefficient_word(bit axis, int phase, logic [39:0] taps);
    logic [63:0] word;
    word = '0;
    word[63:60] = 4'd3;
    word[56] = axis;
    word[52:48] = 5'(phase);
    word[39:0] = taps;
    return word;
  endfunction

  // COORDINATES
  function automatic logic [31:0] pixel_x(int i, int j);
    return origin_x + 32'(i) * step_x_pixel + 32'(j) * step_x_line;
  endfunction

  function automatic logic [31:0] pixel_y(int i, int j);
    return origin_y + 32'(i) * step_y_pixel + 32'(j) * step_y_line;
  endfunction

  function automatic logic [31:0] to_fixed(real value);
    longint scaled;
    scaled = longint'($floor(value * 65536.0 + 0.5));
    return scaled[31:0];
  endfunction

  function automatic int column_of(int xi, int t);
    return clamp(xi - (HTAPS / 2 - 1) + t, 0, pic_width - 1);
  endfunction

  function automatic int field_line(int line);
    return clamp(line, 0, pic_height / 2 - 1);
  endfunction

  // BLEND FACTOR
  function automatic int blend_factor(int xi, int yi);
    int s;
    int s1;
    int g;
    int sad;
    int k;
    int line;
    int column;
    s = yi - 1;
    s1 = ((s & 1) != parity) ? s : s + 1;
    g = s1 >>> 1;
    sad = 0;
    for (int m = 0; m < 2; m++) begin
      line = field_line(g + m);
      for (int t = 0; t < HTAPS; t++) begin
        column = column_of(xi, t);
        if (sample(FIELD_PREVIOUS, line, column) >= sample(FIELD_NEXT, line, column))
          sad += sample(FIELD_PREVIOUS, line, column) - sample(FIELD_NEXT, line, column);
        else
          sad += sample(FIELD_NEXT, line, column) - sample(FIELD_PREVIOUS, line, column);
      end
    end
    k = sad - threshold;
    if (k < 0)
      k = 0;
    k = k >>> shift;
    if (k > 16)
      k = 16;
    return k;
  endfunction

  // ROW VALUE
  function automatic int row_value(int r, int column, int k);
    int a;
    int b;
    int spatial;
    int temporal;
    if ((r & 1) == parity)
      return sample(FIELD_N, r >>> 1, column);
    a = sample(FIELD_N, field_line((r - 1) >>> 1), column);
    b = sample(FIELD_N, field_line((r + 1) >>> 1), column);
    spatial = (a + b + 1) >>> 1;
    temporal = (sample(FIELD_PREVIOUS, r >>> 1, column) + sample(FIELD_NEXT, r >>> 1, column) + 1) >>> 1;
    return (k * spatial + (16 - k) * temporal + 8) >>> 4;
  endfunction

  function automatic int clip(int value);
    if (value < 0)
      return 0;
    if (value > 1023)
      return 1023;
    return value;
  endfunction

  // OUTPUT WORD
  function automatic logic [15:0] output_word(logic [31:0] x, logic [31:0] y, bit last);
    int xi;
    int yi;
    int px;
    int py;
    int k;
    int r;
    int column;
    int sum;
    int col_value [HTAPS];
    int value;
    bit outside;
    logic [15:0] word;
    xi = $signed(x) >>> 16;
    yi = $signed(y) >>> 16;
    px = int'(x[15:11]);
    py = int'(y[15:11]);
    k = blend_factor(xi, yi);
    for (int t = 0; t < HTAPS; t++) begin
      column = column_of(xi, t);
      sum = 0;
      for (int row = 0; row < 4; row++) begin
        r = clamp(yi - 1 + row, 0, pic_height - 1);
        sum += coef_v[py][row] * row_value(r, column, k);
      end
      col_value[t] = clip((sum + 128) >>> 8);
    end
    sum = 0;
    for (int t = 0; t < HTAPS; t++)
      sum += coef_h[px][t] * col_value[t];
    value = clip((sum + 128) >>> 8);
    outside = ($signed(x) < 0) || (xi > pic_width - 1) || ($signed(y) < 0) || (yi > pic_height - 1);
    word[9:0] = 10'(value);
    word[13:10] = (k > 15) ? 4'd15 : 4'(k);
    word[14] = last;
    word[15] = outside;
    return word;
  endfunction

  // TILES OF ONE PIXEL
  // The line range is the union of the lines that the arithmetic reads and of
  // the three field n lines around the footprint, so that the fill list never
  // misses a tile that the block may ask for at a picture edge.
  function automatic void pixel_tiles(logic [31:0] x, logic [31:0] y,
                                      output int tx_low, output int tx_high,
                                      output int ty_low, output int ty_high);
    int xi;
    int yi;
    int s;
    int s1;
    int g;
    int h;
    int r;
    int low;
    int high;
    int line;
    xi = $signed(x) >>> 16;
    yi = $signed(y) >>> 16;
    s = yi - 1;
    s1 = ((s & 1) != parity) ? s : s + 1;
    g = s1 >>> 1;
    h = (s - ((s - parity) & 1)) >>> 1;
    low = field_line(g);
    high = field_line(g + 1);
    for (int j = 0; j < 3; j++) begin
      line = field_line(h + j);
      low = (line < low) ? line : low;
      high = (line > high) ? line : high;
    end
    for (int row = 0; row < 4; row++) begin
      r = clamp(yi - 1 + row, 0, pic_height - 1);
      for (int j = -1; j <= 1; j++) begin
        line = field_line((r + j) >>> 1);
        low = (line < low) ? line : low;
        high = (line > high) ? line : high;
      end
    end
    tx_low = column_of(xi, 0) / TILE_WIDTH;
    tx_high = column_of(xi, HTAPS - 1) / TILE_WIDTH;
    ty_low = low / TILE_LINES;
    ty_high = high / TILE_LINES;
  endfunction

  function automatic int tile_code(int tx, int ty);
    return tx * 128 + ty;
  endfunction

  // TILES OF ONE RENDER, IN ORDER OF FIRST USE
  function automatic int render_tiles(int width, int height);
    int tx_low;
    int tx_high;
    int ty_low;
    int ty_high;
    int code;
    foreach (tile_list[n])
      tile_seen[tile_list[n]] = 1'b0;
    tile_list.delete();
    // One flat loop, because the simulator unrolls short nested loops.
    for (int n = 0; n < width * height; n++) begin
      pixel_tiles(pixel_x(n % width, n / width), pixel_y(n % width, n / width),
                  tx_low, tx_high, ty_low, ty_high);
      for (int corner = 0; corner < 4; corner++) begin
        code = tile_code(corner[0] ? tx_high : tx_low, corner[1] ? ty_high : ty_low);
        if (!tile_seen[code]) begin
          tile_seen[code] = 1'b1;
          tile_list.push_back(code);
        end
      end
    end
    return tile_list.size();
  endfunction

  // TILE COUNT OF A BLOCK UNDER AN AFFINE MAP
  function automatic int block_tile_count(real x0, real y0, real angle_deg, real scale,
                                          int width, int height);
    logic [31:0] saved [6];
    real radians;
    int count;
    saved[0] = origin_x;
    saved[1] = origin_y;
    saved[2] = step_x_pixel;
    saved[3] = step_y_pixel;
    saved[4] = step_x_line;
    saved[5] = step_y_line;
    radians = angle_deg * 3.14159265358979 / 180.0;
    origin_x = to_fixed(x0);
    origin_y = to_fixed(y0);
    step_x_pixel = to_fixed(scale * $cos(radians));
    step_y_pixel = to_fixed(scale * $sin(radians));
    step_x_line = to_fixed(-scale * $sin(radians));
    step_y_line = to_fixed(scale * $cos(radians));
    count = render_tiles(width, height);
    origin_x = saved[0];
    origin_y = saved[1];
    step_x_pixel = saved[2];
    step_y_pixel = saved[3];
    step_x_line = saved[4];
    step_y_line = saved[5];
    return count;
  endfunction

  // COEFFICIENTS
  function automatic int catmull_rom(int phase, int tap);
    real f;
    real w;
    f = phase / 32.0;
    case (tap)
      0: w = (-f * f * f + 2.0 * f * f - f) / 2.0;
      1: w = (3.0 * f * f * f - 5.0 * f * f + 2.0) / 2.0;
      2: w = (-3.0 * f * f * f + 4.0 * f * f + f) / 2.0;
      default: w = (f * f * f - f * f) / 2.0;
    endcase
    w = w * 256.0;
    return (w >= 0.0) ? int'($floor(w + 0.5)) : -int'($floor(-w + 0.5));
  endfunction

  function automatic logic [39:0] catmull_rom_taps(int phase, int gain);
    int value [4];
    logic [39:0] taps;
    for (int t = 0; t < 4; t++)
      value[t] = catmull_rom(phase, t);
    value[1] = 256 - value[0] - value[2] - value[3];
    for (int t = 0; t < 4; t++)
      taps[10*t +: 10] = 10'(clamp(value[t] * gain / 256, -512, 511));
    return taps;
  endfunction

  function automatic logic [39:0] random_taps();
    logic [39:0] taps;
    for (int t = 0; t < 4; t++)
      taps[10*t +: 10] = 10'(random_range(-512, 511));
    return taps;
  endfunction

  // SOURCE PICTURES
  int gen_box_x;
  int gen_box_y;
  int gen_box_width;
  int gen_box_height;
  int gen_box_speed;
  int gen_noise_x;
  int gen_noise_width;
  int gen_noise_mask;
  int gen_stripe;
  int gen_edge_x;

  function automatic int picture_value(int column, int line, int moment);
    int value;
    int box_left;
    value = (column * 5 + line * 3) % 640 + 120;
    if (((column + 2 * line) / gen_stripe) % 2 == 1)
      value += 170;
    if (column > gen_edge_x && line < 3 * gen_edge_x / 2)
      value = 1023 - value / 2;
    value += hash3(column, line, 1) % 48;
    box_left = gen_box_x + moment * gen_box_speed;
    if (column >= box_left && column < box_left + gen_box_width &&
        line >= gen_box_y && line < gen_box_y + gen_box_height)
      value = 150 + hash3(column - moment * gen_box_speed, line, 7) % 700;
    if (column >= gen_noise_x && column < gen_noise_x + gen_noise_width)
      value += hash3(column, line, moment + 5) & gen_noise_mask;
    return clamp(value, 0, 1023);
  endfunction

  // The fields are generated with field n on even frame lines; the FIELD
  // register only changes how the block reads them.
  // A noisy picture has temporal noise over its whole width, so that the
  // motion sums and the blend see every bit.
  function automatic void make_pictures(int width, int height, bit still, bit noisy);
    int lines;
    lines = height / 2;
    picture_version = 0;
    gen_box_x = random_range(width / 8, width / 2);
    gen_box_y = random_range(height / 8, height / 2);
    gen_box_width = random_range(12, 40);
    gen_box_height = random_range(10, 40);
    gen_box_speed = random_range(2, 9);
    gen_noise_x = random_range(0, width / 2);
    gen_noise_width = random_range(20, 60);
    gen_noise_mask = still ? 0 : random_range(1, 4) * 16 - 1;
    gen_stripe = random_range(5, 13);
    gen_edge_x = random_range(width / 4, 3 * width / 4);
    if (still)
      gen_box_speed = 0;
    if (noisy) begin
      gen_noise_x = 0;
      gen_noise_width = width + TILE_WIDTH;
      gen_noise_mask = 255;
    end
    for (int f = 0; f < SOURCE_LINES; f++) begin
      for (int c = 0; c < SOURCE_WIDTH; c++) begin
        if (f < lines + TILE_LINES && c < width + TILE_WIDTH) begin
          source[FIELD_N][f][c] = 10'(picture_value(c, 2 * f, 0));
          source[FIELD_PREVIOUS][f][c] = 10'(picture_value(c, 2 * f + 1, -1));
          source[FIELD_NEXT][f][c] = 10'(picture_value(c, 2 * f + 1, 1));
        end else begin
          source[FIELD_N][f][c] = 10'(hash3(c, f, 11));
          source[FIELD_PREVIOUS][f][c] = 10'(hash3(c, f, 12));
          source[FIELD_NEXT][f][c] = 10'(hash3(c, f, 13));
        end
      end
    end
  endfunction

  // A new field under the same tile positions: every sample changes.
  function automatic void invert_source();
    for (int n = 0; n < 3 * SOURCE_LINES * SOURCE_WIDTH; n++)
      source[n / (SOURCE_LINES * SOURCE_WIDTH)][(n / SOURCE_WIDTH) % SOURCE_LINES][n % SOURCE_WIDTH] =
        ~source[n / (SOURCE_LINES * SOURCE_WIDTH)][(n / SOURCE_WIDTH) % SOURCE_LINES][n % SOURCE_WIDTH];
  endfunction

  // A region of the picture where fields n-1 and n+1 are equal.
  function automatic void make_still(int column_low, int column_high, int line_low, int line_high);
    for (int f = line_low; f <= line_high; f++)
      for (int c = column_low; c <= column_high; c++)
        source[FIELD_NEXT][f][c] = source[FIELD_PREVIOUS][f][c];
  endfunction

endpackage
