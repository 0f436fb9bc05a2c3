// Chunk chains of the grade's stream read by four engines that start and step together.
`timescale 1ns/1ps
module link_rotation_tb;

  localparam int RECORDS = 32;                 // records of a run at most
  localparam int CHAIN = 8;                    // chunks of a half at most
  localparam int VISIT_LIMIT = 2000;           // cycles
  localparam int CLOSE_STEPS = 2;              // cycles between two engines' steps in one half
  localparam int SOONEST_STEP = 15;            // cycles from a move to its step, the least the stream allows
  localparam int PRINTS = 20;

  // CLOCK AND RESET
  real    period_ns;
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 11.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // STREAM
  logic             record_write = 1'b0;
  logic [1:0]       record_engine = '0;
  logic             record_buffer = 1'b0;
  logic [3:0]       next_buffer = '0;
  logic [1:0][4:0]  close_head = '0;
  logic [1:0][7:0]  close_count = '0;
  logic [1:0]       bin_csb1;
  logic [1:0][8:0]  bin_addr1;
  logic [1:0][31:0] bin_dout1;
  logic [1:0][4:0]  link_chunk;
  logic [1:0][4:0]  link_next;
  logic [1:0]       free_valid;
  logic [1:0][4:0]  free_chunk;
  logic [3:0]       entry_valid;
  logic [3:0][31:0] entry_data;
  logic [3:0]       entry_ready = '0;

  psc_scheduler_stream u_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .record_write  (record_write),
    .record_engine (record_engine),
    .record_buffer (record_buffer),
    .next_buffer   (next_buffer),
    .close_head    (close_head),
    .close_count   (close_count),
    .bin_csb1      (bin_csb1),
    .bin_addr1     (bin_addr1),
    .bin_dout1     (bin_dout1),
    .link_chunk    (link_chunk),
    .link_next     (link_next),
    .free_valid    (free_valid),
    .free_chunk    (free_chunk),
    .entry_valid   (entry_valid),
    .entry_data    (entry_data),
    .entry_ready   (entry_ready)
  );

  // LINK TABLES AND BIN SRAMS
  // The table is read combinationally, as in the binner.
  logic [4:0]  link_table [2][32];
  logic [31:0] bin_memory [2][512];

  assign link_next[0] = link_table[0][link_chunk[0]];
  assign link_next[1] = link_table[1][link_chunk[1]];

  always @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!bin_csb1[h]) bin_dout1[h] <= bin_memory[h][bin_addr1[h]];
    end
  end

  psc_link_check u_link_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .live         (u_stream.live),
    .take         (u_stream.take),
    .cursor_chunk (u_stream.cursor_chunk),
    .cursor_index (u_stream.cursor_index),
    .cursor_left  (u_stream.cursor_left),
    .cursor_link  (u_stream.cursor_link),
    .link_turn    (u_stream.link_turn),
    .table0       (link_table[0]),
    .table1       (link_table[1])
  );

  // Entry words name their record, half and place in the chain
  function automatic logic [31:0] entry_word(input int record, input int half, input int position);
    return {8'(record), 7'd0, 1'(half), 16'(position)};
  endfunction

  // Link of a chunk that no chain holds
  function automatic logic [4:0] stale_link(input int half, input int chunk);
    return 5'((chunk * 7 + 3 + half) % 32);
  endfunction

  // RECORDS AND VISITS
  int         errors = 0;
  int         record_total = 0;
  logic [4:0] record_chain [RECORDS][2][CHAIN];
  int         record_count [RECORDS][2];
  int         chunk_pool [2][$];
  int         slot_record [4][2];
  logic [1:0] waiting [4];
  int         visit_record [4] = '{-1, -1, -1, -1};
  int         read_position [4][2];
  int         received [4][2];
  int         visits = 0;
  int         entries = 0;

  function automatic void miss(input string text);
    errors++;
    if (errors <= PRINTS) $display("ERROR: link rotation: cycle %0d: %s", cycle, text);
  endfunction

  // A closed bin's record as the dispatch writes it, which then turns the
  // engine's next buffer. Chunks come from the free list in its order.
  task automatic write_record(input int engine, input int buffer, input int count0, input int count1);
    int record;
    logic [1:0][4:0] head;

    record = record_total++;
    head = '0;
    for (int h = 0; h < 2; h++) begin
      int count;
      int chunks;

      count = (h == 0) ? count0 : count1;
      chunks = (count + 15) / 16;
      if (chunks > chunk_pool[h].size()) begin
        miss($sformatf("half %0d has %0d free chunks, %0d needed", h, chunk_pool[h].size(), chunks));
        chunks = chunk_pool[h].size();
        count = 16 * chunks;
      end
      record_count[record][h] = count;
      for (int c = 0; c < chunks; c++) record_chain[record][h][c] = 5'(chunk_pool[h].pop_front());
      for (int c = 0; c + 1 < chunks; c++) link_table[h][record_chain[record][h][c]] = record_chain[record][h][c + 1];
      for (int k = 0; k < count; k++) bin_memory[h][{record_chain[record][h][k / 16], 4'(k % 16)}] = entry_word(record, h, k);
      if (chunks > 0) head[h] = record_chain[record][h][0];
    end

    record_write = 1'b1;
    record_engine = 2'(engine);
    record_buffer = 1'(buffer);
    close_head = head;
    close_count = {8'(record_count[record][1]), 8'(record_count[record][0])};
    next_buffer[engine] = !1'(buffer);
    @(negedge clk);
    record_write = 1'b0;
    slot_record[engine][buffer] = record;
    waiting[engine][buffer] = 1'b1;
  endtask

  // entry_ready rises for every engine of the set in one cycle. With both
  // buffers waiting the stream takes the buffer that next_buffer names.
  task automatic start_visits(input logic [3:0] engines, input logic [3:0] turn);
    for (int e = 0; e < 4; e++) begin
      if (engines[e]) begin
        int buffer;

        buffer = (waiting[e] == 2'b11) ? int'(turn[e]) : int'(waiting[e][1]);
        visit_record[e] = slot_record[e][buffer];
        waiting[e][buffer] = 1'b0;
        read_position[e] = '{0, 0};
        received[e] = '{0, 0};
        visits++;
      end
    end
    next_buffer = (next_buffer & ~engines) | (turn & engines);
    entry_ready = entry_ready | engines;
    @(negedge clk);
  endtask

  // Every engine of the set has all its entries, then drops entry_ready
  task automatic finish_visits(input logic [3:0] engines);
    int waited;
    logic done;

    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      done = 1'b1;
      for (int e = 0; e < 4; e++) begin
        for (int h = 0; h < 2; h++) begin
          if (engines[e] && visit_record[e] >= 0 && received[e][h] != record_count[visit_record[e]][h]) done = 1'b0;
        end
      end
    end while (!done && waited < VISIT_LIMIT);

    repeat (4) @(negedge clk);
    for (int e = 0; e < 4; e++) begin
      if (engines[e]) begin
        if (!done)
          miss($sformatf("engine %0d: %0d and %0d of %0d and %0d entries after %0d cycles", e, received[e][0],
                         received[e][1], record_count[visit_record[e]][0], record_count[visit_record[e]][1], waited));
        if (u_stream.live[e] !== 1'b0) miss($sformatf("engine %0d still live after its last entry", e));
        visit_record[e] = -1;
      end
    end
    entry_ready = entry_ready & ~engines;
    @(negedge clk);
  endtask

  // READ, FREE AND ENTRY MONITOR
  // The stream's own port_engine names the engine of each read.
  logic [4:0] freed [2][$];
  longint     last_step [2][4];
  int         steps [4][2];
  int         step_total = 0;
  int         closest = 1000;

  function automatic void read(input int half, input int engine, input logic [8:0] address);
    int record;
    int position;
    logic [8:0] expected;

    record = visit_record[engine];
    position = read_position[engine][half];
    read_position[engine][half]++;
    if (record < 0) begin
      miss($sformatf("half %0d reads address %0d for engine %0d, which has no visit", half, address, engine));
      return;
    end
    if (position >= record_count[record][half]) begin
      miss($sformatf("engine %0d half %0d reads entry %0d of %0d", engine, half, position, record_count[record][half]));
      return;
    end

    expected = {record_chain[record][half][position / 16], 4'(position % 16)};
    if (address !== expected)
      miss($sformatf("engine %0d half %0d entry %0d reads chunk %0d index %0d, its chain chunk %0d index %0d", engine,
                     half, position, address[8:4], address[3:0], expected[8:4], expected[3:0]));

    if (position % 16 == 15 || position + 1 == record_count[record][half]) freed[half].push_back(expected[8:4]);
    if (position % 16 == 15 && position + 1 < record_count[record][half]) begin
      for (int f = 0; f < 4; f++) begin
        if (f != engine && last_step[half][f] >= 0 && cycle - last_step[half][f] < longint'(closest))
          closest = int'(cycle - last_step[half][f]);
      end
      last_step[half][engine] = cycle;
      steps[engine][half]++;
      step_total++;
    end
  endfunction

  initial begin
    foreach (last_step[h, e]) last_step[h][e] = -1;
  end

  // A returned chunk gets a link and entries that no chain has, away from
  // the edge at which the stream reads the table
  int returned [2][$];

  always @(negedge clk) begin
    for (int h = 0; h < 2; h++) begin
      while (returned[h].size() > 0) begin
        int chunk;

        chunk = returned[h].pop_front();
        link_table[h][chunk] = stale_link(h, chunk);
        for (int i = 0; i < 16; i++) bin_memory[h][{5'(chunk), 4'(i)}] = 32'hdead_0000 | 32'(chunk);
        chunk_pool[h].push_back(chunk);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 2; p++) begin
        if (free_valid[p] === 1'b1) begin
          if (freed[p].size() == 0) begin
            miss($sformatf("half %0d frees chunk %0d after no last read", p, free_chunk[p]));
          end else if (free_chunk[p] !== freed[p][0]) begin
            miss($sformatf("half %0d frees chunk %0d, not %0d", p, free_chunk[p], freed[p][0]));
            void'(freed[p].pop_front());
          end else begin
            void'(freed[p].pop_front());
            returned[p].push_back(int'(free_chunk[p]));
          end
        end else if (free_valid[p] !== 1'b0) begin
          miss($sformatf("free_valid[%0d] is unknown", p));
        end

        if (bin_csb1[p] === 1'b0) read(p, int'(u_stream.port_engine[p]), bin_addr1[p]);
        else if (bin_csb1[p] !== 1'b1) miss($sformatf("bin_csb1[%0d] is unknown", p));
      end

      for (int e = 0; e < 4; e++) begin
        if (entry_valid[e] === 1'b1) begin
          int record;
          int half;
          int position;

          entries++;
          record = int'(entry_data[e][31:24]);
          half = int'(entry_data[e][16]);
          position = int'(entry_data[e][15:0]);
          if ($isunknown(entry_data[e]) || entry_data[e][23:17] != 7'd0) begin
            miss($sformatf("engine %0d takes entry %h, which no chain holds", e, entry_data[e]));
          end else if (visit_record[e] < 0) begin
            miss($sformatf("engine %0d takes an entry with no visit", e));
          end else if (record != visit_record[e] || position != received[e][half]) begin
            miss($sformatf("engine %0d takes record %0d half %0d entry %0d, expected record %0d entry %0d", e, record,
                           half, position, visit_record[e], received[e][half]));
            received[e][half]++;
          end else begin
            received[e][half]++;
          end
        end else if (entry_valid[e] !== 1'b0) begin
          miss($sformatf("entry_valid[%0d] is unknown", e));
        end
      end
    end
  end

  // LINK CHECK AND MOVES
  // A firing of the check module's assertions fails the run through the
  // simulator's exit code. Its firings are also counted here from its own
  // step and refresh terms, so that the verdict shows them. A cursor moved
  // where its chunk differs from the edge before.
  int                   link_fired = 0;
  logic [3:0][1:0][4:0] chunk_last;
  longint               moved_at [4][2];
  int                   moved_together [2] = '{0, 0};
  int                   soonest = 1000;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < 4; e++) begin
        for (int h = 0; h < 2; h++) begin
          if (u_link_check.step[e][h] === 1'b1) begin
            if (cycle - moved_at[e][h] < longint'(soonest)) soonest = int'(cycle - moved_at[e][h]);
            if (u_link_check.fresh[e][h] !== 1'b1) begin
              link_fired++;
              miss($sformatf("link check: engine %0d half %0d steps with no link read since it moved", e, h));
            end
            if (u_stream.cursor_link[e][h] !== link_table[h][u_stream.cursor_chunk[e][h]]) begin
              link_fired++;
              miss($sformatf("link check: engine %0d half %0d steps from chunk %0d with link %0d, table %0d", e, h,
                             u_stream.cursor_chunk[e][h], u_stream.cursor_link[e][h],
                             link_table[h][u_stream.cursor_chunk[e][h]]));
            end
          end
        end
      end

      for (int h = 0; h < 2; h++) begin
        int moved;

        moved = 0;
        for (int e = 0; e < 4; e++) begin
          if (u_stream.cursor_chunk[e][h] !== chunk_last[e][h]) begin
            moved_at[e][h] = cycle;
            if (u_stream.live[e] === 1'b1) moved++;
          end
        end
        if (moved > moved_together[h]) moved_together[h] = moved;
      end
    end
    chunk_last <= u_stream.cursor_chunk;
  end

  // SEQUENCE
  initial begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 32; i++) begin
        link_table[h][i] = stale_link(h, i);
        chunk_pool[h].push_back((i * 13 + 5 * h) % 32);
      end
      for (int a = 0; a < 512; a++) bin_memory[h][a] = 32'hdead_0000 | 32'(a);
    end
    foreach (waiting[e]) waiting[e] = 2'b00;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Four chains of four chunks in half 0, all engines live from one edge
    write_record(0, 0, 64, 48);
    write_record(1, 0, 60, 35);
    write_record(2, 0, 49, 0);
    write_record(3, 0, 57, 20);
    repeat (2) @(negedge clk);
    start_visits(4'b1111, 4'b1111);
    finish_visits(4'b1111);

    // Both buffers of every engine wait, 32 chunks of half 0 in all. The
    // dispatch never turns next_buffer while both wait; it is turned here
    // in the cycle of the rise, so that all eight cursors move at the edge
    // that makes the engines live.
    write_record(0, 1, 64, 16);
    write_record(1, 1, 50, 31);
    write_record(2, 1, 61, 40);
    write_record(3, 1, 52, 0);
    write_record(0, 0, 55, 33);
    write_record(1, 0, 64, 17);
    write_record(2, 0, 49, 1);
    write_record(3, 0, 58, 47);
    repeat (2) @(negedge clk);
    start_visits(4'b1111, 4'b0000);
    finish_visits(4'b1111);

    // The older records, their cursors moved at the end of the last visits
    start_visits(4'b1111, 4'b1111);
    finish_visits(4'b1111);

    // Staggered rises with even halves, so that the steps of one half fall
    // a cycle or two apart
    write_record(0, 1, 64, 64);
    write_record(1, 1, 64, 64);
    write_record(2, 1, 64, 64);
    write_record(3, 1, 64, 64);
    repeat (2) @(negedge clk);
    start_visits(4'b0011, 4'b0000);
    start_visits(4'b0100, 4'b0000);
    start_visits(4'b1000, 4'b0000);
    finish_visits(4'b1111);

    // Verdict
    for (int h = 0; h < 2; h++) begin
      if (chunk_pool[h].size() != 32) miss($sformatf("half %0d: %0d of 32 chunks back on the free list", h,
                                                     chunk_pool[h].size()));
      if (freed[h].size() != 0) miss($sformatf("half %0d: %0d chunks read out but never freed", h, freed[h].size()));
    end
    for (int e = 0; e < 4; e++) begin
      for (int h = 0; h < 2; h++) begin
        if (steps[e][h] == 0) miss($sformatf("engine %0d never stepped in half %0d", e, h));
      end
    end
    if (moved_together[0] != 4) miss($sformatf("at most %0d cursors of half 0 moved at one edge, not 4", moved_together[0]));
    if (soonest > SOONEST_STEP) miss($sformatf("the soonest step came %0d cycles after its move", soonest));
    if (closest > CLOSE_STEPS) miss($sformatf("two engines' steps in one half came %0d cycles apart at the closest",
                                             closest));

    $display("link rotation: %0d visits, %0d entries, %0d steps, the soonest %0d cycles after its move, the closest two of one half %0d cycles apart, %0d cursors of half 0 moved at one edge, link check fired %0d times",
             visits, entries, step_total, soonest, closest, moved_together[0], link_fired);
    if (errors == 0) $display("link rotation: PASS");
    else $error("link rotation: FAIL, %0d errors", errors);
    $finish;
  end

  always @(posedge clk) begin
    if (cycle > 10 * VISIT_LIMIT) $fatal(1, "link rotation: FAIL, still running after %0d cycles", cycle);
  end

endmodule
