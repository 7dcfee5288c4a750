// ==============================================================================
// acq_registers.sv
// APB-visible control, status and configuration registers
// ==============================================================================

module acq_registers
  import acq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Access from the register bridge
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [9:0]       access_address,
  input  logic [31:0]      access_write_data,
  input  logic [3:0]       access_write_strobe,
  output logic [31:0]      read_data,

  // Control
  input  logic             busy,
  output logic             start_command,
  output logic             abort_command,

  // Status events
  input  logic             done_event,
  input  logic             error_event,
  input  logic [3:0]       error_code,
  input  logic             overrun_event,
  output logic             irq_level,

  // Status values
  input  logic [31:0]      sample_count,
  input  logic [31:0]      sweep_cycles,
  input  logic [31:0]      sweep_index,
  input  logic [31:0]      window_start,

  // Acquisition configuration
  output logic [2:0]       avg_shift,
  output logic             ref_kind,
  output logic [5:0]       mag_shift,
  output logic [3:0]       scale_count,
  output logic [5:0]       group_count,
  output logic [11:0]      lookback,
  output logic [15:0]      sweep_stride,
  output logic [26:0]      tau_first,
  output logic [16:0]      step_base,
  output logic [15:0]      step_inc,
  output logic [23:0]      drift_base,
  output logic [23:0]      drift_inc,
  output logic [15:0]      rotation_base,
  output logic [15:0]      rotation_inc,
  output logic [15:0]      lfsr_taps,
  output logic [15:0]      lfsr_seed,
  output logic [15:0][15:0] costas_hops
);

  // ---------------------------------------------------------------------------
  // Word addresses
  // ---------------------------------------------------------------------------
  localparam logic [9:0] WORD_ID            = REG_ID[11:2];
  localparam logic [9:0] WORD_CTRL          = REG_CTRL[11:2];
  localparam logic [9:0] WORD_STATUS        = REG_STATUS[11:2];
  localparam logic [9:0] WORD_IRQ_ENABLE    = REG_IRQ_ENABLE[11:2];
  localparam logic [9:0] WORD_ACQ_CONFIG    = REG_ACQ_CONFIG[11:2];
  localparam logic [9:0] WORD_LOOKBACK      = REG_LOOKBACK[11:2];
  localparam logic [9:0] WORD_SWEEP_STRIDE  = REG_SWEEP_STRIDE[11:2];
  localparam logic [9:0] WORD_TAU_FIRST     = REG_TAU_FIRST[11:2];
  localparam logic [9:0] WORD_STEP_BASE     = REG_STEP_BASE[11:2];
  localparam logic [9:0] WORD_STEP_INC      = REG_STEP_INC[11:2];
  localparam logic [9:0] WORD_DRIFT_BASE    = REG_DRIFT_BASE[11:2];
  localparam logic [9:0] WORD_DRIFT_INC     = REG_DRIFT_INC[11:2];
  localparam logic [9:0] WORD_ROTATION_BASE = REG_ROTATION_BASE[11:2];
  localparam logic [9:0] WORD_ROTATION_INC  = REG_ROTATION_INC[11:2];
  localparam logic [9:0] WORD_LFSR_TAPS     = REG_LFSR_TAPS[11:2];
  localparam logic [9:0] WORD_LFSR_SEED     = REG_LFSR_SEED[11:2];
  localparam logic [5:0] WORD_COSTAS_HOP    = REG_COSTAS_HOP0[11:6];
  localparam logic [9:0] WORD_SAMPLE_COUNT  = REG_SAMPLE_COUNT[11:2];
  localparam logic [9:0] WORD_SWEEP_CYCLES  = REG_SWEEP_CYCLES[11:2];
  localparam logic [9:0] WORD_SWEEP_INDEX   = REG_SWEEP_INDEX[11:2];
  localparam logic [9:0] WORD_WINDOW_START  = REG_WINDOW_START[11:2];

  logic [2:0]  irq_enable;
  logic [9:0]  lookback_words;
  logic [13:0] sweep_stride_words;
  logic        status_done;
  logic        status_error;
  logic [3:0]  status_code;
  logic        status_start_ignored;
  logic        status_overrun;

  logic        write_enable;
  logic [29:0] byte_mask;
  logic        unused_write_data;
  logic [29:0] merged;
  logic        status_write;
  logic        clear_done;
  logic        clear_error;
  logic        clear_start_ignored;
  logic        clear_overrun;
  logic        ctrl_write;
  logic        start_bit;
  logic        abort_bit;

  assign lookback     = {lookback_words, 2'b00};
  assign sweep_stride = {sweep_stride_words, 2'b00};

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------
  always_comb begin
    read_data = '0;
    if (access_address[9:4] == WORD_COSTAS_HOP) begin
      read_data = {16'd0, costas_hops[access_address[3:0]]};
    end else begin
      case (access_address)
        WORD_ID:            read_data = ID_VALUE;
        WORD_STATUS:        read_data = {22'd0, status_overrun, status_start_ignored, status_code, 1'b0, status_error, status_done, busy};
        WORD_IRQ_ENABLE:    read_data = {29'd0, irq_enable};
        WORD_ACQ_CONFIG:    read_data = {2'd0, group_count, 4'd0, scale_count, 2'd0, mag_shift, 3'd0, ref_kind, 1'b0, avg_shift};
        WORD_LOOKBACK:      read_data = {20'd0, lookback};
        WORD_SWEEP_STRIDE:  read_data = {16'd0, sweep_stride};
        WORD_TAU_FIRST:     read_data = {5'd0, tau_first};
        WORD_STEP_BASE:     read_data = {15'd0, step_base};
        WORD_STEP_INC:      read_data = {16'd0, step_inc};
        WORD_DRIFT_BASE:    read_data = {8'd0, drift_base};
        WORD_DRIFT_INC:     read_data = {8'd0, drift_inc};
        WORD_ROTATION_BASE: read_data = {16'd0, rotation_base};
        WORD_ROTATION_INC:  read_data = {16'd0, rotation_inc};
        WORD_LFSR_TAPS:     read_data = {16'd0, lfsr_taps};
        WORD_LFSR_SEED:     read_data = {16'd0, lfsr_seed};
        WORD_SAMPLE_COUNT:  read_data = sample_count;
        WORD_SWEEP_CYCLES:  read_data = sweep_cycles;
        WORD_SWEEP_INDEX:   read_data = sweep_index;
        WORD_WINDOW_START:  read_data = window_start;
        default:            read_data = '0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Write with byte strobes
  // ---------------------------------------------------------------------------
  assign write_enable = access_valid & access_write;
  assign byte_mask    = {{6{access_write_strobe[3]}}, {8{access_write_strobe[2]}}, {8{access_write_strobe[1]}}, {8{access_write_strobe[0]}}};

  // Unwritten bytes keep the value read at the same address
  assign merged       = (read_data[29:0] & ~byte_mask) | (access_write_data[29:0] & byte_mask);

  // No register field above bit 29
  assign unused_write_data = ^access_write_data[31:30];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable         <= '0;
      avg_shift          <= '0;
      ref_kind           <= 1'b0;
      mag_shift          <= '0;
      scale_count        <= 4'(SCALES);
      group_count        <= 6'(GROUPS);
      lookback_words     <= '0;
      sweep_stride_words <= 14'd256;
      tau_first          <= 27'h001_0000;
      step_base          <= 17'h1_0000;
      step_inc           <= '0;
      drift_base         <= '0;
      drift_inc          <= '0;
      rotation_base      <= '0;
      rotation_inc       <= '0;
      lfsr_taps          <= 16'h0500;
      lfsr_seed          <= 16'h0001;
      costas_hops        <= '0;
    end else if (write_enable) begin
      case (access_address)
        WORD_IRQ_ENABLE: begin
          irq_enable <= merged[2:0];
        end
        WORD_ACQ_CONFIG: begin
          avg_shift   <= merged[2:0];
          ref_kind    <= merged[4];
          mag_shift   <= merged[13:8];
          scale_count <= merged[19:16];
          group_count <= merged[29:24];
        end
        WORD_LOOKBACK:      lookback_words     <= merged[11:2];
        WORD_SWEEP_STRIDE:  sweep_stride_words <= merged[15:2];
        WORD_TAU_FIRST:     tau_first          <= merged[26:0];
        WORD_STEP_BASE:     step_base          <= merged[16:0];
        WORD_STEP_INC:      step_inc           <= merged[15:0];
        WORD_DRIFT_BASE:    drift_base         <= merged[23:0];
        WORD_DRIFT_INC:     drift_inc          <= merged[23:0];
        WORD_ROTATION_BASE: rotation_base      <= merged[15:0];
        WORD_ROTATION_INC:  rotation_inc       <= merged[15:0];
        WORD_LFSR_TAPS:     lfsr_taps          <= merged[15:0];
        WORD_LFSR_SEED:     lfsr_seed          <= merged[15:0];
        default: begin
          if (access_address[9:4] == WORD_COSTAS_HOP) begin
            costas_hops[access_address[3:0]] <= merged[15:0];
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  assign ctrl_write    = write_enable & (access_address == WORD_CTRL) & access_write_strobe[0];
  assign start_bit     = ctrl_write & access_write_data[0];
  assign abort_bit     = ctrl_write & access_write_data[1];

  // Commands leave registered; the sequencer ignores an abort that finds it idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_command <= 1'b0;
      abort_command <= 1'b0;
    end else begin
      start_command <= start_bit & ~busy;
      abort_command <= abort_bit & busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Status, write one to clear; a hardware event in the same cycle wins
  // ---------------------------------------------------------------------------
  assign status_write        = write_enable & (access_address == WORD_STATUS);
  assign clear_done          = status_write & access_write_strobe[0] & access_write_data[1];
  assign clear_error         = status_write & access_write_strobe[0] & access_write_data[2];
  assign clear_start_ignored = status_write & access_write_strobe[1] & access_write_data[8];
  assign clear_overrun       = status_write & access_write_strobe[1] & access_write_data[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_done          <= 1'b0;
      status_error         <= 1'b0;
      status_code          <= ERROR_NONE;
      status_start_ignored <= 1'b0;
      status_overrun       <= 1'b0;
      irq_level            <= 1'b0;
    end else begin
      if (done_event) begin
        status_done <= 1'b1;
      end else if (start_command | clear_done) begin
        status_done <= 1'b0;
      end

      if (error_event) begin
        status_error <= 1'b1;
        status_code  <= error_code;
      end else if (start_command | clear_error) begin
        status_error <= 1'b0;
        status_code  <= ERROR_NONE;
      end

      if (start_bit & busy) begin
        status_start_ignored <= 1'b1;
      end else if (clear_start_ignored) begin
        status_start_ignored <= 1'b0;
      end

      if (overrun_event) begin
        status_overrun <= 1'b1;
      end else if (clear_overrun) begin
        status_overrun <= 1'b0;
      end

      irq_level <= (status_done & irq_enable[0]) | (status_error & irq_enable[1]) | (status_overrun & irq_enable[2]);
    end
  end

endmodule
