// Reference model of the image that the scan converter leaves in the frame buffer.
package psc_model_pkg;

  localparam int IMAGE_BEATS = 131072;
  localparam int TILES = 1024;
  localparam int SAMPLES_PER_SPOKE = 2048;

  localparam int ATAN [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                               652, 326, 163, 81, 41, 20, 10, 5};

  // STEP VECTOR

  function automatic void step_vector(input logic [11:0] azimuth, output int step_x, output int step_y);
    int x;
    int y;
    int z;
    int x_next;

    x = 39797;
    y = 0;
    z = int'({azimuth[9:0], 8'b0});
    for (int i = 0; i < 16; i++) begin
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - ATAN[i];
      end else begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + ATAN[i];
      end
      x = x_next;
    end

    case (azimuth[11:10])
      2'd0: begin step_x = y;  step_y = -x; end
      2'd1: begin step_x = x;  step_y = y;  end
      2'd2: begin step_x = -y; step_y = x;  end
      default: begin step_x = -x; step_y = -y; end
    endcase
  endfunction

  // SAMPLE POSITION

  // Returns 0 when the sample lies outside the image.
  function automatic bit sample_position(input int step_x, input int step_y, input int n,
                                         output int x, output int y);
    longint position_x;
    longint position_y;

    position_x = 64'sd33587200 + longint'(n) * longint'(step_x);
    position_y = 64'sd33587200 + longint'(n) * longint'(step_y);
    x = int'(position_x >>> 16);
    y = int'(position_y >>> 16);
    return (n < SAMPLES_PER_SPOKE) && (x >= 0) && (x < 1024) && (y >= 0) && (y < 1024);
  endfunction

  function automatic int span_of(input int n);
    return (n >> 8) > 3 ? 3 : (n >> 8);
  endfunction

  function automatic int tile_of(input int x, input int y);
    return ((y >> 5) << 5) | (x >> 5);
  endfunction

  // Beat index in the image: {tile, y[4:0], x[4:3]}, pixel x[2:0] in byte lane x[2:0].
  function automatic int beat_of(input int x, input int y);
    return (tile_of(x, y) << 7) | ((y & 31) << 2) | ((x >> 3) & 3);
  endfunction

  // IMAGE MODEL

  class psc_model;
    logic [63:0] image [IMAGE_BEATS];
    logic [7:0]  last [TILES];

    logic [7:0]  threshold;
    logic [7:0]  decay_step;

    logic [7:0]  scan;
    logic [11:0] previous;
    bit          have_previous;
    bit          rise;
    bit          in_spoke;
    int          step_x;
    int          step_y;
    int          next_sample;

    longint      headers;
    longint      samples;
    longint      samples_in_image;
    longint      entries;
    longint      scan_starts;
    longint      full_visits;            // first touches in a later scan than the tile's last
    int unsigned tile_entries [TILES];
    int unsigned tile_touches [TILES];

    function new();
      threshold = 8'h10;
      decay_step = 8'h01;
      headers = 0;
      samples = 0;
      samples_in_image = 0;
      entries = 0;
      scan_starts = 0;
      full_visits = 0;
      foreach (tile_entries[i]) begin
        tile_entries[i] = 0;
        tile_touches[i] = 0;
      end
      reset_core();
    endfunction

    // Core reset: the caller loads the image from the memory as it stands.
    function void reset_core();
      foreach (last[i]) last[i] = 8'd0;
      scan = 8'd0;
      previous = 12'd0;
      have_previous = 1'b0;
      rise = 1'b0;
      in_spoke = 1'b0;
      step_x = 0;
      step_y = 0;
      next_sample = 0;
    endfunction

    function void set_config(input logic [7:0] new_threshold, input logic [7:0] new_decay_step);
      threshold = new_threshold;
      decay_step = new_decay_step;
    endfunction

    function void copy_from(psc_model other);
      foreach (image[i]) image[i] = other.image[i];
      foreach (last[i]) last[i] = other.last[i];
      threshold = other.threshold;
      decay_step = other.decay_step;
      scan = other.scan;
      previous = other.previous;
      have_previous = other.have_previous;
      rise = other.rise;
      in_spoke = other.in_spoke;
      step_x = other.step_x;
      step_y = other.step_y;
      next_sample = other.next_sample;
    endfunction

    function logic [7:0] pixel(input int x, input int y);
      return image[beat_of(x, y)][8*(x & 7) +: 8];
    endfunction

    function void set_pixel(input int x, input int y, input logic [7:0] value);
      image[beat_of(x, y)][8*(x & 7) +: 8] = value;
    endfunction

    function void decay_tile(input int tile, input int amount);
      logic [63:0] word;
      int value;

      for (int beat = 0; beat < 128; beat++) begin
        word = image[(tile << 7) | beat];
        for (int lane = 0; lane < 8; lane++) begin
          value = int'(word[8*lane +: 8]) - amount;
          word[8*lane +: 8] = value < 0 ? 8'd0 : value[7:0];
        end
        image[(tile << 7) | beat] = word;
      end
    endfunction

    function void touch(input int tile);
      logic [7:0] elapsed;

      if (last[tile] != scan) begin
        elapsed = scan - last[tile];
        decay_tile(tile, int'(elapsed) * int'(decay_step));
        last[tile] = scan;
        full_visits++;
      end
    endfunction

    function void paint(input int x, input int y, input logic [7:0] value, input int span);
      int low;
      int high;
      int px;

      low = (x & 3) - span;
      high = (x & 3) + span;
      if (low < 0) low = 0;
      if (high > 3) high = 3;
      for (int lane = low; lane <= high; lane++) begin
        px = (x & ~3) | lane;
        if (pixel(px, y) < value) set_pixel(px, y, value);
      end
    endfunction

    function void sample(input int n, input logic [7:0] value);
      int x;
      int y;
      int tile;

      samples++;
      if (!sample_position(step_x, step_y, n, x, y)) return;
      samples_in_image++;
      tile = tile_of(x, y);
      tile_touches[tile]++;
      touch(tile);
      if (value >= threshold) begin
        paint(x, y, value, span_of(n));
        entries++;
        tile_entries[tile]++;
      end
    endfunction

    function void header(input logic [11:0] azimuth);
      int fall;

      headers++;
      if (have_previous) begin
        fall = int'(previous) - int'(azimuth);
        if (fall > 2048) begin
          if (rise) begin
            rise = 1'b0;
          end else begin
            scan++;
            scan_starts++;
          end
        end else if (-fall > 2048) begin
          rise = 1'b1;
        end
      end
      have_previous = 1'b1;
      previous = azimuth;
      step_vector(azimuth, step_x, step_y);
      next_sample = 0;
    endfunction

    // One beat accepted at the spoke port.
    function void beat(input bit first, input bit last_beat, input logic [15:0] data);
      if (first) begin
        header(data[11:0]);
        in_spoke = !last_beat;
        return;
      end
      if (!in_spoke) return;
      sample(next_sample, data[7:0]);
      sample(next_sample + 1, data[15:8]);
      next_sample += 2;
      if (last_beat) in_spoke = 1'b0;
    endfunction

    // The background walk as it stands once the design is idle.
    function void walk();
      logic [7:0] elapsed;

      for (int tile = 0; tile < TILES; tile++) begin
        elapsed = scan - last[tile];
        if (elapsed >= 8'd128) begin
          decay_tile(tile, int'(elapsed) * int'(decay_step));
          last[tile] = scan;
        end
      end
    endfunction
  endclass

endpackage
