// Sample-rate counters of the workload run: port stalls, chunk use and closed bins.
module binner_rate_watch #(
  parameter int CHUNK_ENTRIES = 16,
  parameter int NUM_BINS = 48,
  localparam int CHUNKS = 512 / CHUNK_ENTRIES,
  localparam int ID_BITS = $clog2(CHUNKS),
  localparam int INDEX_BITS = $clog2(CHUNK_ENTRIES),
  localparam int CLOSE_BITS = 50 + 2 * ID_BITS
) (
  input logic                                clk,
  input logic                                rst_n,

  // top
  input logic                                spoke_valid,
  input logic                                spoke_ready,
  input logic                                spoke_first,
  input logic [15:0]                         spoke_data,
  input logic                                fb_req_valid,
  input logic                                fb_req_ready,
  input logic                                fb_req_write,
  input logic                                beat_valid,
  input logic                                beat_header,
  input logic                                beat_ready,

  // binner
  input logic                                pos_valid,
  input logic                                pos_ready,
  input logic                                stage1_valid,
  input logic                                stage1_finish,
  input logic                                stage2_accept,
  input logic [1:0]                          stage2_pending,
  input logic [1:0]                          ready,
  input logic [1:0]                          stage2_entry,
  input logic                                need_chunk0,
  input logic                                need_chunk1,
  input logic                                chunk_available0,
  input logic                                chunk_available1,
  input logic                                wait0,
  input logic                                wait1,
  input logic                                snapshot_push,
  input logic                                port0,
  input logic                                port1,
  input logic [1:0]                          stage2_close,
  input logic [15:0]                         snapshot_mask,
  input logic [7:0]                          snapshot_count0,
  input logic [7:0]                          snapshot_count1,
  input logic                                background_issue,
  input logic [1:0]                          candidate_mode,
  input logic [ID_BITS:0]                    held0,
  input logic [ID_BITS:0]                    held1,
  input logic [CHUNKS-1:0]                   free_map0,
  input logic [CHUNKS-1:0]                   free_map1,
  input logic [1:0]                          queue_count,
  input logic [CLOSE_BITS-1:0]               queue_entry0,
  input logic [CLOSE_BITS-1:0]               queue_entry1,
  input logic [NUM_BINS-1:0]                 slot_valid,
  input logic [7:0]                          slot_count0 [NUM_BINS],
  input logic [7:0]                          slot_count1 [NUM_BINS],

  // scheduler
  input logic                                close_valid,
  input logic                                close_ready,
  input logic                                handshake,
  input logic                                visit_full,
  input logic                                record_write,
  input logic [1:0]                          record_engine,
  input logic                                record_buffer,
  input logic [3:0][1:0]                     waiting,
  input logic [3:0]                          live,
  input logic [3:0]                          rise,
  input logic [3:0]                          rise_buffer,
  input logic [3:0]                          finish,
  input logic [3:0][1:0][1:0][7:0]           record_count,
  input logic [3:0][1:0][INDEX_BITS-1:0]     cursor_index,
  input logic [3:0][1:0][7:0]                cursor_left
);

  localparam int MAX_BINS = 65536;
  localparam int MAX_GROUPS = 1024;

  // Reasons for a close
  localparam int CLOSE_LATER_SCAN = 0;   // stage 2: a later scan or an eviction
  localparam int CLOSE_FULL = 1;         // stage 2: a half at 128 entries
  localparam int CLOSE_PASSED = 2;       // background: PASS_SPOKES headers
  localparam int CLOSE_MARK0 = 3;        // background: the mark of bin SRAM 0
  localparam int CLOSE_MARK1 = 4;        // background: the mark of bin SRAM 1

  // Reasons for stage 1 to hold its beat
  localparam int HOLD_CHUNK0 = 0;
  localparam int HOLD_CHUNK1 = 1;
  localparam int HOLD_CHUNK_BOTH = 2;
  localparam int HOLD_QUEUE = 3;
  localparam int HOLD_SLOT = 4;
  localparam int HOLD_SPLIT = 5;
  localparam int HOLD_NONE = 6;          // stage 1 moves; the stall is upstream or a lag

  // WINDOW
  // Counts run while the testbench measures the sample rate of the scene.
  longint cycles;
  longint window_cycles;
  bit     trace;
  int     group = 16;                    // spokes in a group of the time profile

  initial begin
    trace = $test$plusargs("rate_trace");
    if ($value$plusargs("rate_group=%d", group)) assert (group > 0);
  end

  // SPOKE PORT
  longint port_offered;
  longint port_stalled;
  longint stall_by [7];                  // stalled sample beats by the reason of that cycle
  longint hold_by [7];                   // cycles in which stage 1 holds its beat
  longint input_stalls;
  longint header_waits;
  longint fb_reads;
  longint fb_writes;

  // CHUNKS BY SRAM
  longint sum_free [2];
  longint sum_open [2];
  longint sum_open_entries [2];
  longint sum_queued [2];
  longint sum_waiting [2];
  longint sum_reading [2];
  longint stall_cycles;
  longint stall_free [2];
  longint stall_open [2];
  longint stall_queued [2];
  longint stall_waiting [2];
  longint stall_reading [2];
  longint free_histogram [2][CHUNKS+1];
  int     free_minimum [2] = '{CHUNKS, CHUNKS};
  longint sum_open_bins;
  longint queue_histogram [3];

  // TIME PROFILE
  // Beats count in the group of the last accepted header, closes in the group in
  // which they happen.
  int     spoke;
  int     current;
  longint group_offered [MAX_GROUPS];
  longint group_stalls [MAX_GROUPS];
  longint group_full [MAX_GROUPS];
  longint group_beats [MAX_GROUPS];
  longint group_cycles [MAX_GROUPS];
  int     group_first_azimuth [MAX_GROUPS];
  int     group_last_azimuth [MAX_GROUPS];
  int     trace_beats;
  int     trace_stalls;

  // CLOSED BINS
  // Kept in close order. The scheduler takes them in the same order, and a visit
  // with entries is recorded for an engine one cycle before its bin leaves the queue.
  int         closes;
  int         popped;
  int         bin_count0 [MAX_BINS];
  int         bin_count1 [MAX_BINS];
  int         bin_reason [MAX_BINS];
  int         bin_blocks [MAX_BINS];
  bit         bin_full [MAX_BINS];
  bit         bin_visit [MAX_BINS];
  bit         bin_in_window [MAX_BINS];
  int         bin_group [MAX_BINS];
  longint     bin_push [MAX_BINS];
  longint     bin_pop [MAX_BINS];
  longint     bin_rise [MAX_BINS];
  longint     bin_finish [MAX_BINS];
  int         record_bin [4][2];
  int         live_bin [4];
  logic [1:0] background_mode;

  function automatic int chunks_of(input int count);
    return (count + CHUNK_ENTRIES - 1) / CHUNK_ENTRIES;
  endfunction

  function automatic real share(input longint part, input longint whole);
    return whole == 0 ? 0.0 : real'(part) / real'(whole);
  endfunction

  always @(posedge clk) begin
    bit chunk_wait0;
    bit chunk_wait1;
    bit measuring;
    int hold_now;
    int reason;
    int free_now;
    int open_now;
    int open_entries [2];
    int queued [2];
    int waiting_chunks [2];
    int reading_chunks [2];

    measuring = psc_tb.measure_samples & rst_n;
    if (rst_n) begin
      cycles++;

      // Hold reason
      chunk_wait0 = stage2_pending[0] & ready[0] & stage2_entry[0] & need_chunk0 & ~chunk_available0;
      chunk_wait1 = stage2_pending[1] & ready[1] & stage2_entry[1] & need_chunk1 & ~chunk_available1;
      if (!(stage1_valid & ~stage1_finish)) hold_now = HOLD_NONE;
      else if (chunk_wait0 & chunk_wait1) hold_now = HOLD_CHUNK_BOTH;
      else if (chunk_wait0) hold_now = HOLD_CHUNK0;
      else if (chunk_wait1) hold_now = HOLD_CHUNK1;
      else if (~stage2_accept) hold_now = HOLD_QUEUE;
      else if (wait0 | wait1) hold_now = HOLD_SLOT;
      else hold_now = HOLD_SPLIT;

      // Closes
      if (background_issue) background_mode <= candidate_mode;
      if (snapshot_push) begin
        if (port0 | port1) reason = (port0 ? stage2_close[0] : stage2_close[1]) ? CLOSE_LATER_SCAN : CLOSE_FULL;
        else reason = background_mode == 2'd0 ? CLOSE_PASSED : (background_mode == 2'd1 ? CLOSE_MARK0 : CLOSE_MARK1);
        if (closes < MAX_BINS) begin
          bin_count0[closes] = int'(snapshot_count0);
          bin_count1[closes] = int'(snapshot_count1);
          bin_reason[closes] = reason;
          bin_blocks[closes] = $countones(snapshot_mask);
          bin_push[closes] = cycles;
          bin_in_window[closes] = measuring;
          bin_group[closes] = current;
          bin_visit[closes] = 1'b0;
        end
        closes++;
      end

      // Visits
      if (handshake & (popped < MAX_BINS)) bin_full[popped] = visit_full;
      if (record_write) begin
        record_bin[record_engine][record_buffer] = popped;
        if (popped < MAX_BINS) bin_visit[popped] = 1'b1;
      end
      if (close_valid & close_ready) begin
        if (popped < MAX_BINS) bin_pop[popped] = cycles;
        popped++;
      end
      for (int e = 0; e < 4; e++) begin
        if (rise[e]) begin
          live_bin[e] = record_bin[e][rise_buffer[e]];
          if (live_bin[e] < MAX_BINS) bin_rise[live_bin[e]] = cycles;
        end
        if (live[e] & finish[e] & (live_bin[e] < MAX_BINS)) bin_finish[live_bin[e]] = cycles;
      end

      if (measuring) begin
        window_cycles++;

        // Port and stage 1
        if (spoke_valid & spoke_first & (spoke_ready === 1'b1)) begin
          current = spoke / group < MAX_GROUPS ? spoke / group : MAX_GROUPS - 1;
          if (spoke % group == 0) group_first_azimuth[current] = int'(spoke_data[11:0]);
          group_last_azimuth[current] = int'(spoke_data[11:0]);
          spoke++;
        end
        group_cycles[current]++;
        if (spoke_valid & ~spoke_first) begin
          port_offered++;
          group_offered[current]++;
          if (spoke_ready !== 1'b1) begin
            port_stalled++;
            stall_by[hold_now]++;
            group_stalls[current]++;
            trace_stalls++;
          end
        end
        if (handshake & visit_full) group_full[current]++;
        if (beat_valid & beat_header & pos_ready & ~beat_ready) header_waits++;
        if (stage1_valid & ~stage1_finish) hold_by[hold_now]++;
        if (pos_valid & ~pos_ready) input_stalls++;
        if (fb_req_valid & fb_req_ready) begin
          group_beats[current]++;
          trace_beats++;
          if (fb_req_write) fb_writes++;
          else fb_reads++;
        end

        // Chunks: open, closed in the queue, waiting in an engine's record, being read
        queued = '{0, 0};
        if (queue_count >= 2'd1) begin
          queued[0] += chunks_of(int'(queue_entry0[ID_BITS+15:ID_BITS+8]));
          queued[1] += chunks_of(int'(queue_entry0[7:0]));
        end
        if (queue_count == 2'd2) begin
          queued[0] += chunks_of(int'(queue_entry1[ID_BITS+15:ID_BITS+8]));
          queued[1] += chunks_of(int'(queue_entry1[7:0]));
        end
        waiting_chunks = '{0, 0};
        reading_chunks = '{0, 0};
        for (int e = 0; e < 4; e++) begin
          for (int b = 0; b < 2; b++) begin
            if (waiting[e][b]) begin
              waiting_chunks[0] += chunks_of(int'(record_count[e][b][0]));
              waiting_chunks[1] += chunks_of(int'(record_count[e][b][1]));
            end
          end
          for (int h = 0; h < 2; h++) begin
            if (live[e] & (cursor_left[e][h] != 8'd0))
              reading_chunks[h] += chunks_of(int'(cursor_index[e][h]) + int'(cursor_left[e][h]));
          end
        end
        open_entries = '{0, 0};
        for (int i = 0; i < NUM_BINS; i++) begin
          if (slot_valid[i]) begin
            open_entries[0] += int'(slot_count0[i]);
            open_entries[1] += int'(slot_count1[i]);
          end
        end
        for (int h = 0; h < 2; h++) begin
          free_now = $countones(h == 0 ? free_map0 : free_map1);
          open_now = h == 0 ? int'(held0) : int'(held1);
          sum_free[h] += free_now;
          sum_open[h] += open_now;
          sum_open_entries[h] += open_entries[h];
          sum_queued[h] += queued[h];
          sum_waiting[h] += waiting_chunks[h];
          sum_reading[h] += reading_chunks[h];
          free_histogram[h][free_now]++;
          if (free_now < free_minimum[h]) free_minimum[h] = free_now;
          if (hold_now <= HOLD_CHUNK_BOTH) begin
            stall_free[h] += free_now;
            stall_open[h] += open_now;
            stall_queued[h] += queued[h];
            stall_waiting[h] += waiting_chunks[h];
            stall_reading[h] += reading_chunks[h];
          end
        end
        if (hold_now <= HOLD_CHUNK_BOTH) stall_cycles++;
        sum_open_bins += $countones(slot_valid);
        queue_histogram[queue_count]++;

        // Trace every 128 cycles
        if (trace && (window_cycles % 128 == 0))
          $display("TRACE %6d spoke %3d free %2d %2d open %2d %2d queued %2d %2d waiting %2d %2d reading %2d %2d bins %2d port %0.2f stalls %3d",
                   window_cycles, spoke, $countones(free_map0), $countones(free_map1), held0, held1,
                   queued[0], queued[1], waiting_chunks[0], waiting_chunks[1], reading_chunks[0], reading_chunks[1],
                   $countones(slot_valid), trace_beats / 128.0, trace_stalls);
        if (window_cycles % 128 == 0) begin
          trace_beats = 0;
          trace_stalls = 0;
        end
      end
    end
  end

  // REPORT

  final begin
    string  holds [7] = '{"chunk, SRAM 0", "chunk, SRAM 1", "chunk, both", "close queue full",
                          "no slot", "split beat", "stage 1 moving"};
    string  reasons [5] = '{"later scan or eviction", "full half", "passed", "mark of SRAM 0", "mark of SRAM 1"};
    int     count [5];
    real    entries [5];
    real    halves [5][2];
    real    blocks [5];
    int     window_bins;
    longint sizes;
    int     histogram [9];
    real    queue_wait;
    real    load_wait;
    real    read_time;
    real    chunk_cycles [3];
    int     visits;
    int     partial;
    longint partial_beats;
    longint partial_entries;
    int     total;
    int     chunks;
    int     group_bins [MAX_GROUPS];
    longint group_entries [MAX_GROUPS];
    int     group_partial [MAX_GROUPS];
    longint group_partial_beats [MAX_GROUPS];
    longint group_partial_entries [MAX_GROUPS];
    int     last_spoke;
    longint model_entries;
    longint model_samples;

    $display("RATE chunks of %0d entries, %0d in each bin SRAM", CHUNK_ENTRIES, CHUNKS);
    $display("RATE window %0d cycles, %0d sample beats offered, %0d stalled (%0.3f samples a cycle)",
             window_cycles, port_offered, port_stalled, 2.0 * share(port_offered - port_stalled, port_offered));
    for (int i = 0; i < 7; i++)
      $display("RATE stall %-18s %7d offered beats, stage 1 held %7d cycles", holds[i], stall_by[i], hold_by[i]);
    for (int g = 0; g * group < spoke && g < MAX_GROUPS; g++)
      $display("RATE spokes %4d to %4d: %5d stalled beats, %3d full visits taken, port %0.3f beats a cycle",
               group * g, group * g + group - 1, group_stalls[g], group_full[g], share(group_beats[g], group_cycles[g]));
    $display("RATE binner input stalls %0d, headers waiting for the step vector %0d", input_stalls, header_waits);
    for (int h = 0; h < 2; h++) begin
      $display("RATE SRAM %0d chunks mean: free %0.2f open %0.2f queued %0.2f waiting %0.2f reading %0.2f other %0.2f",
               h, share(sum_free[h], window_cycles), share(sum_open[h], window_cycles),
               share(sum_queued[h], window_cycles), share(sum_waiting[h], window_cycles),
               share(sum_reading[h], window_cycles),
               CHUNKS - share(sum_free[h] + sum_open[h] + sum_queued[h] + sum_waiting[h] + sum_reading[h], window_cycles));
      $display("RATE SRAM %0d open chunks hold %0.1f entries, %0.1f%% of their room",
               h, share(sum_open_entries[h], window_cycles),
               100.0 * share(sum_open_entries[h], CHUNK_ENTRIES * sum_open[h]));
      $display("RATE SRAM %0d chunks at chunk stalls: free %0.2f open %0.2f queued %0.2f waiting %0.2f reading %0.2f",
               h, share(stall_free[h], stall_cycles), share(stall_open[h], stall_cycles),
               share(stall_queued[h], stall_cycles), share(stall_waiting[h], stall_cycles),
               share(stall_reading[h], stall_cycles));
      $display("RATE SRAM %0d free chunks minimum %0d, share of cycles with 0/1/2/3: %0.3f %0.3f %0.3f %0.3f", h,
               free_minimum[h], share(free_histogram[h][0], window_cycles), share(free_histogram[h][1], window_cycles),
               share(free_histogram[h][2], window_cycles), share(free_histogram[h][3], window_cycles));
    end
    $display("RATE open bins mean %0.2f; close queue 0/1/2: %0.3f %0.3f %0.3f", share(sum_open_bins, window_cycles),
             share(queue_histogram[0], window_cycles), share(queue_histogram[1], window_cycles),
             share(queue_histogram[2], window_cycles));
    $display("RATE frame-buffer port %0d reads %0d writes, %0.3f beats a cycle",
             fb_reads, fb_writes, share(fb_reads + fb_writes, window_cycles));

    // Bins closed in the window
    count = '{default: 0};
    entries = '{default: 0.0};
    halves = '{default: '{0.0, 0.0}};
    blocks = '{default: 0.0};
    histogram = '{default: 0};
    window_bins = 0;
    sizes = 0;
    queue_wait = 0.0;
    load_wait = 0.0;
    read_time = 0.0;
    chunk_cycles = '{0.0, 0.0, 0.0};
    visits = 0;
    partial = 0;
    partial_beats = 0;
    partial_entries = 0;
    for (int b = 0; b < closes && b < MAX_BINS; b++) begin
      if (!bin_in_window[b]) continue;
      total = bin_count0[b] + bin_count1[b];
      window_bins++;
      sizes += total;
      count[bin_reason[b]]++;
      entries[bin_reason[b]] += total;
      halves[bin_reason[b]][0] += bin_count0[b];
      halves[bin_reason[b]][1] += bin_count1[b];
      blocks[bin_reason[b]] += bin_blocks[b];
      histogram[total >= 256 ? 8 : total / 32]++;
      group_bins[bin_group[b]]++;
      group_entries[bin_group[b]] += total;
      if (bin_visit[b] && b < popped && !bin_full[b]) begin
        group_partial[bin_group[b]]++;
        group_partial_beats[bin_group[b]] += 16 * bin_blocks[b];
        group_partial_entries[bin_group[b]] += total;
      end
      if (bin_visit[b] && b < popped) begin
        visits++;
        chunks = chunks_of(bin_count0[b]) + chunks_of(bin_count1[b]);
        queue_wait += bin_pop[b] - bin_push[b];
        load_wait += bin_rise[b] - bin_pop[b];
        read_time += bin_finish[b] - bin_rise[b];
        chunk_cycles[0] += chunks * (bin_pop[b] - bin_push[b]);
        chunk_cycles[1] += chunks * (bin_rise[b] - bin_pop[b]);
        chunk_cycles[2] += chunks * (bin_finish[b] - bin_rise[b]);
        if (!bin_full[b]) begin
          partial++;
          partial_beats += 16 * bin_blocks[b];
          partial_entries += total;
        end
      end
    end
    $display("RATE bins closed in the window %0d, mean %0.1f entries", window_bins, share(sizes, window_bins));
    for (int r = 0; r < 5; r++)
      $display("RATE close %-24s %5d bins, mean %5.1f entries (%5.1f + %5.1f), %4.1f blocks", reasons[r], count[r],
               share(longint'(entries[r]), count[r]), halves[r][0] / (count[r] == 0 ? 1 : count[r]),
               halves[r][1] / (count[r] == 0 ? 1 : count[r]), blocks[r] / (count[r] == 0 ? 1 : count[r]));
    $display("RATE bin size histogram by 32 entries: %0d %0d %0d %0d %0d %0d %0d %0d %0d", histogram[0], histogram[1],
             histogram[2], histogram[3], histogram[4], histogram[5], histogram[6], histogram[7], histogram[8]);
    $display("RATE visits with entries %0d: mean cycles in queue %0.1f, dispatch to entry_ready %0.1f, reading %0.1f",
             visits, queue_wait / (visits == 0 ? 1 : visits), load_wait / (visits == 0 ? 1 : visits),
             read_time / (visits == 0 ? 1 : visits));
    $display("RATE closed chunks by phase, both SRAMs (chunk-cycles a cycle): queue %0.2f, loading %0.2f, reading %0.2f",
             chunk_cycles[0] / window_cycles, chunk_cycles[1] / window_cycles, chunk_cycles[2] / window_cycles);
    $display("RATE partial visits %0d, %0.2f beats an entry (%0d beats, %0d entries)", partial,
             share(partial_beats, partial_entries), partial_beats, partial_entries);

    // Profile by group of spokes. The entry share is the model's, taken at the headers.
    for (int g = 0; g * group < spoke && g < MAX_GROUPS; g++) begin
      last_spoke = group * g + group < psc_tb.spoke_entries.size() - 1 ? group * g + group
                                                                        : psc_tb.spoke_entries.size() - 1;
      model_entries = psc_tb.spoke_entries[last_spoke] - psc_tb.spoke_entries[group * g];
      model_samples = psc_tb.spoke_samples[last_spoke] - psc_tb.spoke_samples[group * g];
      $display("RATE group %4d azimuth %4d to %4d: %0.3f samples a cycle, port %0.3f beats a cycle, %5.1f%% entries, %3d full visits, bins %4d of %5.1f entries, partial %4d of %5.1f entries at %0.2f beats an entry",
               g, group_first_azimuth[g], group_last_azimuth[g],
               2.0 * share(group_offered[g] - group_stalls[g], group_offered[g]), share(group_beats[g], group_cycles[g]),
               100.0 * share(model_entries, model_samples), group_full[g],
               group_bins[g], share(group_entries[g], group_bins[g]),
               group_partial[g], share(group_partial_entries[g], group_partial[g]),
               share(group_partial_beats[g], group_partial_entries[g]));
    end
  end

endmodule
