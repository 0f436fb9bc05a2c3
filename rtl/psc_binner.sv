// Binner: open-bin table, chunk allocation, closing rules and bin SRAM writes.
module psc_binner #(
  parameter int NUM_BINS = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  cfg_pass_spokes,

  input  logic        pos_valid,
  output logic        pos_ready,
  input  logic        pos_header,
  input  logic [7:0]  pos_scan,
  input  logic [1:0]  pos_span,
  input  logic [1:0]  pos_touch,
  input  logic [1:0]  pos_entry,
  input  logic [9:0]  pos_tile0,
  input  logic [9:0]  pos_tile1,
  input  logic [9:0]  pos_offset0,
  input  logic [9:0]  pos_offset1,
  input  logic [7:0]  pos_value0,
  input  logic [7:0]  pos_value1,

  output logic        bin0_csb0,
  output logic        bin0_web0,
  output logic [3:0]  bin0_wmask0,
  output logic [8:0]  bin0_addr0,
  output logic [31:0] bin0_din0,
  output logic        bin1_csb0,
  output logic        bin1_web0,
  output logic [3:0]  bin1_wmask0,
  output logic [8:0]  bin1_addr0,
  output logic [31:0] bin1_din0,

  output logic        close_valid,
  input  logic        close_ready,
  output logic [9:0]  close_tile,
  output logic [7:0]  close_scan,
  output logic [15:0] close_mask,
  output logic [4:0]  close_head0,
  output logic [7:0]  close_count0,
  output logic [4:0]  close_head1,
  output logic [7:0]  close_count1,

  input  logic [4:0]  link_chunk0,
  output logic [4:0]  link_next0,
  input  logic [4:0]  link_chunk1,
  output logic [4:0]  link_next1,

  input  logic        free0_valid,
  input  logic [4:0]  free0_chunk,
  input  logic        free1_valid,
  input  logic [4:0]  free1_chunk
);

  localparam logic [1:0] MODE_LRU = 2'd0;
  localparam logic [1:0] MODE_BIG0 = 2'd1;
  localparam logic [1:0] MODE_BIG1 = 2'd2;

  typedef struct packed {
    logic       header;
    logic [7:0] scan;
    logic [1:0] span;
    logic [1:0] touch;
    logic [1:0] entry;
    logic [9:0] tile0;
    logic [9:0] tile1;
    logic [9:0] offset0;
    logic [9:0] offset1;
    logic [7:0] value0;
    logic [7:0] value1;
  } beat_t;

  logic rst_eff_n;

  assign rst_eff_n = rst_n | test_mode;

  // BIN TABLE
  // Directory fields (valid, tile, scan, current, spokes) change in stage 1,
  // contents (counts, chunks, mask) in stage 2.

  logic [NUM_BINS-1:0]      slot_valid;
  logic [NUM_BINS-1:0]      slot_current;     // bin belongs to the scan of the spoke in stage 1
  logic [9:0]               slot_tile [NUM_BINS];
  logic [7:0]               slot_scan [NUM_BINS];
  logic [NUM_BINS-1:0][7:0] slot_spokes;      // headers since the last touch
  logic [7:0]               slot_count0 [NUM_BINS];
  logic [7:0]               slot_count1 [NUM_BINS];
  logic [4:0]               slot_head0 [NUM_BINS];
  logic [4:0]               slot_head1 [NUM_BINS];
  logic [4:0]               slot_tail0 [NUM_BINS];
  logic [4:0]               slot_tail1 [NUM_BINS];
  logic [15:0]              slot_mask [NUM_BINS];

  // INPUT SKID

  beat_t incoming;
  beat_t skid;
  beat_t stage1;
  logic  skid_valid;
  logic  stage1_valid;
  logic  stage1_finish;
  logic  stage1_load;
  logic  [1:0] stage1_done;
  logic  [1:0] stage1_go;

  assign incoming = '{
    header:  pos_header,
    scan:    pos_scan,
    span:    pos_span,
    touch:   pos_touch,
    entry:   pos_entry,
    tile0:   pos_tile0,
    tile1:   pos_tile1,
    offset0: pos_offset0,
    offset1: pos_offset1,
    value0:  pos_value0,
    value1:  pos_value1
  };

  assign pos_ready = ~skid_valid;
  assign stage1_load = ~stage1_valid | stage1_finish;

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      skid_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage1_done <= '0;
    end else begin
      if (stage1_load) begin
        skid_valid <= 1'b0;
        stage1_valid <= skid_valid | pos_valid;
        stage1_done <= '0;
      end else begin
        skid_valid <= skid_valid | pos_valid;
        stage1_done <= stage1_done | stage1_go;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pos_valid & ~skid_valid) begin
      skid <= incoming;
    end
    if (stage1_load) begin
      stage1 <= skid_valid ? skid : incoming;
    end
  end

  // LOOKUP

  logic [NUM_BINS-1:0] hit0;
  logic [NUM_BINS-1:0] hit1;
  logic                active0;
  logic                active1;
  logic                same;
  logic                apart1;
  logic                found0;
  logic                found1;
  logic                current0;
  logic                current1;

  for (genvar i = 0; i < NUM_BINS; i++) begin : gen_lookup
    assign hit0[i] = slot_valid[i] & (slot_tile[i] == stage1.tile0);
    assign hit1[i] = slot_valid[i] & (slot_tile[i] == stage1.tile1);
  end

  assign active0 = stage1_valid & ~stage1.header & stage1.touch[0] & ~stage1_done[0];
  assign active1 = stage1_valid & ~stage1.header & stage1.touch[1] & ~stage1_done[1];
  assign same = active0 & active1 & (stage1.tile0 == stage1.tile1);
  assign apart1 = active1 & ~same;
  assign found0 = |hit0;
  assign found1 = |hit1;
  assign current0 = |(hit0 & slot_current);
  assign current1 = |(hit1 & slot_current);

  // CANDIDATE FOR EVICTION AND BACKGROUND CLOSES
  // The search result is two cycles old. Slots changed since then are
  // refused, and so is a slot that the beat in stage 1 hits.

  logic [1:0]          search_mode;
  logic                candidate_found;
  logic [5:0]          candidate_index;
  logic [7:0]          candidate_key;
  logic [1:0]          candidate_mode;
  logic [NUM_BINS-1:0] candidate_onehot;
  logic [NUM_BINS-1:0] recent1;
  logic [NUM_BINS-1:0] recent2;
  logic                candidate_usable;
  logic                candidate_hit0;
  logic                candidate_hit1;
  logic                candidate_lru;
  logic                background_valid;
  logic [5:0]          background_index;
  logic [NUM_BINS-1:0] background_onehot;
  logic [9:0]          background_tile;
  logic [7:0]          background_scan;

  for (genvar i = 0; i < NUM_BINS; i++) begin : gen_candidate
    assign candidate_onehot[i] = candidate_index == i[5:0];
  end

  assign candidate_usable = candidate_found & (|(candidate_onehot & slot_valid)) &
                            ~(|(candidate_onehot & (recent1 | recent2)));
  assign candidate_hit0 = |(candidate_onehot & hit0);
  assign candidate_hit1 = |(candidate_onehot & hit1);
  assign candidate_lru = candidate_usable & (candidate_mode == MODE_LRU);

  // FREE SLOTS
  // Two free slots wait in registers and a search finds a third. Samples
  // take them in that order, and the registers keep the first two left.

  logic                first_valid;
  logic [5:0]          first_slot;
  logic                second_valid;
  logic [5:0]          second_slot;
  logic [NUM_BINS-1:0] unused;
  logic                refill_found;
  logic [5:0]          refill_slot;

  for (genvar i = 0; i < NUM_BINS; i++) begin : gen_unused
    assign unused[i] = ~slot_valid[i] &
                       ~(background_valid & background_onehot[i]) &
                       ~(first_valid & (first_slot == i[5:0])) &
                       ~(second_valid & (second_slot == i[5:0]));
  end

  always_comb begin
    refill_found = 1'b0;
    refill_slot = '0;
    for (int i = NUM_BINS - 1; i >= 0; i--) begin
      if (unused[i]) begin
        refill_found = 1'b1;
        refill_slot = i[5:0];
      end
    end
  end

  logic       option0_valid;
  logic       option1_valid;
  logic       option2_valid;
  logic [5:0] option0;
  logic [5:0] option1;

  assign option0_valid = first_valid | refill_found;
  assign option0 = first_valid ? first_slot : refill_slot;
  assign option1_valid = first_valid & (second_valid | refill_found);
  assign option1 = second_valid ? second_slot : refill_slot;
  assign option2_valid = first_valid & second_valid & refill_found;

  // DECISIONS

  logic reopen0;
  logic reopen1;
  logic new0;
  logic new1;
  logic take0_option0;
  logic take1_option0;
  logic take1_option1;
  logic evict0;
  logic evict1;
  logic wait0;
  logic wait1;
  logic close0;
  logic close1;
  logic go0;
  logic go1;
  logic commit;
  logic stage2_accept;

  assign reopen0 = active0 & found0 & ~current0;
  assign reopen1 = apart1 & found1 & ~current1;
  assign new0 = active0 & ~found0;
  assign new1 = apart1 & ~found1;

  assign take0_option0 = new0 & option0_valid;
  assign evict0 = new0 & ~option0_valid & candidate_lru & ~(active1 & candidate_hit1);
  assign wait0 = new0 & ~take0_option0 & ~evict0;

  assign take1_option0 = new1 & ~take0_option0 & option0_valid;
  assign take1_option1 = new1 & take0_option0 & option1_valid;
  assign evict1 = new1 & ~take1_option0 & ~take1_option1 & candidate_lru &
                  ~(active0 & candidate_hit0) & ~evict0;
  assign wait1 = new1 & ~take1_option0 & ~take1_option1 & ~evict1;

  assign close0 = reopen0 | evict0;
  assign close1 = reopen1 | evict1;

  // A beat whose two samples both close a bin is split: sample 0 goes first.
  assign commit = stage2_accept;
  assign go0 = active0 & ~wait0 & commit;
  assign go1 = same ? go0 : (apart1 & ~wait1 & ~(active0 & ~wait0 & close0 & close1) & commit);
  assign stage1_go = {go1, go0};
  assign stage1_finish = stage1_valid & commit &
                         (stage1.header | ((~active0 | go0) & (~active1 | go1)));

  // SLOT SELECTION

  logic [NUM_BINS-1:0] option0_onehot;
  logic [NUM_BINS-1:0] option1_onehot;
  logic [NUM_BINS-1:0] select0;
  logic [NUM_BINS-1:0] select1;
  logic [NUM_BINS-1:0] touch_slot;
  logic [NUM_BINS-1:0] open_slot;
  logic [NUM_BINS-1:0] claim_slot;
  logic [NUM_BINS-1:0] release_slot;
  logic [NUM_BINS-1:0] close_select;
  logic [5:0]          index0;
  logic [5:0]          index1;
  logic                fresh0;
  logic                fresh1;
  logic                header_commit;
  logic                new_scan;
  logic [7:0]          spoke_scan;

  for (genvar i = 0; i < NUM_BINS; i++) begin : gen_select
    assign option0_onehot[i] = option0 == i[5:0];
    assign option1_onehot[i] = option1 == i[5:0];
  end

  assign select0 = (found0 ? hit0 : '0) |
                   (take0_option0 ? option0_onehot : '0) |
                   (evict0 ? candidate_onehot : '0);
  assign select1 = (found1 ? hit1 : '0) |
                   (take1_option0 ? option0_onehot : '0) |
                   (take1_option1 ? option1_onehot : '0) |
                   (evict1 ? candidate_onehot : '0);

  assign fresh0 = take0_option0 | evict0 | reopen0;
  assign fresh1 = take1_option0 | take1_option1 | evict1 | reopen1;

  assign touch_slot = (go0 ? select0 : '0) | ((go1 & ~same) ? select1 : '0);
  assign open_slot = ((go0 & fresh0) ? select0 : '0) | ((go1 & ~same & fresh1) ? select1 : '0);
  assign claim_slot = ((go0 & take0_option0) ? option0_onehot : '0) |
                      ((go1 & take1_option0) ? option0_onehot : '0) |
                      ((go1 & take1_option1) ? option1_onehot : '0);
  assign close_select = close0 ? select0 : (close1 ? select1 : candidate_onehot);

  always_comb begin
    index0 = '0;
    index1 = '0;
    for (int i = 0; i < NUM_BINS; i++) begin
      if (select0[i]) begin
        index0 = index0 | i[5:0];
      end
      if (select1[i]) begin
        index1 = index1 | i[5:0];
      end
    end
  end

  assign header_commit = stage1_valid & stage1.header & commit;
  assign new_scan = header_commit & (stage1.scan != spoke_scan);

  // Snapshot of the tile and scan of the bin that stage 1 closes, taken
  // before the slot is rewritten.
  logic [9:0] closing_tile;
  logic [7:0] closing_scan;

  always_comb begin
    closing_tile = '0;
    closing_scan = '0;
    for (int i = 0; i < NUM_BINS; i++) begin
      if (close_select[i]) begin
        closing_tile = closing_tile | slot_tile[i];
        closing_scan = closing_scan | slot_scan[i];
      end
    end
  end

  // BACKGROUND CLOSES
  // A passed bin, or while a free list is low the bin with most entries in
  // that SRAM, goes to the background register, one at a time.

  logic [7:0] pass_limit;
  logic [1:0] cooldown;
  logic       low0;
  logic       low1;
  logic       background_due;
  logic       background_issue;

  assign pass_limit = (cfg_pass_spokes == 8'd0) ? 8'd1 : cfg_pass_spokes;
  assign background_due = ((candidate_mode == MODE_LRU) & (candidate_key >= pass_limit)) |
                          ((candidate_mode == MODE_BIG0) & low0 & (cooldown == 2'd0)) |
                          ((candidate_mode == MODE_BIG1) & low1 & (cooldown == 2'd0));
  assign background_issue = ~background_valid & candidate_usable & background_due &
                            ~close0 & ~close1 &
                            ~(active0 & candidate_hit0) & ~(active1 & candidate_hit1);
  assign release_slot = background_issue ? candidate_onehot : '0;

  // DIRECTORY UPDATE

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      slot_valid <= '0;
      spoke_scan <= '0;
      recent1 <= '0;
      recent2 <= '0;
      search_mode <= MODE_LRU;
    end else begin
      slot_valid <= (slot_valid | claim_slot) & ~release_slot;
      if (new_scan) begin
        spoke_scan <= stage1.scan;
      end
      recent1 <= touch_slot | release_slot;
      recent2 <= recent1;
      search_mode <= low0 ? MODE_BIG0 : (low1 ? MODE_BIG1 : MODE_LRU);
    end
  end

  always_ff @(posedge clk) begin
    slot_current <= (slot_current & ~{NUM_BINS{new_scan}}) | open_slot;
  end

  for (genvar i = 0; i < NUM_BINS; i++) begin : gen_directory
    logic       identity_clk;
    logic       spokes_clk;
    logic [7:0] spokes_next;

    psc_clock_gate u_identity_gate (
      .clk       (clk),
      .enable    (open_slot[i]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (identity_clk)
    );

    logic [9:0] tile_q;
    logic [7:0] scan_q;
    logic [7:0] spokes_q;

    always_ff @(posedge identity_clk) begin
      tile_q <= (go1 & ~same & select1[i]) ? stage1.tile1 : stage1.tile0;
      scan_q <= spoke_scan;
    end

    assign slot_tile[i] = tile_q;
    assign slot_scan[i] = scan_q;

    assign spokes_next = header_commit ? (spokes_q + {7'd0, spokes_q != 8'hFF}) : 8'd0;

    psc_clock_gate u_spokes_gate (
      .clk       (clk),
      .enable    (header_commit | touch_slot[i]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (spokes_clk)
    );

    always_ff @(posedge spokes_clk) begin
      spokes_q <= spokes_next;
    end

    assign slot_spokes[i] = spokes_q;
  end

  // FREE SLOT REGISTERS

  logic [1:0] slot_pops;

  assign slot_pops = {1'b0, go0 & take0_option0} + {1'b0, go1 & (take1_option0 | take1_option1)};

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      first_valid <= 1'b1;
      first_slot <= 6'd0;
      second_valid <= 1'b1;
      second_slot <= 6'd1;
    end else begin
      case (slot_pops)
        2'd0: begin
          first_valid <= option0_valid;
          first_slot <= option0;
          second_valid <= option1_valid;
          second_slot <= option1;
        end
        2'd1: begin
          first_valid <= option1_valid;
          first_slot <= option1;
          second_valid <= option2_valid;
          second_slot <= refill_slot;
        end
        default: begin
          first_valid <= option2_valid;
          first_slot <= refill_slot;
          second_valid <= 1'b0;
        end
      endcase
    end
  end

  // STAGE 2 REGISTERS

  logic [1:0] stage2_pending;
  logic [1:0] stage2_close;
  logic [1:0] stage2_fresh;
  logic [1:0] stage2_entry;
  logic       stage2_same;
  logic [5:0] stage2_index0;
  logic [5:0] stage2_index1;
  logic [9:0] stage2_tile0;
  logic [9:0] stage2_tile1;
  logic [9:0] stage2_offset0;
  logic [9:0] stage2_offset1;
  logic [7:0] stage2_value0;
  logic [7:0] stage2_value1;
  logic [1:0] stage2_span;
  logic [9:0] stage2_close_tile;
  logic [7:0] stage2_close_scan;
  logic [1:0] stage2_done;
  logic [NUM_BINS-1:0] stage2_slot0;
  logic [NUM_BINS-1:0] stage2_slot1;
  logic [1:0] stage2_reset;
  logic       stage2_finish;

  assign stage2_accept = ~(|stage2_pending) | stage2_finish;

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      stage2_pending <= '0;
      stage2_close <= '0;
      stage2_fresh <= '0;
    end else if (stage2_accept) begin
      // On a shared slot sample 0 carries the close and the reset for both halves.
      stage2_pending[0] <= go0 & (stage1.entry[0] | fresh0 | (same & stage1.entry[1]));
      stage2_pending[1] <= go1 & (stage1.entry[1] | (~same & fresh1));
      stage2_close <= {go1 & ~same & close1, go0 & close0};
      stage2_fresh <= {go1 & (same ? fresh0 : fresh1), go0 & fresh0};
    end else begin
      stage2_pending <= stage2_pending & ~stage2_done;
      stage2_close <= stage2_close & ~stage2_reset;
      stage2_fresh <= stage2_fresh & ~stage2_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_accept) begin
      stage2_entry <= stage1.entry;
      stage2_same <= same;
      stage2_index0 <= index0;
      stage2_index1 <= same ? index0 : index1;
      stage2_tile0 <= stage1.tile0;
      stage2_tile1 <= stage1.tile1;
      stage2_offset0 <= stage1.offset0;
      stage2_offset1 <= stage1.offset1;
      stage2_value0 <= stage1.value0;
      stage2_value1 <= stage1.value1;
      stage2_span <= stage1.span;
      stage2_close_tile <= closing_tile;
      stage2_close_scan <= closing_scan;
    end
  end

  // BACKGROUND REGISTER

  logic background_take;

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      background_valid <= 1'b0;
      cooldown <= '0;
    end else begin
      if (background_issue) begin
        background_valid <= 1'b1;
      end else if (background_take) begin
        background_valid <= 1'b0;
      end
      if (background_issue & (candidate_mode != MODE_LRU)) begin
        cooldown <= 2'd3;
      end else if (~background_valid & (cooldown != 2'd0)) begin
        cooldown <= cooldown - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (background_issue) begin
      background_index <= candidate_index;
      background_tile <= closing_tile;
      background_scan <= closing_scan;
    end
  end

  // STAGE 2: CONTENTS OF THE TWO SLOTS

  logic [7:0] old_count0;
  logic [7:0] old_count1;
  logic [4:0] old_tail0;
  logic [4:0] old_tail1;

  always_comb begin
    old_count0 = '0;
    old_count1 = '0;
    old_tail0 = '0;
    old_tail1 = '0;
    for (int i = 0; i < NUM_BINS; i++) begin
      if (stage2_slot0[i]) begin
        old_count0 = old_count0 | slot_count0[i];
        old_tail0 = old_tail0 | slot_tail0[i];
      end
      if (stage2_slot1[i]) begin
        old_count1 = old_count1 | slot_count1[i];
        old_tail1 = old_tail1 | slot_tail1[i];
      end
    end
  end

  // A half that already holds 128 entries closes its bin before the write.
  logic full0;
  logic full1;
  logic need_close0;
  logic need_close1;
  logic queue_space;
  logic port0;
  logic port1;
  logic port_background;
  logic [1:0] ready;
  logic fresh_now0;
  logic fresh_now1;
  logic [7:0] count0;
  logic [7:0] count1;
  logic need_chunk0;
  logic need_chunk1;
  logic chunk_available0;
  logic chunk_available1;
  logic [4:0] chunk_candidate0;
  logic [4:0] chunk_candidate1;
  logic [4:0] chunk0;
  logic [4:0] chunk1;
  logic write0;
  logic write1;

  assign full0 = stage2_pending[0] & stage2_entry[0] & ~stage2_fresh[0] & (old_count0 == 8'd128);
  assign full1 = stage2_pending[1] & stage2_entry[1] & ~stage2_fresh[1] & (old_count1 == 8'd128);
  assign need_close0 = stage2_pending[0] & (stage2_close[0] | full0 | (stage2_same & full1));
  assign need_close1 = stage2_pending[1] & ~stage2_same & (stage2_close[1] | full1);

  assign port0 = need_close0 & queue_space;
  assign port1 = need_close1 & queue_space & ~need_close0;
  assign port_background = background_valid & queue_space & ~need_close0 & ~need_close1;
  assign background_take = port_background;

  assign ready[0] = stage2_pending[0] & (~need_close0 | queue_space);
  assign ready[1] = stage2_pending[1] & (stage2_same ? (~need_close0 | queue_space) : (~need_close1 | port1));

  assign fresh_now0 = stage2_fresh[0] | need_close0;
  assign fresh_now1 = stage2_fresh[1] | (stage2_same ? need_close0 : need_close1);
  assign count0 = fresh_now0 ? 8'd0 : old_count0;
  assign count1 = fresh_now1 ? 8'd0 : old_count1;
  assign need_chunk0 = stage2_entry[0] & (count0[3:0] == 4'd0);
  assign need_chunk1 = stage2_entry[1] & (count1[3:0] == 4'd0);
  assign chunk0 = need_chunk0 ? chunk_candidate0 : old_tail0;
  assign chunk1 = need_chunk1 ? chunk_candidate1 : old_tail1;

  assign write0 = ready[0] & stage2_entry[0] & (~need_chunk0 | chunk_available0);
  assign write1 = ready[1] & stage2_entry[1] & (~need_chunk1 | chunk_available1);
  assign stage2_done[0] = ready[0] & (~stage2_entry[0] | ~need_chunk0 | chunk_available0);
  assign stage2_done[1] = ready[1] & (~stage2_entry[1] | ~need_chunk1 | chunk_available1);
  assign stage2_reset[0] = ready[0] & fresh_now0;
  assign stage2_reset[1] = ready[1] & fresh_now1;
  assign stage2_finish = (~stage2_pending[0] | stage2_done[0]) & (~stage2_pending[1] | stage2_done[1]);

  // SLOT CONTENTS UPDATE

  logic [15:0] block0;
  logic [15:0] block1;

  assign block0 = 16'd1 << {stage2_offset0[9:8], stage2_offset0[4:3]};
  assign block1 = 16'd1 << {stage2_offset1[9:8], stage2_offset1[4:3]};

  for (genvar i = 0; i < NUM_BINS; i++) begin : gen_contents
    logic written0;
    logic written1;
    logic emptied;
    logic count0_clk;
    logic count1_clk;
    logic head0_clk;
    logic head1_clk;
    logic tail0_clk;
    logic tail1_clk;
    logic mask_clk;

    assign stage2_slot0[i] = stage2_index0 == i[5:0];
    assign stage2_slot1[i] = stage2_index1 == i[5:0];
    assign written0 = write0 & stage2_slot0[i];
    assign written1 = write1 & stage2_slot1[i];
    assign emptied = (stage2_reset[0] & stage2_slot0[i]) | (stage2_reset[1] & stage2_slot1[i]);

    psc_clock_gate u_count0_gate (
      .clk       (clk),
      .enable    (written0 | emptied),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (count0_clk)
    );

    psc_clock_gate u_count1_gate (
      .clk       (clk),
      .enable    (written1 | emptied),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (count1_clk)
    );

    psc_clock_gate u_head0_gate (
      .clk       (clk),
      .enable    (written0 & (count0 == 8'd0)),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (head0_clk)
    );

    psc_clock_gate u_head1_gate (
      .clk       (clk),
      .enable    (written1 & (count1 == 8'd0)),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (head1_clk)
    );

    psc_clock_gate u_tail0_gate (
      .clk       (clk),
      .enable    (written0 & need_chunk0),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (tail0_clk)
    );

    psc_clock_gate u_tail1_gate (
      .clk       (clk),
      .enable    (written1 & need_chunk1),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (tail1_clk)
    );

    psc_clock_gate u_mask_gate (
      .clk       (clk),
      .enable    (written0 | written1 | emptied),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (mask_clk)
    );

    logic [7:0]  count0_q;
    logic [7:0]  count1_q;
    logic [4:0]  head0_q;
    logic [4:0]  head1_q;
    logic [4:0]  tail0_q;
    logic [4:0]  tail1_q;
    logic [15:0] mask_q;

    always_ff @(posedge count0_clk) begin
      count0_q <= written0 ? count0 + 8'd1 : 8'd0;
    end

    always_ff @(posedge count1_clk) begin
      count1_q <= written1 ? count1 + 8'd1 : 8'd0;
    end

    always_ff @(posedge head0_clk) begin
      head0_q <= chunk_candidate0;
    end

    always_ff @(posedge head1_clk) begin
      head1_q <= chunk_candidate1;
    end

    always_ff @(posedge tail0_clk) begin
      tail0_q <= chunk_candidate0;
    end

    always_ff @(posedge tail1_clk) begin
      tail1_q <= chunk_candidate1;
    end

    always_ff @(posedge mask_clk) begin
      mask_q <= (emptied ? 16'd0 : mask_q) | (written0 ? block0 : 16'd0) | (written1 ? block1 : 16'd0);
    end

    assign slot_count0[i] = count0_q;
    assign slot_count1[i] = count1_q;
    assign slot_head0[i] = head0_q;
    assign slot_head1[i] = head1_q;
    assign slot_tail0[i] = tail0_q;
    assign slot_tail1[i] = tail1_q;
    assign slot_mask[i] = mask_q;
  end

  // SEARCH KEYS
  // Slots with stage 2 work pending are left out, so a background close
  // never takes a bin that still has an entry to write.

  logic [NUM_BINS-1:0]      search_eligible;
  logic [NUM_BINS-1:0][7:0] search_key;

  for (genvar i = 0; i < NUM_BINS; i++) begin : gen_keys
    logic pending_here;

    assign pending_here = (stage2_pending[0] & stage2_slot0[i]) | (stage2_pending[1] & stage2_slot1[i]);
    assign search_key[i] = search_mode[0] ? slot_count0[i] :
                           (search_mode[1] ? slot_count1[i] : slot_spokes[i]);
    assign search_eligible[i] = slot_valid[i] & ~pending_here &
                                ((search_mode == MODE_LRU) | (search_key[i] != 8'd0));
  end

  psc_binner_search #(
    .NUM_BINS (NUM_BINS)
  ) u_search (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .eligible   (search_eligible),
    .key        (search_key),
    .mode       (search_mode),
    .found      (candidate_found),
    .index      (candidate_index),
    .best_key   (candidate_key),
    .found_mode (candidate_mode)
  );

  // CLOSE SNAPSHOT

  logic [NUM_BINS-1:0] snapshot_onehot;
  logic        snapshot_push;
  logic [9:0]  snapshot_tile;
  logic [7:0]  snapshot_scan;
  logic [15:0] snapshot_mask;
  logic [4:0]  snapshot_head0;
  logic [7:0]  snapshot_count0;
  logic [4:0]  snapshot_head1;
  logic [7:0]  snapshot_count1;
  logic [3:0]  release0;
  logic [3:0]  release1;

  for (genvar i = 0; i < NUM_BINS; i++) begin : gen_background
    assign background_onehot[i] = background_index == i[5:0];
  end

  assign snapshot_onehot = port0 ? stage2_slot0 : (port1 ? stage2_slot1 : background_onehot);
  assign snapshot_push = port0 | port1 | port_background;

  always_comb begin
    snapshot_mask = '0;
    snapshot_head0 = '0;
    snapshot_count0 = '0;
    snapshot_head1 = '0;
    snapshot_count1 = '0;
    for (int i = 0; i < NUM_BINS; i++) begin
      if (snapshot_onehot[i]) begin
        snapshot_mask = snapshot_mask | slot_mask[i];
        snapshot_head0 = snapshot_head0 | slot_head0[i];
        snapshot_count0 = snapshot_count0 | slot_count0[i];
        snapshot_head1 = snapshot_head1 | slot_head1[i];
        snapshot_count1 = snapshot_count1 | slot_count1[i];
      end
    end
  end

  always_comb begin
    if (port0) begin
      snapshot_tile = stage2_close[0] ? stage2_close_tile : stage2_tile0;
      snapshot_scan = stage2_close[0] ? stage2_close_scan : spoke_scan;
    end else if (port1) begin
      snapshot_tile = stage2_close[1] ? stage2_close_tile : stage2_tile1;
      snapshot_scan = stage2_close[1] ? stage2_close_scan : spoke_scan;
    end else begin
      snapshot_tile = background_tile;
      snapshot_scan = background_scan;
    end
  end

  assign release0 = snapshot_push ? (snapshot_count0[7:4] + {3'd0, |snapshot_count0[3:0]}) : 4'd0;
  assign release1 = snapshot_push ? (snapshot_count1[7:4] + {3'd0, |snapshot_count1[3:0]}) : 4'd0;

  // CLOSE QUEUE

  localparam int CLOSE_BITS = 60;

  logic [CLOSE_BITS-1:0] queue_entry [2];
  logic [CLOSE_BITS-1:0] queue_in;
  logic [1:0]            queue_count;
  logic                  queue_pop;

  assign queue_in = {snapshot_tile, snapshot_scan, snapshot_mask,
                     snapshot_head0, snapshot_count0, snapshot_head1, snapshot_count1};
  assign queue_space = queue_count != 2'd2;
  assign queue_pop = close_valid & close_ready;
  assign close_valid = queue_count != 2'd0;
  assign {close_tile, close_scan, close_mask, close_head0, close_count0, close_head1, close_count1} = queue_entry[0];

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_entry[0] <= (queue_count == 2'd2) ? queue_entry[1] : queue_in;
    end else if (snapshot_push & (queue_count == 2'd0)) begin
      queue_entry[0] <= queue_in;
    end
    if (snapshot_push) begin
      queue_entry[1] <= queue_in;
    end
  end

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, snapshot_push} - {1'b0, queue_pop};
    end
  end

  // CHUNKS

  psc_binner_chunks u_chunks0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .take          (write0 & need_chunk0),
    .link_write    (write0 & need_chunk0 & (count0 != 8'd0)),
    .link_from     (old_tail0),
    .release_count (release0),
    .free_valid    (free0_valid),
    .free_chunk    (free0_chunk),
    .link_chunk    (link_chunk0),
    .link_next     (link_next0),
    .available     (chunk_available0),
    .chunk         (chunk_candidate0),
    .low           (low0)
  );

  psc_binner_chunks u_chunks1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .take          (write1 & need_chunk1),
    .link_write    (write1 & need_chunk1 & (count1 != 8'd0)),
    .link_from     (old_tail1),
    .release_count (release1),
    .free_valid    (free1_valid),
    .free_chunk    (free1_chunk),
    .link_chunk    (link_chunk1),
    .link_next     (link_next1),
    .available     (chunk_available1),
    .chunk         (chunk_candidate1),
    .low           (low1)
  );

  // BIN SRAM WRITE PORTS

  assign bin0_web0 = 1'b0;
  assign bin1_web0 = 1'b0;
  assign bin0_wmask0 = 4'hF;
  assign bin1_wmask0 = 4'hF;

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      bin0_csb0 <= 1'b1;
      bin1_csb0 <= 1'b1;
    end else begin
      bin0_csb0 <= ~write0;
      bin1_csb0 <= ~write1;
    end
  end

  always_ff @(posedge clk) begin
    if (write0) begin
      bin0_addr0 <= {chunk0, count0[3:0]};
      bin0_din0 <= {12'd0, stage2_span, stage2_value0, stage2_offset0};
    end
    if (write1) begin
      bin1_addr0 <= {chunk1, count1[3:0]};
      bin1_din0 <= {12'd0, stage2_span, stage2_value1, stage2_offset1};
    end
  end

endmodule
