// Frame-buffer port: engine request arbitration, write packing, read credits and response routing.
module psc_fb_arbiter (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic [11:0]           cfg_fb_base,
  input  logic [3:0][1:0][9:0]  buffer_tile,     // tile of each engine buffer
  output logic [3:0][1:0]       write_pending,   // writes of each engine buffer still held here

  input  logic [3:0]            engine_req_valid,
  output logic [3:0]            engine_req_ready,
  input  logic [3:0]            engine_req_write,
  input  logic [3:0]            engine_req_buffer,
  input  logic [3:0]            engine_req_word,
  input  logic [3:0][6:0]       engine_req_beat,
  input  logic [3:0][31:0]      engine_req_wdata,
  output logic [3:0]            engine_rsp_valid,
  output logic [3:0][31:0]      engine_rsp_rdata,
  input  logic [3:0]            engine_rsp_credit,

  output logic                  fb_req_valid,
  input  logic                  fb_req_ready,
  output logic                  fb_req_write,
  output logic [31:3]           fb_req_addr,
  output logic [63:0]           fb_req_wdata,
  input  logic                  fb_rsp_valid,
  output logic                  fb_rsp_ready,
  input  logic [63:0]           fb_rsp_rdata
);

  logic rst_eff_n;

  assign rst_eff_n = rst_n | test_mode;

  // ENGINE HOLD AND PACK REGISTERS

  logic [3:0]       hold_valid;
  logic [3:0]       hold_write;
  logic [3:0]       hold_buffer;
  logic [3:0]       hold_word;
  logic [3:0][6:0]  hold_beat;
  logic [3:0][31:0] hold_wdata;
  logic [3:0]       pack_valid;
  logic [3:0]       pack_buffer;
  logic [3:0][31:0] pack_wdata;      // word 0 of a write beat
  logic [3:0][4:0]  credit;
  logic [3:0]       to_pack;
  logic [3:0]       candidate;
  logic [3:0]       grant;
  logic [3:0]       advance;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      to_pack[k] = hold_valid[k] & hold_write[k] & !hold_word[k] & !pack_valid[k];
      candidate[k] = hold_valid[k] & (hold_write[k] ? (hold_word[k] & pack_valid[k]) : (credit[k] != 5'd0));
      advance[k] = to_pack[k] | grant[k];
      engine_req_ready[k] = !hold_valid[k] | advance[k];
      write_pending[k][0] = (hold_valid[k] & hold_write[k] & !hold_buffer[k]) | (pack_valid[k] & !pack_buffer[k]);
      write_pending[k][1] = (hold_valid[k] & hold_write[k] & hold_buffer[k]) | (pack_valid[k] & pack_buffer[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      hold_valid <= '0;
      pack_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (engine_req_ready[k]) begin
          hold_valid[k] <= engine_req_valid[k];
        end
        if (to_pack[k]) begin
          pack_valid[k] <= 1'b1;
        end else if (grant[k]) begin
          pack_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (engine_req_ready[k]) begin
        hold_write[k] <= engine_req_write[k];
        hold_buffer[k] <= engine_req_buffer[k];
        hold_word[k] <= engine_req_word[k];
        hold_beat[k] <= engine_req_beat[k];
        hold_wdata[k] <= engine_req_wdata[k];
      end
      if (to_pack[k]) begin
        pack_buffer[k] <= hold_buffer[k];
        pack_wdata[k] <= hold_wdata[k];
      end
    end
  end

  // READ CREDITS

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      for (int k = 0; k < 4; k++) begin
        credit[k] <= 5'd16;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if ((grant[k] & !hold_write[k]) & !engine_rsp_credit[k]) begin
          credit[k] <= credit[k] - 5'd1;
        end else if (!(grant[k] & !hold_write[k]) & engine_rsp_credit[k]) begin
          credit[k] <= credit[k] + 5'd1;
        end
      end
    end
  end

  // ROUND ROBIN

  logic [1:0] last_engine;
  logic [1:0] grant_engine;
  logic [1:0] engine;
  logic       granted;
  logic       skid_valid;

  always_comb begin
    grant = '0;
    grant_engine = last_engine;
    granted = 1'b0;
    for (int step = 0; step < 4; step++) begin
      engine = last_engine + 2'd1 + step[1:0];
      if (!granted & !skid_valid & candidate[engine]) begin
        grant_engine = engine;
        granted = 1'b1;
      end
    end
    grant[grant_engine] = granted;
  end

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      last_engine <= 2'd3;
    end else if (granted) begin
      last_engine <= grant_engine;
    end
  end

  // REQUEST BEAT

  logic        beat_write;
  logic [31:3] beat_addr;
  logic [63:0] beat_wdata;
  logic [9:0]  beat_tile;

  assign beat_write = hold_write[grant_engine];
  assign beat_tile = buffer_tile[grant_engine][hold_buffer[grant_engine]];
  assign beat_addr = {cfg_fb_base, beat_tile, hold_beat[grant_engine]};
  assign beat_wdata = {hold_wdata[grant_engine], pack_wdata[grant_engine]};

  // PORT REGISTER AND SKID

  // The skid register takes the granted beat while the port register waits, so
  // that fb_req_ready only enables registers and never reaches the grant.
  logic        out_load;
  logic        skid_write;
  logic [31:3] skid_addr;
  logic [63:0] skid_wdata;

  assign out_load = !fb_req_valid | fb_req_ready;

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      fb_req_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        fb_req_valid <= skid_valid | granted;
        skid_valid <= 1'b0;
      end else if (granted) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (skid_valid) begin
        fb_req_write <= skid_write;
        fb_req_addr <= skid_addr;
        fb_req_wdata <= skid_wdata;
      end else begin
        fb_req_write <= beat_write;
        fb_req_addr <= beat_addr;
        fb_req_wdata <= beat_wdata;
      end
    end
    if (!out_load & granted) begin
      skid_write <= beat_write;
      skid_addr <= beat_addr;
      skid_wdata <= beat_wdata;
    end
  end

  // READ ORDER FIFO

  // At most 64 reads are outstanding, 16 credits for each engine
  logic [63:0][1:0] order;
  logic [5:0]       order_write;
  logic [5:0]       order_read;
  logic [1:0]       response_engine;
  logic             dispatch;

  assign response_engine = order[order_read];

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      order_write <= 6'd0;
      order_read <= 6'd0;
    end else begin
      if (granted & !beat_write) begin
        order_write <= order_write + 6'd1;
      end
      if (dispatch) begin
        order_read <= order_read + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (granted & !beat_write) begin
      order[order_write] <= grant_engine;
    end
  end

  // RESPONSE CAPTURE

  logic [1:0][63:0] response;
  logic             response_head;
  logic [1:0]       response_count;
  logic             response_push;
  logic [1:0]       response_count_next;

  assign response_push = fb_rsp_valid & fb_rsp_ready;

  always_comb begin
    response_count_next = response_count;
    if (response_push & !dispatch) begin
      response_count_next = response_count + 2'd1;
    end else if (!response_push & dispatch) begin
      response_count_next = response_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      response_head <= 1'b0;
      response_count <= 2'd0;
      fb_rsp_ready <= 1'b0;
    end else begin
      if (dispatch) begin
        response_head <= !response_head;
      end
      response_count <= response_count_next;
      fb_rsp_ready <= (response_count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (response_push) begin
      response[response_head ^ response_count[0]] <= fb_rsp_rdata;
    end
  end

  // RESPONSE ROUTING

  logic [3:0]       second_valid;
  logic [3:0][31:0] second_rdata;

  assign dispatch = (response_count != 2'd0) & !second_valid[response_engine];

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      engine_rsp_valid <= '0;
      second_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        engine_rsp_valid[k] <= second_valid[k] | (dispatch & (response_engine == 2'(k)));
        second_valid[k] <= dispatch & (response_engine == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (second_valid[k]) begin
        engine_rsp_rdata[k] <= second_rdata[k];
      end else if (dispatch & (response_engine == 2'(k))) begin
        engine_rsp_rdata[k] <= response[response_head][31:0];
        second_rdata[k] <= response[response_head][63:32];
      end
    end
  end

endmodule
