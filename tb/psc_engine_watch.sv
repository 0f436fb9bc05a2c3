// Checks and counts at the pins of every tile engine partition, bound into each instance.
package psc_engine_watch_pkg;

  localparam int ENGINES = 4;
  localparam int READ_TO_PINS = 4;       // bin SRAM read address to the partition's input register

  int engines = 0;                       // instances bound so far
  int errors = 0;

  // STATE AT THE LAST RISING EDGE
  // Taken from each engine's pins before the edge's own transfers.
  bit holding [ENGINES];                 // a loaded visit with unread entries
  bit ready [ENGINES];                   // entry_ready
  bit delivered [ENGINES];               // an entry taken at the edge
  bit started [ENGINES];                 // the visit being merged has had an entry
  bit between [ENGINES];                 // and exactly one of its halves so far
  bit took [ENGINES];                    // a descriptor taken at the edge
  int took_tile [ENGINES];
  bit took_entries [ENGINES];
  bit freed [ENGINES];                   // a done_ pulse at the edge
  int freed_tile [ENGINES];
  int freed_beats [ENGINES];
  longint entries [ENGINES];             // entries taken since the engine's reset

  function automatic int attach();
    return engines++;
  endfunction

  function automatic void miss(input string text);
    errors++;
    if (errors <= 20) $display("ERROR: %0t %s", $time, text);
  endfunction

endpackage

module psc_engine_watch (
  input logic        clk,
  input logic        rst_n,
  input logic        desc_valid,
  input logic        desc_ready,
  input logic [9:0]  desc_tile,
  input logic        desc_buffer,
  input logic        desc_full,
  input logic [15:0] desc_mask,
  input logic [7:0]  desc_count0,
  input logic [7:0]  desc_count1,
  input logic        entry_valid,
  input logic        entry_ready,
  input logic        done_valid,
  input logic        done_buffer,
  input logic [9:0]  done_tile,
  input logic        fb_req_valid,
  input logic        fb_req_ready,
  input logic        fb_req_write,
  input logic        fb_rsp_valid
);

  import psc_engine_watch_pkg::*;

  typedef struct {
    int tile;
    bit buffer;
    int beats;
    int reads;                           // load requests taken
    int words;                           // load response words still to come
    int stores;                          // store words taken
    int halves [2];
    int unread;
    int taken;
    longint id;
  } visit_t;

  int     engine;
  string  name;
  visit_t visits [$];
  int     free;
  bit     ready_before;
  int     free_before;
  bit     buffer_before;
  bit     any_before;
  longint next_id = 0;

  // The merge rate counts bin SRAM reads, which reach the pins a fixed
  // READ_TO_PINS edges later, so the state at the pins is kept that long.
  bit     ready_history [READ_TO_PINS + 1];
  longint visit_history [READ_TO_PINS + 1];

  initial begin
    engine = attach();
    name = $sformatf("%m");
    if (engine >= ENGINES) miss($sformatf("%s: more tile engines than the design has", name));
  end

  function automatic int merging();
    foreach (visits[i]) if (visits[i].unread != 0) return i;
    return -1;
  endfunction

  always @(posedge clk) begin
    visit_t visit;
    int     current;
    int     beats;

    if (engine < ENGINES) begin
      holding[engine] = 1'b0;
      delivered[engine] = 1'b0;
      took[engine] = 1'b0;
      freed[engine] = 1'b0;
      started[engine] = 1'b0;
      between[engine] = 1'b0;
      ready[engine] = entry_ready === 1'b1;
    end

    if (rst_n !== 1'b1) begin
      visits.delete();
      foreach (ready_history[i]) ready_history[i] = 1'b0;
      free = 2;
      ready_before = 1'b0;
      free_before = 2;
      any_before = 1'b0;
      if (engine < ENGINES) entries[engine] = 0;
    end else if (engine < ENGINES) begin

      // Loaded visit with unread entries at the read READ_TO_PINS edges ago. The
      // engine states that its tile is fully loaded by raising entry_ready, and
      // an entry taken at this edge was read from its bin SRAM at that one.
      current = merging();
      for (int i = READ_TO_PINS; i > 0; i--) begin
        ready_history[i] = ready_history[i - 1];
        visit_history[i] = visit_history[i - 1];
      end
      ready_history[0] = current >= 0 && visits[current].words == 0 && entry_ready === 1'b1;
      visit_history[0] = current >= 0 ? visits[current].id : -1;
      ready[engine] = ready_history[READ_TO_PINS];
      if (ready_history[READ_TO_PINS]) begin
        foreach (visits[i]) begin
          if (visits[i].id == visit_history[READ_TO_PINS] && visits[i].unread != 0) begin
            holding[engine] = 1'b1;
            started[engine] = visits[i].taken != 0;
            between[engine] = visits[i].taken == visits[i].halves[0] ||
                              visits[i].taken == visits[i].halves[1];
          end
        end
      end

      // Descriptor ready only with a free buffer
      if (desc_ready === 1'b1 && free == 0)
        miss($sformatf("%s: desc_ready high with both tile buffers taken", name));
      if (desc_valid === 1'b1 && desc_ready === 1'b1 && free == 0)
        miss($sformatf("%s: descriptor of tile %0d taken without a free tile buffer", name, desc_tile));
      if (desc_ready === 1'b1 && ready_before && free == 1 && free_before == 1)
        miss($sformatf("%s: desc_ready high in two cycles in a row with one tile buffer free", name));
      ready_before = desc_ready === 1'b1;
      free_before = free;

      // Descriptor taken
      if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
        beats = desc_full ? 128 : 8 * $countones(desc_mask);
        visit.tile = int'(desc_tile);
        visit.buffer = desc_buffer;
        visit.beats = beats;
        visit.reads = 0;
        visit.words = 2 * beats;
        visit.stores = 0;
        visit.halves[0] = int'(desc_count0);
        visit.halves[1] = int'(desc_count1);
        visit.unread = int'(desc_count0) + int'(desc_count1);
        visit.taken = 0;
        visit.id = next_id++;
        foreach (visits[i])
          if (visits[i].buffer == desc_buffer)
            miss($sformatf("%s: tile %0d given buffer %0d, which holds tile %0d", name, desc_tile, desc_buffer,
                           visits[i].tile));
        if (any_before && desc_buffer == buffer_before)
          miss($sformatf("%s: buffer %0d given twice in a row", name, desc_buffer));
        buffer_before = desc_buffer;
        any_before = 1'b1;
        visits.push_back(visit);
        free--;
        took[engine] = 1'b1;
        took_tile[engine] = visit.tile;
        took_entries[engine] = visit.unread != 0;
      end

      // Requests: a beat's read, or its two store words
      if (fb_req_valid === 1'b1 && fb_req_ready === 1'b1) begin
        current = -1;
        if (fb_req_write !== 1'b1) begin
          foreach (visits[i]) if (current < 0 && visits[i].reads < visits[i].beats) current = i;
          if (current < 0) miss($sformatf("%s: read request beyond the beats of every visit taken", name));
          else visits[current].reads++;
        end else if (visits.size() == 0 || visits[0].stores == 2 * visits[0].beats) begin
          miss($sformatf("%s: store word beyond the beats of the oldest visit", name));
        end else begin
          visits[0].stores++;
        end
      end

      // Load responses, in the order the visits were taken
      if (fb_rsp_valid === 1'b1) begin
        current = -1;
        foreach (visits[i]) if (current < 0 && visits[i].words != 0) current = i;
        if (current < 0) miss($sformatf("%s: load response with no load outstanding", name));
        else visits[current].words--;
      end

      // Entries, in the order the visits were taken
      if (entry_valid === 1'b1 && entry_ready !== 1'b1)
        miss($sformatf("%s: entry sent while entry_ready is low", name));
      if (entry_valid === 1'b1 && entry_ready === 1'b1) begin
        current = merging();
        if (current < 0) begin
          miss($sformatf("%s: entry beyond the counts of every visit taken", name));
        end else begin
          if (visits[current].words != 0)
            miss($sformatf("%s: entry for tile %0d before its load completed", name, visits[current].tile));
          visits[current].unread--;
          visits[current].taken++;
        end
        delivered[engine] = 1'b1;
        entries[engine]++;
      end

      // Visit done
      if (done_valid === 1'b1) begin
        if (visits.size() == 0) begin
          miss($sformatf("%s: done_ pulse with no visit taken", name));
        end else begin
          visit = visits.pop_front();
          if (done_buffer !== visit.buffer || int'(done_tile) != visit.tile)
            miss($sformatf("%s: done_ names buffer %0d tile %0d, the oldest visit is buffer %0d tile %0d", name,
                           done_buffer, done_tile, visit.buffer, visit.tile));
          if (visit.unread != 0 || visit.words != 0 || visit.stores != 2 * visit.beats)
            miss($sformatf("%s: tile %0d done with %0d entries, %0d load words and %0d store words missing", name,
                           visit.tile, visit.unread, visit.words, 2 * visit.beats - visit.stores));
          free++;
          freed[engine] = 1'b1;
          freed_tile[engine] = visit.tile;
          freed_beats[engine] = visit.beats;
        end
      end
    end
  end

endmodule
