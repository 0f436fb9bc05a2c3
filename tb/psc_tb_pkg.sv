// Register map and random source shared by the testbench modules.
package psc_tb_pkg;

  // REGISTER OFFSETS

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_FB_BASE     = 12'h004;
  localparam logic [11:0] REG_THRESHOLD   = 12'h008;
  localparam logic [11:0] REG_DECAY_STEP  = 12'h00C;
  localparam logic [11:0] REG_ALARM_LEVEL = 12'h010;
  localparam logic [11:0] REG_PASS_SPOKES = 12'h014;
  localparam logic [11:0] REG_STATUS      = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h020;
  localparam logic [11:0] REG_SCAN_COUNT  = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h5053_4301;

  // RANDOM SOURCE

  // Own generator, so that a seed gives the same run in every simulator.
  class psc_random;
    longint unsigned state;

    function new(input longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(input int unsigned limit);
      longint unsigned value;

      value = next() >> 20;
      return int'(value % limit);
    endfunction

    function bit percent(input int unsigned chance);
      return below(100) < chance;
    endfunction

    function int range(input int low, input int high);
      return low + int'(below(high - low + 1));
    endfunction
  endclass

  // Hash of a few integers, for scenes that must not depend on call order.
  function automatic int unsigned mix(input int unsigned a, input int unsigned b, input int unsigned c);
    longint unsigned h;

    h = 64'hCBF2_9CE4_8422_2325;
    h = (h ^ a) * 64'h0000_0100_0000_01B3;
    h = (h ^ b) * 64'h0000_0100_0000_01B3;
    h = (h ^ c) * 64'h0000_0100_0000_01B3;
    h ^= h >> 29;
    h *= 64'hBF58_476D_1CE4_E5B9;
    h ^= h >> 32;
    return h[31:0];
  endfunction

endpackage
