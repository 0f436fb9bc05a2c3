// Reference model with scans counted without wrapping, for the visit runs.
package psc_visit_model_pkg;

  import psc_model_pkg::*;

  class psc_visit_model extends psc_model;
    int touched [TILES];                 // scan of the tile's last first touch, not wrapped

    function new();
      super.new();
      foreach (touched[i]) touched[i] = 0;
    endfunction

    // One beat accepted at the spoke port. The scan is scan_starts, which no core
    // reset clears, so a run must not reset the core after its bring-up.
    function void take(input bit first, input bit last_beat, input logic [15:0] data);
      if (first) begin
        header(data[11:0]);
        in_spoke = !last_beat;
      end else if (in_spoke) begin
        place(next_sample, data[7:0]);
        place(next_sample + 1, data[15:8]);
        next_sample += 2;
        in_spoke = !last_beat;
      end
    endfunction

    function void place(input int n, input logic [7:0] value);
      int x;
      int y;
      int tile;

      samples++;
      if (!sample_position(step_x, step_y, n, x, y)) return;
      samples_in_image++;
      tile = tile_of(x, y);
      tile_touches[tile]++;
      if (touched[tile] != int'(scan_starts)) begin
        decay_tile(tile, (int'(scan_starts) - touched[tile]) * int'(decay_step));
        touched[tile] = int'(scan_starts);
        last[tile] = scan;
        full_visits++;
      end
      if (value >= threshold) begin
        paint(x, y, value, span_of(n));
        entries++;
        tile_entries[tile]++;
      end
    endfunction

    // Scans since the tile's last touch
    function int age(input int tile);
      return int'(scan_starts) - touched[tile];
    endfunction
  endclass

endpackage
