// ==============================================================================
// acq_pkg.sv
// Shared sizes, timing constants and register map
// ==============================================================================

package acq_pkg;

  // ---------------------------------------------------------------------------
  // Array size
  // ---------------------------------------------------------------------------
  localparam int LANES        = 8;
  localparam int SCALES       = 8;
  localparam int PARTS        = 4;
  localparam int DELAYS       = 256;
  localparam int GROUPS       = (DELAYS + LANES - 1) / LANES;
  localparam int PASS_LENGTH  = 1024;

  // ---------------------------------------------------------------------------
  // Number formats
  // ---------------------------------------------------------------------------
  localparam int POINTER_WIDTH    = 27;
  localparam int FRACTION_WIDTH   = 16;
  localparam int STEP_WIDTH       = 17;
  localparam int STEP_MAX         = 'h1F000;
  localparam int SAMPLE_WIDTH     = 8;
  localparam int INTERP_WIDTH     = 10;
  localparam int REFERENCE_WIDTH  = 4;
  localparam int ACCUMULATOR_WIDTH = 25;
  localparam int CELL_WIDTH       = 16;
  localparam int RECORD_WIDTH     = 48;
  localparam int RECORDS          = 8;

  // ---------------------------------------------------------------------------
  // Partition timing, at the partition ports
  // ---------------------------------------------------------------------------
  // Pass command to ref_first for groups other than 0; group 0 adds LANES - 1.
  localparam int PASS_LEAD        = 17;
  // Readout request to map_data_valid.
  localparam int MAP_READ_LATENCY = 4;
  // Generator output register to lane operand register.
  localparam int REFERENCE_LATENCY = 4;

  // ---------------------------------------------------------------------------
  // Load-bus configuration words
  // ---------------------------------------------------------------------------
  localparam logic [8:0] CONFIG_START    = 9'd0;
  localparam logic [8:0] CONFIG_STEP     = 9'd1;
  localparam logic [8:0] CONFIG_ROTATION = 9'd2;

  // ---------------------------------------------------------------------------
  // Register map, byte offsets
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h00C;
  localparam logic [11:0] REG_ACQ_CONFIG    = 12'h010;
  localparam logic [11:0] REG_LOOKBACK      = 12'h014;
  localparam logic [11:0] REG_SWEEP_STRIDE  = 12'h018;
  localparam logic [11:0] REG_TAU_FIRST     = 12'h01C;
  localparam logic [11:0] REG_STEP_BASE     = 12'h020;
  localparam logic [11:0] REG_STEP_INC      = 12'h024;
  localparam logic [11:0] REG_DRIFT_BASE    = 12'h028;
  localparam logic [11:0] REG_DRIFT_INC     = 12'h02C;
  localparam logic [11:0] REG_ROTATION_BASE = 12'h030;
  localparam logic [11:0] REG_ROTATION_INC  = 12'h034;
  localparam logic [11:0] REG_LFSR_TAPS     = 12'h038;
  localparam logic [11:0] REG_LFSR_SEED     = 12'h03C;
  localparam logic [11:0] REG_COSTAS_HOP0   = 12'h040;
  localparam logic [11:0] REG_SAMPLE_COUNT  = 12'h080;
  localparam logic [11:0] REG_SWEEP_CYCLES  = 12'h084;
  localparam logic [11:0] REG_SWEEP_INDEX   = 12'h088;
  localparam logic [11:0] REG_WINDOW_START  = 12'h08C;

  localparam logic [31:0] ID_VALUE          = 32'h4143_5132;

  // ---------------------------------------------------------------------------
  // Error codes
  // ---------------------------------------------------------------------------
  localparam logic [3:0] ERROR_NONE          = 4'd0;
  localparam logic [3:0] ERROR_POINTER_RANGE = 4'd1;
  localparam logic [3:0] ERROR_SPAN_NOT_VALID = 4'd2;
  localparam logic [3:0] ERROR_LFSR_ILLEGAL  = 4'd3;
  localparam logic [3:0] ERROR_OVERWRITTEN   = 4'd4;
  localparam logic [3:0] ERROR_ABORTED       = 4'd5;
  localparam logic [3:0] ERROR_CONFIG        = 4'd6;
  localparam logic [3:0] ERROR_STEP_RANGE    = 4'd7;

  // ---------------------------------------------------------------------------
  // Partition internals
  // ---------------------------------------------------------------------------
  localparam int GROUP_WIDTH      = $clog2(GROUPS);
  localparam int LANE_WIDTH       = $clog2(LANES);

endpackage
