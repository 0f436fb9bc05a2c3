// Spoke port: input register, beat FIFO, header decode and scan counting.
module psc_spoke_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        accept_enable,

  input  logic        spoke_valid,
  output logic        spoke_ready,
  input  logic        spoke_first,
  input  logic        spoke_last,
  input  logic [15:0] spoke_data,

  output logic        azimuth_valid,
  input  logic        azimuth_ready,
  output logic [11:0] azimuth,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic        beat_header,
  output logic [15:0] beat_data,       // header: bit 15 starts a scan, bits 11:0 azimuth

  output logic [7:0]  scan,
  output logic        scan_start,
  input  logic        scan_hold
);

  localparam int DEPTH = 32;

  logic rst_eff_n;

  assign rst_eff_n = rst_n | test_mode;

  // PORT REGISTER

  logic        port_valid;
  logic        port_first;
  logic        port_last;
  logic [15:0] port_data;
  logic        accept;

  assign accept = spoke_valid & spoke_ready;

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port_first <= spoke_first;
      port_last <= spoke_last;
      port_data <= spoke_data;
    end
  end

  // SCAN DECISION

  logic        in_spoke;
  logic        have_previous;
  logic        rise_flag;
  logic [11:0] previous;
  logic [12:0] difference;
  logic        fall;
  logic        rise;
  logic        new_scan;
  logic        port_header;
  logic        port_sample;

  assign port_header = port_valid & port_first;
  assign port_sample = port_valid & ~port_first & in_spoke;

  // Plain difference of the two azimuths, not modulo a turn
  assign difference = {1'b0, previous} - {1'b0, port_data[11:0]};
  assign fall = ~difference[12] & difference[11] & (|difference[10:0]);
  assign rise = difference[12] & ~difference[11];
  assign new_scan = have_previous & fall & ~rise_flag;

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      in_spoke <= 1'b0;
      have_previous <= 1'b0;
      rise_flag <= 1'b0;
      previous <= '0;
    end else begin
      if (port_header) begin
        in_spoke <= ~port_last;
        have_previous <= 1'b1;
        previous <= port_data[11:0];
        if (have_previous & fall) begin
          rise_flag <= 1'b0;
        end else if (have_previous & rise) begin
          rise_flag <= 1'b1;
        end
      end else if (port_sample & port_last) begin
        in_spoke <= 1'b0;
      end
    end
  end

  // BEAT FIFO

  logic [16:0] fifo_mem [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;
  logic [16:0] fifo_in;
  logic [16:0] fifo_head;

  assign fifo_push = port_header | port_sample;
  assign fifo_pop = beat_valid & beat_ready;
  assign fifo_in = {port_first, port_first ? new_scan : port_data[15], port_data[14:0]};

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_mem[write_pointer] <= fifo_in;
    end
  end

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      fifo_count <= fifo_count + {5'd0, fifo_push} - {5'd0, fifo_pop};
    end
  end

  // A header that starts a scan stays in the FIFO while the scheduler holds
  // scan starts back.
  assign fifo_head = fifo_mem[read_pointer];
  assign beat_valid = (fifo_count != 6'd0) & ~(fifo_head[16] & fifo_head[15] & scan_hold);
  assign beat_header = fifo_head[16];
  assign beat_data = fifo_head[15:0];

  // AZIMUTH QUEUE

  logic [11:0] azimuth_slot [2];
  logic [1:0]  azimuth_count;
  logic        azimuth_push;
  logic        azimuth_pop;

  assign azimuth_push = port_header;
  assign azimuth_pop = azimuth_valid & azimuth_ready;
  assign azimuth_valid = azimuth_count != 2'd0;
  assign azimuth = azimuth_slot[0];

  always_ff @(posedge clk) begin
    if (azimuth_pop) begin
      azimuth_slot[0] <= (azimuth_count == 2'd2) ? azimuth_slot[1] : port_data[11:0];
    end else if (azimuth_push & (azimuth_count == 2'd0)) begin
      azimuth_slot[0] <= port_data[11:0];
    end
    if (azimuth_push) begin
      azimuth_slot[1] <= port_data[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      azimuth_count <= '0;
    end else begin
      azimuth_count <= azimuth_count + {1'b0, azimuth_push} - {1'b0, azimuth_pop};
    end
  end

  // READY
  // Space is counted without this cycle's pops, so the port never overruns
  // the FIFO or the azimuth queue while the ready flop stays a plain register.

  logic [5:0] fifo_claimed;
  logic [1:0] azimuth_claimed;
  logic       space_ready;

  assign fifo_claimed = fifo_count + {5'd0, port_valid} + {5'd0, accept};
  assign azimuth_claimed = azimuth_count + {1'b0, port_header} + {1'b0, accept & spoke_first};

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      space_ready <= 1'b0;
    end else begin
      space_ready <= (fifo_claimed < 6'd32) & (azimuth_claimed < 2'd2);
    end
  end

  assign spoke_ready = space_ready & accept_enable;

  // SCAN COUNT

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      scan <= '0;
      scan_start <= 1'b0;
    end else begin
      scan_start <= fifo_pop & beat_header & beat_data[15];
      if (fifo_pop & beat_header & beat_data[15]) begin
        scan <= scan + 8'd1;
      end
    end
  end

endmodule
