// Visit sequencer over the two tile buffers.
module psc_engine_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        take,
  input  logic        take_buffer,
  input  logic [9:0]  take_tile,
  input  logic        take_full,
  input  logic [15:0] take_mask,
  input  logic [7:0]  take_count0,
  input  logic [7:0]  take_count1,
  output logic        desc_ready,

  input  logic        entry_valid,
  input  logic        entry_taken,
  output logic        entry_ready,
  input  logic        merge_busy,

  output logic        load_start,
  output logic        load_buffer,
  output logic [15:0] load_mask,
  input  logic        load_done,

  output logic        merge_buffer,

  output logic        store_start,
  output logic        store_buffer,
  output logic [15:0] store_mask,
  input  logic        store_done,

  output logic        done_valid,
  output logic        done_buffer,
  output logic [9:0]  done_tile
);

  typedef enum logic [2:0] {
    FREE,
    QUEUED,
    LOADING,
    LOADED,
    MERGING,
    MERGED,
    STORING
  } stage_t;

  stage_t      stage [2];
  logic        oldest;         // buffer of the older visit

  // VISIT PARAMETERS
  logic [9:0]  tile [2];
  logic [15:0] mask [2];
  logic [8:0]  count [2];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic gated_clk;

    psc_clock_gate u_visit_gate (
      .clk       (clk),
      .enable    (take && (take_buffer == 1'(b))),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (gated_clk)
    );

    logic [9:0]  visit_tile;
    logic [15:0] visit_mask;
    logic [8:0]  visit_count;

    always_ff @(posedge gated_clk) begin
      visit_tile <= take_tile;
      visit_mask <= take_full ? 16'hffff : take_mask;
      visit_count <= {1'b0, take_count0} + {1'b0, take_count1};
    end

    assign tile[b] = visit_tile;
    assign mask[b] = visit_mask;
    assign count[b] = visit_count;
  end

  assign load_mask = mask[load_buffer];
  assign store_mask = mask[store_buffer];

  // NEXT VISIT OF EACH UNIT
  // Visits pass load, merge and store in the order they were taken, so each
  // unit serves the older buffer first when both wait for it.
  logic load_pick;
  logic merge_pick;
  logic store_pick;
  logic load_busy;
  logic merge_running;
  logic store_busy;
  logic merge_start;
  logic merge_finish;

  assign load_pick = (stage[oldest] == QUEUED) ? oldest : !oldest;
  assign merge_pick = (stage[oldest] == LOADED) ? oldest : !oldest;
  assign store_pick = (stage[oldest] == MERGED) ? oldest : !oldest;

  assign load_busy = (stage[0] == LOADING) || (stage[1] == LOADING);
  assign merge_running = (stage[0] == MERGING) || (stage[1] == MERGING);
  assign store_busy = (stage[0] == STORING) || (stage[1] == STORING);

  assign merge_start = (stage[merge_pick] == LOADED) && !merge_running;

  // ENTRY COUNT
  logic [8:0] remaining;       // entries of the merging visit not yet taken
  logic       last_entry;      // the entry now on the pins is the last one

  assign last_entry = entry_taken ? (remaining == 9'd2) : (remaining == 9'd1);
  assign merge_finish = (remaining == 9'd0) && !entry_ready && !merge_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 9'd0;
      entry_ready <= 1'b0;
      merge_buffer <= 1'b0;
    end else if (merge_start) begin
      remaining <= count[merge_pick];
      entry_ready <= count[merge_pick] != 9'd0;
      merge_buffer <= merge_pick;
    end else begin
      if (entry_taken) begin
        remaining <= remaining - 9'd1;
      end
      if (entry_valid && last_entry) begin
        entry_ready <= 1'b0;
      end
    end
  end

  // STAGES
  logic [1:0] free_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage[0] <= FREE;
      stage[1] <= FREE;
      oldest <= 1'b0;
      load_start <= 1'b0;
      load_buffer <= 1'b0;
      store_start <= 1'b0;
      store_buffer <= 1'b0;
    end else begin
      load_start <= 1'b0;
      store_start <= 1'b0;

      if (take) begin
        stage[take_buffer] <= QUEUED;
        if (stage[!take_buffer] == FREE) begin
          oldest <= take_buffer;
        end
      end

      if ((stage[load_pick] == QUEUED) && !load_busy) begin
        stage[load_pick] <= LOADING;
        load_start <= 1'b1;
        load_buffer <= load_pick;
      end

      if (load_done) begin
        stage[load_buffer] <= LOADED;
      end

      if (merge_start) begin
        stage[merge_pick] <= MERGING;
      end

      if ((stage[merge_buffer] == MERGING) && merge_finish) begin
        stage[merge_buffer] <= MERGED;
      end

      if ((stage[store_pick] == MERGED) && !store_busy) begin
        stage[store_pick] <= STORING;
        store_start <= 1'b1;
        store_buffer <= store_pick;
      end

      if (done_valid) begin
        stage[done_buffer] <= FREE;
        oldest <= !done_buffer;
      end
    end
  end

  // DESCRIPTOR READY
  // A take is seen a cycle after it happens, so a pending take and a ready
  // now on the pins each count as a buffer already used.
  assign free_count = 2'((stage[0] == FREE)) + 2'((stage[1] == FREE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= free_count > (2'(take) + 2'(desc_ready));
    end
  end

  // DONE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_buffer <= 1'b0;
      done_tile <= 10'd0;
    end else begin
      done_valid <= store_done;
      if (store_done) begin
        done_buffer <= store_buffer;
        done_tile <= tile[store_buffer];
      end
    end
  end

endmodule
