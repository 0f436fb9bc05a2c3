// Frame-buffer memory model: in-order completion, latency, back-pressure and reset discard.
module psc_tb_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fb_req_valid,
  output logic        fb_req_ready,
  input  logic        fb_req_write,
  input  logic [31:3] fb_req_addr,
  input  logic [63:0] fb_req_wdata,
  output logic        fb_rsp_valid,
  input  logic        fb_rsp_ready,
  output logic [63:0] fb_rsp_rdata
);

  import psc_tb_pkg::*;

  localparam int DEPTH = 64;    // accepted requests not yet completed

  typedef struct {
    bit          write;
    int          index;
    logic [63:0] data;
    longint      due;
  } request_t;

  logic [63:0] beats [131072];

  // Settings start at their declarations, so that the testbench can configure the memory
  // at time 0 whatever order the initial blocks run in.
  logic [11:0] base = 12'h000;
  int          latency = 8;
  int          ready_percent = 100;
  int          response_percent = 100;
  bit          stray = 1'b0;      // offer a response that nobody asked for
  bit          offering_stray;
  psc_random   random = new(64'd1);

  // STATE AND COUNTS
  request_t    requests [$];
  logic [63:0] responses [$];
  longint      cycle = 0;
  longint      reads = 0;
  longint      writes = 0;
  longint      last_request_cycle = 0;
  int          errors = 0;

  function void configure(input logic [11:0] new_base, input int new_latency,
                          input int new_ready_percent, input int new_response_percent,
                          input longint unsigned seed);
    base = new_base;
    latency = new_latency;
    ready_percent = new_ready_percent;
    response_percent = new_response_percent;
    random = new(seed);
  endfunction

  function bit busy();
    return (requests.size() != 0) || (responses.size() != 0);
  endfunction

  function int reads_outstanding();
    int count;

    count = responses.size();
    foreach (requests[i]) if (!requests[i].write) count++;
    return count;
  endfunction

  function void miss(input string text);
    errors++;
    if (errors <= 20) $display("ERROR: %0t fb memory: %s", $time, text);
  endfunction

  // REQUESTS, COMPLETION AND RESPONSES

  // An assertion of rst_n discards every accepted request and every response.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requests.delete();
      responses.delete();
      fb_req_ready <= #1 1'b0;
      fb_rsp_valid <= #1 stray;
      fb_rsp_rdata <= #1 64'hDEAD_BEEF_DEAD_BEEF;
      offering_stray <= stray;
    end else begin
      request_t request;
      bit       taken;

      cycle++;
      taken = 1'b0;

      if (fb_req_valid === 1'b1 && fb_req_ready) begin
        if ($isunknown({fb_req_write, fb_req_addr}) || (fb_req_write && $isunknown(fb_req_wdata)))
          miss($sformatf("unknown bits in a request (write %b address %h)", fb_req_write, fb_req_addr));
        if (fb_req_addr[31:20] !== base)
          miss($sformatf("address %h outside the image at base %h", {fb_req_addr, 3'b000}, base));
        request.write = fb_req_write;
        request.index = int'(fb_req_addr[19:3]);
        request.data = fb_req_wdata;
        request.due = cycle + latency;
        requests.push_back(request);
        last_request_cycle = cycle;
        if (fb_req_write) writes++;
        else reads++;
      end

      if (fb_rsp_valid && fb_rsp_ready === 1'b1) begin
        if (offering_stray) miss("stray response taken");
        else void'(responses.pop_front());
        taken = 1'b1;
      end

      if (requests.size() != 0 && requests[0].due <= cycle) begin
        request = requests.pop_front();
        if (request.write) beats[request.index] = request.data;
        else responses.push_back(beats[request.index]);
      end

      fb_req_ready <= #1 (requests.size() < DEPTH) && random.percent(ready_percent);

      offering_stray <= 1'b0;
      if (stray && responses.size() == 0) begin
        fb_rsp_valid <= #1 1'b1;
        fb_rsp_rdata <= #1 64'hDEAD_BEEF_DEAD_BEEF;
        offering_stray <= 1'b1;
      end else if (responses.size() != 0 && ((fb_rsp_valid && !taken) || random.percent(response_percent))) begin
        fb_rsp_valid <= #1 1'b1;
        fb_rsp_rdata <= #1 responses[0];
      end else begin
        fb_rsp_valid <= #1 1'b0;
      end
    end
  end

endmodule
