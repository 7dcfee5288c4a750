// ==============================================================================
// acq_cases_pkg.sv
// Register settings and preamble parameters of the bench runs
// ==============================================================================

package acq_cases_pkg;

  import acq_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings of one acquisition, as register fields
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [2:0]        avg_shift;
    logic              ref_kind;
    logic [5:0]        mag_shift;
    logic [3:0]        scale_count;
    logic [5:0]        group_count;
    logic [11:0]       lookback;
    logic [15:0]       sweep_stride;
    logic [26:0]       tau_first;
    logic [16:0]       step_base;
    logic [15:0]       step_inc;
    logic [23:0]       drift_base;
    logic [23:0]       drift_inc;
    logic [15:0]       rotation_base;
    logic [15:0]       rotation_inc;
    logic [15:0]       lfsr_taps;
    logic [15:0]       lfsr_seed;
    logic [15:0][15:0] costas_hop;
  } acq_settings_t;

  // A preamble copy planted for one global scale. Delays and periods are in
  // 2^-8 units, carriers in 2^-16 cycles per interpolated sample.
  typedef struct packed {
    int scale;
    int delay_q8;
    int amplitude;
    int copies;
    int period_q8;
    int carrier;
  } plant_t;

  localparam logic [15:0] RESET_TAPS = 16'h0500;

  // Maximal-length XNOR taps at 5 and 16 stages (x^5+x^3+1, x^16+x^15+x^13+x^4+1)
  localparam logic [15:0] TAPS_5_STAGES  = 16'h0014;
  localparam logic [15:0] TAPS_16_STAGES = 16'hD008;

  localparam logic [15:0][15:0] COSTAS_HOPS = {
    16'h0C00, 16'h3A00, 16'h1600, 16'h6200, 16'h2E00, 16'h4A00, 16'h0400, 16'h5600,
    16'h1E00, 16'h7200, 16'h3200, 16'h0A00, 16'h6A00, 16'h2600, 16'h4E00, 16'h1200
  };

  // Sixteen distinct frequencies, so that small lags cancel, each moved by
  // low bits that make the phase accumulator carry through every bit
  localparam logic [15:0][15:0] COSTAS_HOPS_SECOND = {
    16'hB0A7, 16'h5013, 16'hE05D, 16'h20F1, 16'h906B, 16'h0039, 16'hC0C5, 16'h7017,
    16'h30E3, 16'hF04F, 16'h8091, 16'h402D, 16'hD0B9, 16'h1075, 16'hA007, 16'h60DB
  };

  function automatic acq_settings_t base_settings();
    acq_settings_t settings;
    settings               = '0;
    settings.scale_count   = 4'd1;
    settings.group_count   = 6'd2;
    settings.lookback      = 12'd1100;
    settings.sweep_stride  = 16'd1024;
    settings.tau_first     = 27'h001_0000;
    settings.step_base     = 17'h1_0000;
    settings.lfsr_taps     = RESET_TAPS;
    settings.lfsr_seed     = 16'h0001;
    settings.costas_hop    = COSTAS_HOPS;
    return settings;
  endfunction

  // ---------------------------------------------------------------------------
  // Workload: back-to-back full sweeps at the real sample rate
  // ---------------------------------------------------------------------------
  // The windows move by the stride while the preamble stays put, so the drift
  // is minus the stride at every scale and the averaged peak holds its cell.
  localparam int WORKLOAD_STRIDE      = 112;
  localparam int WORKLOAD_LOOKBACK    = 1600;
  localparam int WORKLOAD_NOISE       = 20;
  localparam int WORKLOAD_SAMPLE_GAP  = 512;

  function automatic acq_settings_t workload_settings();
    acq_settings_t settings;
    settings               = base_settings();
    settings.avg_shift     = 3'd1;
    settings.scale_count   = 4'(SCALES);
    settings.group_count   = 6'(GROUPS);
    settings.lookback      = 12'(WORKLOAD_LOOKBACK);
    settings.sweep_stride  = 16'(WORKLOAD_STRIDE);
    settings.tau_first     = 27'h064_4000;
    settings.step_base     = 17'(62915);
    settings.step_inc      = 16'(169);
    settings.drift_base    = 24'(-WORKLOAD_STRIDE * 65536);
    settings.rotation_base = 16'(-48);
    settings.rotation_inc  = 16'd3;
    settings.lfsr_seed     = 16'h0333;
    return settings;
  endfunction

  // Main preamble, and one past the last delay that only LANES other than a
  // divisor of 256 would compute: its cells must never be written.
  localparam plant_t WORKLOAD_PLANTS [2] = '{
    '{scale: 13, delay_q8: 171 * 256 + 128, amplitude: 24, copies: 1, period_q8: 0, carrier: -9},
    '{scale: 23, delay_q8: (256 + LANES / 2) * 256, amplitude: 24, copies: 1, period_q8: 0, carrier: 21}
  };

  // ---------------------------------------------------------------------------
  // Tap alignment: one preamble per pass, pass starts at every alignment
  // ---------------------------------------------------------------------------
  localparam int ALIGNMENT_CASES     = 8;
  localparam int ALIGNMENT_AMPLITUDE = 14;
  localparam int ALIGNMENT_NOISE     = 6;

  // tau_first per case: integer parts cover every residue modulo 4 and the
  // fractions cover the quarter phases.
  localparam logic [26:0] ALIGNMENT_TAU [ALIGNMENT_CASES] = '{
    27'h003_0000, 27'h004_4000, 27'h005_8000, 27'h006_C000,
    27'h003_A000, 27'h004_E000, 27'h006_2000, 27'h007_6000
  };

  function automatic acq_settings_t alignment_settings(int index);
    acq_settings_t settings;
    settings             = base_settings();
    settings.group_count = 6'd2;
    settings.lookback    = 12'd1400;
    settings.tau_first   = ALIGNMENT_TAU[index];
    settings.step_base   = 17'h1_0000;
    settings.step_inc    = 16'h0300;
    settings.lfsr_seed   = 16'h0155;
    return settings;
  endfunction

  // Both passes of every scale start past sample 1024, where word addresses
  // use their top bit
  function automatic acq_settings_t alignment_upper_settings();
    acq_settings_t settings;
    settings             = alignment_settings(0);
    settings.tau_first   = 27'h411_6A5E;
    settings.step_base   = 17'h0_E6D3;
    settings.step_inc    = 16'h0007;
    return settings;
  endfunction

  // ---------------------------------------------------------------------------
  // Impulse: one cell, ties, grid edge
  // ---------------------------------------------------------------------------
  localparam int IMPULSE_SCALE = 8;
  localparam int IMPULSE_DELAY = 2 * LANES + 2;
  localparam int TIE_DELAY     = 2 * LANES + 5;
  localparam int EDGE_DELAY    = 255;

  function automatic acq_settings_t impulse_settings();
    acq_settings_t settings;
    settings             = base_settings();
    settings.scale_count = 4'd2;
    settings.group_count = 6'd4;
    settings.lookback    = 12'd1344;
    settings.step_base   = 17'(65536 - IMPULSE_SCALE * 1024);
    settings.step_inc    = 16'd1024;
    settings.lfsr_seed   = 16'h0777;
    return settings;
  endfunction

  // ---------------------------------------------------------------------------
  // Every lane of every partition
  // ---------------------------------------------------------------------------
  // Set j is planted at the step and carrier of global scale 8j under shift
  // 0. Shift m moves step and rotation bases by m scales of eight, so
  // partition p computes set m + p and set 3, the strongest, lands in
  // partition 3 - m.
  localparam int LANE_SETS             = PARTS;
  localparam int LANE_AMPLITUDE_STRONG = 10;
  localparam int LANE_AMPLITUDE_WEAK   = 3;
  localparam int LANE_NOISE            = 3;
  localparam int LANE_STEP_BASE        = 'h0F2C7;
  localparam int LANE_STEP_INC         = 'h0135;
  localparam int LANE_ROTATION_BASE    = 'hF5A3;
  localparam int LANE_ROTATION_INC     = 'h0049;
  localparam logic [26:0] LANE_TAU     = 27'h002_BFA5;

  // Lane l holds its preamble in group 3 - l % 4, so that every head
  // register feeds a planted lane at a pass start
  function automatic int lane_delay(int lane);
    return lane + LANES * (3 - lane % 4);
  endfunction

  // The second pointer start has fraction bits 14 to 0 inverted, which moves
  // it by 0.003 samples and keeps every peak in its cell.
  function automatic acq_settings_t lane_settings(int shift, bit inverted = 1'b0);
    acq_settings_t settings;
    settings               = base_settings();
    settings.ref_kind      = 1'b1;
    settings.group_count   = 6'd4;
    settings.tau_first     = inverted ? LANE_TAU ^ 27'h000_7FFF : LANE_TAU;
    settings.step_base     = 17'(LANE_STEP_BASE + SCALES * shift * LANE_STEP_INC);
    settings.step_inc      = 16'(LANE_STEP_INC);
    settings.rotation_base = 16'(LANE_ROTATION_BASE + SCALES * shift * LANE_ROTATION_INC);
    settings.rotation_inc  = 16'(LANE_ROTATION_INC);
    settings.costas_hop    = COSTAS_HOPS_SECOND;
    return settings;
  endfunction

  // ---------------------------------------------------------------------------
  // Averaging over sweeps at a fixed stride
  // ---------------------------------------------------------------------------
  localparam int AVERAGING_STRIDE    = 256;
  localparam int AVERAGING_SCALE     = 16;
  localparam int AVERAGING_DELAY     = 19;
  localparam int AVERAGING_AMPLITUDE = 12;

  function automatic acq_settings_t averaging_settings();
    acq_settings_t settings;
    settings              = base_settings();
    settings.avg_shift    = 3'd2;
    settings.group_count  = 6'd4;
    settings.sweep_stride = 16'(AVERAGING_STRIDE);
    settings.step_base    = 17'h1_0000;
    settings.step_inc     = 16'h0080;
    settings.lfsr_seed    = 16'h0199;
    return settings;
  endfunction

  // ---------------------------------------------------------------------------
  // Drift and carrier rotation (second review)
  // ---------------------------------------------------------------------------
  // Stretched preamble (1.0625 samples a chip at scale 17) repeated every
  // 257.5 samples against a 256-sample stride: drift is 1.5 samples a sweep
  // at scale 17 and follows the period times the step at the other scales.
  localparam int  DRIFT_SCALE       = 17;
  localparam int  DRIFT_DELAY       = 21;
  localparam int  DRIFT_STRIDE      = 256;
  localparam int  DRIFT_PERIOD_Q8   = 257 * 256 + 128;
  localparam int  DRIFT_STEP_INC    = 256;
  localparam int  DRIFT_STEP        = 65536 + 4096;
  localparam int  DRIFT_INC         = 62042;
  localparam int  DRIFT_BASE        = 98304 - DRIFT_SCALE * DRIFT_INC;

  function automatic acq_settings_t drift_settings();
    acq_settings_t settings;
    settings              = base_settings();
    settings.avg_shift    = 3'd2;
    settings.scale_count  = 4'd2;
    settings.group_count  = 6'd4;
    settings.lookback     = 12'd2036;
    settings.sweep_stride = 16'(DRIFT_STRIDE);
    settings.tau_first    = 27'h028_0000;
    settings.step_base    = 17'(DRIFT_STEP - DRIFT_SCALE * DRIFT_STEP_INC);
    settings.step_inc     = 16'(DRIFT_STEP_INC);
    settings.drift_base   = 24'(DRIFT_BASE);
    settings.drift_inc    = 24'(DRIFT_INC);
    settings.lfsr_seed    = 16'h0456;
    return settings;
  endfunction

  // Carrier of 0x0500 / 2^16 cycles a sample at scale 8, Costas reference
  localparam int ROTATION_SCALE = 8;
  localparam int ROTATION_DELAY = 13;

  function automatic acq_settings_t rotation_settings();
    acq_settings_t settings;
    settings               = base_settings();
    settings.ref_kind      = 1'b1;
    settings.group_count   = 6'd4;
    settings.lookback      = 12'd1100;
    settings.rotation_base = 16'h0300;
    settings.rotation_inc  = 16'h0040;
    return settings;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference generators
  // ---------------------------------------------------------------------------
  localparam int REFERENCE_NOISE = 6;

  function automatic acq_settings_t reference_settings(int kind, logic [15:0] taps, logic [15:0] seed, int group_count);
    acq_settings_t settings;
    settings             = base_settings();
    settings.ref_kind    = 1'(kind);
    settings.group_count = 6'(group_count);
    settings.lookback    = 12'd1100;
    settings.lfsr_taps   = taps;
    settings.lfsr_seed   = seed;
    settings.costas_hop  = COSTAS_HOPS_SECOND;
    return settings;
  endfunction

  // ---------------------------------------------------------------------------
  // Short acquisition used around collisions and resets
  // ---------------------------------------------------------------------------
  function automatic acq_settings_t short_settings();
    acq_settings_t settings;
    settings             = base_settings();
    settings.group_count = 6'd1;
    settings.lookback    = 12'd1036;
    settings.step_inc    = 16'h0100;
    settings.lfsr_seed   = 16'h0321;
    return settings;
  endfunction

  // ---------------------------------------------------------------------------
  // Interrupt sources
  // ---------------------------------------------------------------------------
  // A burst holds fe_valid for INTERRUPT_BURST fe_clk cycles, about seven
  // handshakes. The one inside an acquisition starts INTERRUPT_BURST_DELAY
  // core cycles after START, once the start checks are over and well before
  // the short sweep ends.
  localparam int INTERRUPT_BURST       = 40;
  localparam int INTERRUPT_BURST_DELAY = 200;
  localparam int BURST_I               = 77;
  localparam int BURST_Q               = -45;

endpackage
