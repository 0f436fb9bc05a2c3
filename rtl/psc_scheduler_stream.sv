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
  logic [3:0]      stream_buffer;
  logic [3:0][1:0] pending;               // engine, half
  logic [3:0]      rise;
  logic [3:0]      rise_buffer;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      rise[e] = entry_ready[e] & !ready_last[e];
      rise_buffer[e] = (waiting[e][0] & waiting[e][1]) ? next_buffer[e] : waiting[e][1];
    end
  end

  // PORT SELECTION

  logic [1:0]      port_active;
  logic [1:0][1:0] port_engine;
  logic [1:0][4:0] port_chunk;
  logic [1:0][3:0] port_index;
  logic [1:0][7:0] port_remaining;
  logic [1:0][1:0] port_last_pick;
  logic [1:0]      port_last;
  logic [1:0]      port_continue;
  logic [3:0]      eligible0;
  logic [3:0]      eligible1;
  logic [2:0]      choice0;
  logic [2:0]      choice1;
  logic [1:0]      pick;
  logic [1:0][1:0] pick_engine;

  // Returns {found, engine}, searching from the engine after the last pick
  function automatic logic [2:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [2:0] result;
    logic [1:0] engine;
    result = {1'b0, last};
    for (int step = 3; step >= 0; step--) begin
      engine = last + 2'd1 + step[1:0];
      if (request[engine]) begin
        result = {1'b1, engine};
      end
    end
    return result;
  endfunction

  // Port 0 picks first and port 1 avoids its choice, so that an engine is fed
  // by one port at a time
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_last[p] = (port_remaining[p] == 8'd1);
      port_continue[p] = port_active[p] & !port_last[p];
    end
    for (int e = 0; e < 4; e++) begin
      eligible0[e] = pending[e][0] & !(port_continue[1] & (port_engine[1] == 2'(e)));
    end
    choice0 = round_robin(eligible0, port_last_pick[0]);
    for (int e = 0; e < 4; e++) begin
      eligible1[e] = pending[e][1] & !(port_continue[0] & (port_engine[0] == 2'(e))) & !(!port_continue[0] & choice0[2] & (choice0[1:0] == 2'(e)));
    end
    choice1 = round_robin(eligible1, port_last_pick[1]);
    pick[0] = !port_continue[0] & choice0[2];
    pick[1] = !port_continue[1] & choice1[2];
    pick_engine[0] = choice0[1:0];
    pick_engine[1] = choice1[1:0];
  end

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      waiting <= '0;
      ready_last <= '0;
      stream_buffer <= '0;
      pending <= '0;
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
        if (rise[e]) begin
          stream_buffer[e] <= rise_buffer[e];
        end
        for (int p = 0; p < 2; p++) begin
          if (rise[e]) begin
            pending[e][p] <= (record_count[e][rise_buffer[e]][p] != 8'd0);
          end else if (pick[p] & (pick_engine[p] == 2'(e))) begin
            pending[e][p] <= 1'b0;
          end
        end
      end
    end
  end

  // READ PORTS

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      port_active <= '0;
      port_engine <= '0;
      port_chunk <= '0;
      port_index <= '0;
      port_remaining <= '0;
      port_last_pick <= {2'd3, 2'd3};
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (pick[p]) begin
          port_active[p] <= 1'b1;
          port_engine[p] <= pick_engine[p];
          port_chunk[p] <= record_head[pick_engine[p]][stream_buffer[pick_engine[p]]][p];
          port_index[p] <= 4'd0;
          port_remaining[p] <= record_count[pick_engine[p]][stream_buffer[pick_engine[p]]][p];
          port_last_pick[p] <= pick_engine[p];
        end else if (port_active[p]) begin
          port_active[p] <= !port_last[p];
          port_index[p] <= port_index[p] + 4'd1;
          port_remaining[p] <= port_remaining[p] - 8'd1;
          if (port_index[p] == 4'd15) begin
            port_chunk[p] <= link_next[p];
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      bin_csb1[p] = !port_active[p];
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
        free_valid[p] <= port_active[p] & ((port_index[p] == 4'd15) | port_last[p]);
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
      tag_valid <= port_active;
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
