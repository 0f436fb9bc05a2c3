// Closed-bin intake, tile ages, background walk and descriptor dispatch to the engines.
module psc_scheduler_dispatch (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic [7:0]            scan,
  output logic                  clear_done,
  output logic                  scan_hold,       // a scan may not start: the walk is behind

  output logic [9:0]            probe_tile,
  input  logic                  probe_hit,       // the tile has a bin on its way
  input  logic [7:0]            probe_scan,

  input  logic                  close_valid,
  output logic                  close_ready,
  input  logic [9:0]            close_tile,
  input  logic [7:0]            close_scan,
  input  logic [7:0]            close_count0,
  input  logic [7:0]            close_count1,

  output logic                  age_csb0,
  output logic                  age_web0,
  output logic [9:0]            age_addr0,
  output logic [7:0]            age_din0,
  output logic                  age_csb1,
  output logic [9:0]            age_addr1,
  input  logic [7:0]            age_dout1,

  output logic [3:0]            desc_valid,
  input  logic [3:0]            desc_ready,
  output logic [9:0]            desc_tile,
  output logic                  desc_buffer,
  output logic                  desc_full,
  output logic [7:0]            desc_elapsed,
  output logic                  desc_from_bin,   // counts and mask come from the head bin

  input  logic [3:0]            done_valid,
  input  logic [3:0]            done_buffer,
  input  logic [3:0][9:0]       done_tile,

  output logic [3:0][1:0][9:0]  buffer_tile,
  input  logic [3:0][1:0]       write_pending,

  output logic                  record_write,    // a visit with entries is taken by an engine
  output logic [1:0]            record_engine,
  output logic                  record_buffer,
  output logic [3:0]            next_buffer
);

  typedef enum logic [2:0] {
    CLEAR,
    PICK,
    LOOKUP,
    CAPTURE,
    DECIDE,
    SELECT,
    OFFER,
    RELEASE
  } state_t;

  logic rst_eff_n;

  assign rst_eff_n = rst_n | test_mode;

  state_t      state;
  logic [9:0]  candidate_tile;      // also the address counter of the age clear
  logic [7:0]  candidate_scan;
  logic        candidate_bin;
  logic [9:0]  walk_tile;
  logic [7:0]  round_scan;
  logic        tile_busy;
  logic [7:0]  last_scan;
  logic        visit_full;
  logic [7:0]  visit_elapsed;
  logic [1:0]  engine_select;
  logic [1:0]  last_engine;
  logic [3:0][1:0] busy;
  logic [3:0][1:0] draining;

  // BUSY TILES

  logic match;

  always_comb begin
    match = 1'b0;
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 2; b++) begin
        match = match | (busy[k][b] & (buffer_tile[k][b] == candidate_tile));
      end
    end
  end

  // VISIT DECISION

  logic [7:0] elapsed_raw;
  logic       has_entries;
  logic       decide_full;
  logic [7:0] decide_elapsed;
  logic       decide_visit;

  assign elapsed_raw = candidate_scan - last_scan;
  assign has_entries = (close_count0 != 8'd0) | (close_count1 != 8'd0);

  // Bins of one tile arrive in scan order and the walk leaves a tile alone
  // while it has a bin on its way, so a bin is never older than its tile's
  // age. A walk visits only tiles at least 128 scans old.
  always_comb begin
    if (candidate_bin) begin
      decide_full = elapsed_raw != 8'd0;
      decide_elapsed = elapsed_raw;
      decide_visit = decide_full | has_entries;
    end else begin
      decide_full = elapsed_raw[7];
      decide_elapsed = elapsed_raw;
      decide_visit = elapsed_raw[7];
    end
  end

  // ENGINE SELECTION

  logic [3:0] eligible;
  logic [3:0] idle;
  logic [3:0] preferred;
  logic [1:0] choice;
  logic [1:0] engine;
  logic       chosen;
  logic       handshake;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      eligible[k] = desc_ready[k] & !busy[k][next_buffer[k]];
      idle[k] = eligible[k] & !busy[k][0] & !busy[k][1];
    end
    preferred = (idle != 4'd0) ? idle : eligible;
    choice = last_engine;
    chosen = 1'b0;
    for (int step = 0; step < 4; step++) begin
      engine = last_engine + 2'd1 + step[1:0];
      if (!chosen & preferred[engine]) begin
        choice = engine;
        chosen = 1'b1;
      end
    end
  end

  assign handshake = (state == OFFER) & desc_ready[engine_select];

  // WALK ROUNDS
  // Ages hold 8 bits. A round of the walk may span at most 32 scan starts, a
  // scan start waits at the spoke FIFO until the round ends, and the walk runs
  // only while no closed bin waits. The walk waits on a tile that is busy in
  // an engine rather than pass it, so the tile's next look cannot slip a
  // whole round. A tile with a bin on its way is passed, since that bin's
  // visit sets its age.

  logic walk_skip;
  logic walk_advance;

  assign walk_skip = (state == CAPTURE) & !candidate_bin & !tile_busy & probe_hit;
  assign walk_advance = walk_skip | ((state == DECIDE) & !candidate_bin);

  // STATE MACHINE

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      state <= CLEAR;
      candidate_tile <= 10'd0;
      candidate_scan <= 8'd0;
      candidate_bin <= 1'b0;
      walk_tile <= 10'd0;
      round_scan <= 8'd0;
      scan_hold <= 1'b0;
      tile_busy <= 1'b0;
      visit_full <= 1'b0;
      visit_elapsed <= 8'd0;
      engine_select <= 2'd0;
      last_engine <= 2'd3;
      desc_valid <= 4'd0;
    end else begin
      if (walk_advance) begin
        walk_tile <= walk_tile + 10'd1;
      end
      if (walk_advance & (walk_tile == 10'd1023)) begin
        round_scan <= scan;
      end
      scan_hold <= (scan - round_scan) >= 8'd32;

      case (state)
        CLEAR: begin
          candidate_tile <= candidate_tile + 10'd1;
          if (candidate_tile == 10'd1023) begin
            state <= PICK;
          end
        end

        PICK: begin
          if (close_valid) begin
            candidate_bin <= 1'b1;
            candidate_tile <= close_tile;
            candidate_scan <= close_scan;
          end else begin
            candidate_bin <= 1'b0;
            candidate_tile <= walk_tile;
          end
          state <= LOOKUP;
        end

        LOOKUP: begin
          tile_busy <= match;
          state <= CAPTURE;
        end

        CAPTURE: begin
          if (!candidate_bin) begin
            candidate_scan <= probe_scan;
          end
          if (tile_busy | walk_skip) begin
            state <= PICK;
          end else begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          visit_full <= decide_full;
          visit_elapsed <= decide_elapsed;
          if (decide_visit) begin
            state <= SELECT;
          end else if (candidate_bin) begin
            state <= RELEASE;
          end else begin
            state <= PICK;
          end
        end

        SELECT: begin
          if (chosen) begin
            engine_select <= choice;
            last_engine <= choice;
            desc_valid[choice] <= 1'b1;
            state <= OFFER;
          end
        end

        OFFER: begin
          if (handshake) begin
            desc_valid <= 4'd0;
            state <= RELEASE;
          end
        end

        RELEASE: begin
          state <= PICK;
        end

        default: begin
          state <= PICK;
        end
      endcase
    end
  end

  // The age SRAM output is valid after the falling edge, so it is captured
  // before any arithmetic
  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      last_scan <= age_dout1;
    end
  end

  assign clear_done = (state != CLEAR);
  assign probe_tile = candidate_tile;
  assign close_ready = (state == RELEASE) & candidate_bin;

  // AGE SRAM PORTS

  assign age_csb0 = !((state == CLEAR) | ((state == RELEASE) & visit_full));
  assign age_web0 = 1'b0;
  assign age_addr0 = candidate_tile;
  assign age_din0 = candidate_scan;
  assign age_csb1 = (state != LOOKUP);
  assign age_addr1 = candidate_tile;

  // DESCRIPTOR

  assign desc_tile = candidate_tile;
  assign desc_buffer = next_buffer[engine_select];
  assign desc_full = visit_full;
  assign desc_elapsed = visit_elapsed;
  assign desc_from_bin = candidate_bin;

  assign record_write = handshake & candidate_bin & has_entries;
  assign record_engine = engine_select;
  assign record_buffer = next_buffer[engine_select];

  // ENGINE BUFFERS

  // A buffer stays busy after its done pulse until the arbiter holds none of
  // its writes, because the arbiter forms their addresses from its tile
  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      busy <= '0;
      draining <= '0;
      next_buffer <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 2; b++) begin
          if (handshake & (engine_select == 2'(k)) & (next_buffer[k] == 1'(b))) begin
            busy[k][b] <= 1'b1;
          end else if (draining[k][b] & !write_pending[k][b]) begin
            busy[k][b] <= 1'b0;
          end
          if (done_valid[k] & (done_buffer[k] == 1'(b))) begin
            draining[k][b] <= 1'b1;
          end else if (!write_pending[k][b]) begin
            draining[k][b] <= 1'b0;
          end
        end
        if (handshake & (engine_select == 2'(k))) begin
          next_buffer[k] <= !next_buffer[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 2; b++) begin
        if (handshake & (engine_select == 2'(k)) & (next_buffer[k] == 1'(b))) begin
          buffer_tile[k][b] <= candidate_tile;
        end
      end
    end
  end

  // A done pulse names a buffer that is in use and its tile
  for (genvar k = 0; k < 4; k++) begin : g_done_check
    assert property (@(posedge clk) disable iff (!rst_n) done_valid[k] |-> busy[k][done_buffer[k]] & (done_tile[k] == buffer_tile[k][done_buffer[k]]));
  end

endmodule
