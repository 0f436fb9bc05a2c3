// Bin SRAM read ports, chunk chains and the entry streams to the engines.
module psc_scheduler_stream (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  record_write,
  input  logic [1:0]            record_engine,
  input  logic                  record_buffer,
  input  logic [3:0]            next_buffer,
  input  logic [1:0][4:0]       close_head,      // by half
  input  logic [1:0][7:0]       close_count,

  output logic [1:0]            bin_csb1,
  output logic [1:0][8:0]       bin_addr1,
  input  logic [1:0][31:0]      bin_dout1,
  output logic [1:0][4:0]       link_chunk,
  input  logic [1:0][4:0]       link_next,
  output logic [1:0]            free_valid,
  output logic [1:0][4:0]       free_chunk,

  output logic [3:0]            entry_valid,
  output logic [3:0][31:0]      entry_data,
  input  logic [3:0]            entry_ready
);

  logic rst_eff_n;

  assign rst_eff_n = rst_n | test_mode;

  // VISIT RECORDS

  logic [3:0][1:0][1:0][4:0] record_head;     // engine, buffer, half
  logic [3:0][1:0][1:0][7:0] record_count;

  always_ff @(posedge clk) begin
    if (record_write) begin
      record_head[record_engine][record_buffer] <= close_head;
      record_count[record_engine][record_buffer] <= close_count;
    end
  end

  // LOADED VISITS

  // The oldest visit with entries owns the next rise of entry_ready. With
  // both buffers waiting the older one is the buffer dispatched next.
  logic [3:0][1:0] waiting;
  logic [3:0]      ready_last;
  logic [3:0]      rise;
  logic [3:0]      rise_buffer;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      rise[e] = entry_ready[e] & !ready_last[e];
      rise_buffer[e] = (waiting[e][0] & waiting[e][1]) ? next_buffer[e] : waiting[e][1];
    end
  end

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      waiting <= '0;
      ready_last <= '0;
    end else begin
      ready_last <= entry_ready;
      for (int e = 0; e < 4; e++) begin
        for (int b = 0; b < 2; b++) begin
          if (record_write & (record_engine == 2'(e)) & (record_buffer == 1'(b))) begin
            waiting[e][b] <= 1'b1;
          end else if (rise[e] & (rise_buffer[e] == 1'(b))) begin
            waiting[e][b] <= 1'b0;
          end
        end
      end
    end
  end

  // STREAM CURSORS

  // Each engine keeps a read position in both halves of its streaming visit.
  // While an engine is not live its cursors follow the record that its next
  // rise will start, so that the rise needs no wider fan-out than before.
  logic [3:0]           live;
  logic [3:0][1:0][4:0] cursor_chunk;        // engine, half
  logic [3:0][1:0][3:0] cursor_index;
  logic [3:0][1:0][7:0] cursor_left;
  logic [3:0][8:0]      engine_left;         // entries of both halves not yet read

  // ENGINE ORDER

  // Engines with fewer entries left come first, so that visits end and free
  // their engines early. The order is registered and so lags the counts by a
  // cycle, which keeps the compares off the read address path.
  logic [3:0][8:0] key;
  logic [3:0][1:0] rank;
  logic [3:0][1:0] ranked;
  logic [3:0][1:0] order;                    // engine at each rank

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      key[e] = live[e] ? engine_left[e] : 9'h1ff;
    end
    for (int e = 0; e < 4; e++) begin
      rank[e] = 2'd0;
      for (int f = 0; f < 4; f++) begin
        if ((f < e) ? (key[f] <= key[e]) : (key[f] < key[e])) begin
          rank[e] = rank[e] + 2'd1;
        end
      end
    end
    ranked = '0;
    for (int r = 0; r < 4; r++) begin
      for (int e = 0; e < 4; e++) begin
        if (rank[e] == 2'(r)) begin
          ranked[r] = 2'(e);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      order <= {2'd3, 2'd2, 2'd1, 2'd0};
    end else begin
      order <= ranked;
    end
  end

  // PAIR SELECTION

  // Every cycle each port reads for a different engine, and a pair that
  // keeps both ports reading beats a better engine alone.
  logic [3:0][1:0] request;                  // engine, half
  logic [1:0]      port_read;
  logic [1:0][1:0] port_engine;
  logic            paired;
  logic [1:0]      first;
  logic [1:0]      second;
  logic            straight;
  logic            crossed;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int h = 0; h < 2; h++) begin
        request[e][h] = live[e] & (cursor_left[e][h] != 8'd0);
      end
    end

    // Pairs by rank: 0 and 1, 0 and 2, 0 and 3, 1 and 2, 1 and 3, 2 and 3.
    // The better engine takes the port of its larger half where it can.
    port_read = 2'b00;
    port_engine = '0;
    paired = 1'b0;
    first = 2'd0;
    second = 2'd0;
    straight = 1'b0;
    crossed = 1'b0;
    for (int i = 0; i < 3; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        first = order[i];
        second = order[j];
        straight = request[first][0] & request[second][1];
        crossed = request[first][1] & request[second][0];
        if (!paired & (straight | crossed)) begin
          paired = 1'b1;
          port_read = 2'b11;
          if (straight & (!crossed | (cursor_left[first][0] >= cursor_left[first][1]))) begin
            port_engine[0] = first;
            port_engine[1] = second;
          end else begin
            port_engine[0] = second;
            port_engine[1] = first;
          end
        end
      end
    end

    // Otherwise the best engine with entries left reads alone
    if (!paired) begin
      for (int r = 3; r >= 0; r--) begin
        if (request[order[r]] != 2'b00) begin
          port_read = 2'b00;
          if (request[order[r]][0] & (!request[order[r]][1] | (cursor_left[order[r]][0] >= cursor_left[order[r]][1]))) begin
            port_read[0] = 1'b1;
            port_engine[0] = order[r];
          end else begin
            port_read[1] = 1'b1;
            port_engine[1] = order[r];
          end
        end
      end
    end
  end

  // An engine takes one entry a cycle, so two reads never name one engine
  assert property (@(posedge clk) disable iff (!rst_n) (port_read == 2'b11) |-> (port_engine[0] != port_engine[1]));

  // CURSOR UPDATE

  logic [3:0][1:0] take;                     // engine, half
  logic [3:0]      finish;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int h = 0; h < 2; h++) begin
        take[e][h] = port_read[h] & (port_engine[h] == 2'(e));
      end
      finish[e] = (take[e] != 2'b00) & (engine_left[e] == 9'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      live <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (rise[e]) begin
          live[e] <= 1'b1;
        end else if (live[e] & finish[e]) begin
          live[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (!live[e]) begin
        engine_left[e] <= 9'(record_count[e][rise_buffer[e]][0]) + 9'(record_count[e][rise_buffer[e]][1]);
      end else if (take[e] != 2'b00) begin
        engine_left[e] <= engine_left[e] - 9'd1;
      end
      for (int h = 0; h < 2; h++) begin
        if (!live[e]) begin
          cursor_chunk[e][h] <= record_head[e][rise_buffer[e]][h];
          cursor_index[e][h] <= 4'd0;
          cursor_left[e][h] <= record_count[e][rise_buffer[e]][h];
        end else if (take[e][h]) begin
          cursor_index[e][h] <= cursor_index[e][h] + 4'd1;
          cursor_left[e][h] <= cursor_left[e][h] - 8'd1;
          if (cursor_index[e][h] == 4'd15) begin
            cursor_chunk[e][h] <= link_next[h];
          end
        end
      end
    end
  end

  // READ PORTS

  logic [1:0][4:0] port_chunk;
  logic [1:0][3:0] port_index;
  logic [1:0]      port_last;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_chunk[p] = cursor_chunk[port_engine[p]][p];
      port_index[p] = cursor_index[port_engine[p]][p];
      port_last[p] = (cursor_left[port_engine[p]][p] == 8'd1);
      bin_csb1[p] = !port_read[p];
      bin_addr1[p] = {port_chunk[p], port_index[p]};
      link_chunk[p] = port_chunk[p];
    end
  end

  // A chunk goes back to the free list in the cycle after its last read
  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      free_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        free_valid[p] <= port_read[p] & ((port_index[p] == 4'd15) | port_last[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      free_chunk[p] <= port_chunk[p];
    end
  end

  // READ DATA AND STREAM REGISTERS

  logic [1:0]      tag_valid;
  logic [1:0][1:0] tag_engine;
  logic [1:0]      read_valid;
  logic [1:0][1:0] read_engine;
  logic [1:0][31:0] read_data;
  logic [3:0][1:0] route;                 // engine, port

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      tag_valid <= '0;
      read_valid <= '0;
      entry_valid <= '0;
    end else begin
      tag_valid <= port_read;
      read_valid <= tag_valid;
      for (int e = 0; e < 4; e++) begin
        entry_valid[e] <= route[e][0] | route[e][1];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int p = 0; p < 2; p++) begin
        route[e][p] = read_valid[p] & (read_engine[p] == 2'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_engine <= port_engine;
    read_engine <= tag_engine;
    for (int p = 0; p < 2; p++) begin
      if (tag_valid[p]) begin
        read_data[p] <= bin_dout1[p];
      end
    end
    for (int e = 0; e < 4; e++) begin
      if (route[e][0]) begin
        entry_data[e] <= read_data[0];
      end else if (route[e][1]) begin
        entry_data[e] <= read_data[1];
      end
    end
  end

endmodule
