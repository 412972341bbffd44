// ============================================================================
// ptm_pkg.sv  Loach-PTM sizes and constants
// ============================================================================

package ptm_pkg;

  // ==========================================================================
  // Pipeline sizing
  // ==========================================================================

  localparam int CORDIC_ITERATIONS = 12;
  localparam int CORDIC_RANKS      = (CORDIC_ITERATIONS + 1) / 2;
  localparam int LATENCY           = 13 + CORDIC_RANKS;
  localparam int DRAIN_CYCLES      = LATENCY + 5;

  // ==========================================================================
  // CORDIC
  // ==========================================================================

  localparam int CORDIC_WIDTH = 20;
  localparam int ANGLE_WIDTH  = 18;

  // atan(2^-i) in 2^-18 turn
  function automatic logic [ANGLE_WIDTH-1:0] cordic_angle(input int index);
    case (index)
      0:       return 18'd32768;
      1:       return 18'd19344;
      2:       return 18'd10221;
      3:       return 18'd5188;
      4:       return 18'd2604;
      5:       return 18'd1303;
      6:       return 18'd652;
      7:       return 18'd326;
      8:       return 18'd163;
      9:       return 18'd81;
      10:      return 18'd41;
      11:      return 18'd20;
      12:      return 18'd10;
      13:      return 18'd5;
      14:      return 18'd3;
      15:      return 18'd1;
      default: return '0;
    endcase
  endfunction

endpackage
