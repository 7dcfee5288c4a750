// ==============================================================================
// acq_model_pkg.sv
// Bit-exact reference model of the acquisition bank
// ==============================================================================

package acq_model_pkg;

  import acq_pkg::*;
  import acq_tables_pkg::*;

  localparam int GLOBAL_SCALES = SCALES * PARTS;
  localparam int WINDOW_SIZE   = 2048;
  localparam int HISTORY_SIZE  = 65536;
  localparam int REGISTERS     = 64;
  localparam int MAX_LANES     = 12;
  localparam int MAX_POSITIONS = DELAYS + 2 * MAX_LANES + PASS_LENGTH;

  // ---------------------------------------------------------------------------
  // Register map facts
  // ---------------------------------------------------------------------------
  localparam logic [31:0] IDENTIFICATION = 32'h4143_5132;

  // Bits that a write stores and a read returns, per word offset.
  function automatic logic [31:0] register_mask(int offset);
    case (offset)
      'h00C:   return 32'h0000_0007;
      'h010:   return 32'h3F0F_3F17;
      'h014:   return 32'h0000_0FFC;
      'h018:   return 32'h0000_FFFC;
      'h01C:   return 32'h07FF_FFFF;
      'h020:   return 32'h0001_FFFF;
      'h024:   return 32'h0000_FFFF;
      'h028:   return 32'h00FF_FFFF;
      'h02C:   return 32'h00FF_FFFF;
      'h030:   return 32'h0000_FFFF;
      'h034:   return 32'h0000_FFFF;
      'h038:   return 32'h0000_FFFF;
      'h03C:   return 32'h0000_FFFF;
      default: return (offset >= 'h040 && offset <= 'h07C) ? 32'h0000_FFFF : 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(int offset);
    case (offset)
      'h010:   return {2'b00, 6'(GROUPS), 4'b0000, 4'd8, 16'h0000};
      'h018:   return 32'd1024;
      'h01C:   return 32'h0001_0000;
      'h020:   return 32'h0001_0000;
      'h038:   return 32'h0000_0500;
      'h03C:   return 32'h0000_0001;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit register_writable(int offset);
    return register_mask(offset) != 0;
  endfunction

  // Interrupt condition of STATUS and IRQ_ENABLE
  function automatic bit interrupt_level(logic [31:0] status, logic [31:0] enable);
    return (status[1] & enable[0]) | (status[2] & enable[1]) | (status[9] & enable[2]);
  endfunction

  // ---------------------------------------------------------------------------
  // Arithmetic helpers
  // ---------------------------------------------------------------------------
  function automatic int saturate_signed10(int value);
    if (value > 511)
      return 511;
    if (value < -512)
      return -512;
    return value;
  endfunction

  function automatic int saturate_unsigned16(longint value);
    if (value > 65535)
      return 65535;
    return int'(value);
  endfunction

  function automatic int sample_i(logic [15:0] sample);
    return int'($signed(sample[7:0]));
  endfunction

  function automatic int sample_q(logic [15:0] sample);
    return int'($signed(sample[15:8]));
  endfunction

  function automatic int lfsr_length(int unsigned taps);
    int length;
    length = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++)
      if (taps[bit_index])
        length = bit_index + 1;
    return length;
  endfunction

  // One LFSR step with XNOR feedback over the tapped stages
  function automatic int unsigned lfsr_next(int unsigned state, int unsigned taps);
    int length;
    int unsigned mask;
    bit feedback;
    length   = lfsr_length(taps);
    mask     = (32'd1 << length) - 1;
    feedback = 1'b0;
    for (int bit_index = 0; bit_index < length; bit_index++)
      if (taps[bit_index])
        feedback ^= state[bit_index];
    return ((state << 1) | (feedback ? 32'd0 : 32'd1)) & mask;
  endfunction

  // Steps until the state comes back, 0 if it never does within the limit
  function automatic int lfsr_period(int unsigned taps, int unsigned seed);
    int length;
    int unsigned mask;
    int unsigned first;
    int unsigned state;
    length = lfsr_length(taps);
    mask   = (32'd1 << length) - 1;
    first  = seed & mask;
    state  = lfsr_next(first, taps);
    for (int steps = 1; steps <= 65536; steps++) begin
      if (state == first)
        return steps;
      state = lfsr_next(state, taps);
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Record format
  // ---------------------------------------------------------------------------
  function automatic logic [47:0] make_record(int rank, int scale, int delay, int value, logic [31:0] window_start);
    return {3'(rank), 5'(scale), 8'(delay), 16'(value), window_start[15:0]};
  endfunction

  function automatic string record_text(logic [47:0] record);
    return $sformatf("rank %0d scale %0d delay %0d value %0d window_start 0x%04h",
                     record[47:45], record[44:40], record[39:32], record[31:16], record[15:0]);
  endfunction

  // ---------------------------------------------------------------------------
  // Model of one acquisition
  // ---------------------------------------------------------------------------
  class acq_model;

    // Settings copied at START
    int unsigned avg_shift;
    int unsigned ref_kind;
    int unsigned mag_shift;
    int unsigned scale_count;
    int unsigned group_count;
    int unsigned lookback;
    int unsigned sweep_stride;
    longint      tau_first;
    longint      step_base;
    longint      step_inc;
    longint      drift_base;
    longint      drift_inc;
    int unsigned rotation_base;
    int unsigned rotation_inc;
    int unsigned lfsr_taps;
    int unsigned lfsr_seed;
    int unsigned costas_hop [16];

    // Lanes per partition; the package value except in model self-checks
    int lanes;
    int groups;

    // Ring contents by sample number, and samples written since the core reset
    logic [15:0] history [HISTORY_SIZE];
    int unsigned sample_count;

    // Plan of the accepted acquisition
    int unsigned error_code;
    int unsigned sweeps;
    int unsigned origin;
    int unsigned span_beats;
    int unsigned max_index;

    // Window of the current sweep, reference and map
    int window_i [WINDOW_SIZE];
    int window_q [WINDOW_SIZE];
    bit window_loaded [WINDOW_SIZE];
    int reference_i [PASS_LENGTH];
    int reference_q [PASS_LENGTH];
    int map [GLOBAL_SCALES][DELAYS];
    bit map_written [GLOBAL_SCALES][DELAYS];
    logic [47:0] records [RECORDS];

    // Interpolated and rotated samples of one scale, by position g*LANES + m
    int rotated_i [MAX_POSITIONS];
    int rotated_q [MAX_POSITIONS];

    // Cells of the last sweep alone, before averaging, and their power
    int magnitude [GLOBAL_SCALES][DELAYS];
    longint power [GLOBAL_SCALES][DELAYS];

    // Reads outside the copied span, which legal settings never make
    int outside_reads;

    function new();
      lanes        = LANES;
      groups       = GROUPS;
      sample_count = 0;
      for (int n = 0; n < HISTORY_SIZE; n++)
        history[n] = 16'h0000;
      for (int k = 0; k < GLOBAL_SCALES; k++)
        for (int d = 0; d < DELAYS; d++) begin
          map[k][d]         = 0;
          map_written[k][d] = 1'b0;
          magnitude[k][d]   = 0;
          power[k][d]       = 0;
        end
      outside_reads = 0;
    endfunction

    function void set_lanes(int value);
      lanes  = value;
      groups = (DELAYS + value - 1) / value;
    endfunction

    // -------------------------------------------------------------------------
    // Samples
    // -------------------------------------------------------------------------
    function void write_sample(int value_i, int value_q);
      history[sample_count % HISTORY_SIZE] = {8'(value_q), 8'(value_i)};
      sample_count++;
    endfunction

    function void core_reset();
      sample_count = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Settings from the register image, indexed by word offset / 4
    // -------------------------------------------------------------------------
    function void configure(logic [31:0] image [REGISTERS]);
      logic [31:0] acq_config;
      acq_config    = image['h010 / 4];
      avg_shift     = acq_config[2:0];
      ref_kind      = acq_config[4];
      mag_shift     = acq_config[13:8];
      scale_count   = acq_config[19:16];
      group_count   = acq_config[29:24];
      lookback      = {image['h014 / 4][11:2], 2'b00};
      sweep_stride  = {image['h018 / 4][15:2], 2'b00};
      tau_first     = longint'(image['h01C / 4][26:0]);
      step_base     = longint'(image['h020 / 4][16:0]);
      step_inc      = longint'($signed(image['h024 / 4][15:0]));
      drift_base    = longint'($signed(image['h028 / 4][23:0]));
      drift_inc     = longint'($signed(image['h02C / 4][23:0]));
      rotation_base = image['h030 / 4][15:0];
      rotation_inc  = image['h034 / 4][15:0];
      lfsr_taps     = image['h038 / 4][15:0];
      lfsr_seed     = image['h03C / 4][15:0];
      for (int hop = 0; hop < 16; hop++)
        costas_hop[hop] = image['h040 / 4 + hop][15:0];
    endfunction

    // -------------------------------------------------------------------------
    // Per-scale quantities
    // -------------------------------------------------------------------------
    function int highest_scale();
      return (PARTS - 1) * SCALES + int'(scale_count) - 1;
    endfunction

    function longint step_of(int scale);
      return step_base + longint'(scale) * step_inc;
    endfunction

    function longint start_of(int scale, int sweep_offset);
      return tau_first + longint'(sweep_offset) * (drift_base + longint'(scale) * drift_inc);
    endfunction

    function longint last_of(int scale, int sweep_offset);
      return start_of(scale, sweep_offset) + longint'(int'(group_count) * lanes + 1022) * step_of(scale);
    endfunction

    // -------------------------------------------------------------------------
    // Start checks, in the order of the specification
    // -------------------------------------------------------------------------
    function int unsigned start_check(int unsigned count);
      int unsigned length;
      int unsigned mask;
      int scale_list [2];
      int offset_list [2];
      longint largest;
      longint start;
      longint last;
      longint index;

      sweeps         = 32'd1 << avg_shift;
      scale_list[0]  = 0;
      scale_list[1]  = highest_scale();
      offset_list[0] = -(int'(sweeps) - 1);
      offset_list[1] = 0;

      if (scale_count < 1 || scale_count > SCALES || group_count < 1 || group_count > groups)
        return ERROR_CONFIG;

      length = lfsr_length(lfsr_taps);
      mask   = (32'd1 << length) - 1;
      if (ref_kind == 0 && (lfsr_taps == 0 || (lfsr_seed & mask) == mask))
        return ERROR_LFSR_ILLEGAL;

      foreach (scale_list[a])
        if (step_of(scale_list[a]) < 1 || step_of(scale_list[a]) > STEP_MAX)
          return ERROR_STEP_RANGE;

      largest = 0;
      foreach (scale_list[a])
        foreach (offset_list[b]) begin
          start = start_of(scale_list[a], offset_list[b]);
          last  = last_of(scale_list[a], offset_list[b]);
          index = (last >>> 16) + 2;
          if (start < 65536 || index > 2047)
            return ERROR_POINTER_RANGE;
          if (index > largest)
            largest = index;
        end

      if (count < lookback)
        return ERROR_SPAN_NOT_VALID;

      max_index  = int'(largest);
      span_beats = (max_index >> 2) + 1;
      origin     = (count & ~32'd3) - lookback;
      return ERROR_NONE;
    endfunction

    // Whole-acquisition entry: the checks with the settings in place
    function int unsigned start(int unsigned count);
      error_code = start_check(count);
      return error_code;
    endfunction

    function int unsigned window_start(int sweep);
      return origin + int'(sweep) * sweep_stride;
    endfunction

    // -------------------------------------------------------------------------
    // Reference sequence, restarted at every pass
    // -------------------------------------------------------------------------
    function void make_reference();
      int unsigned state;
      int length;
      int unsigned mask;
      logic [15:0] phase;
      int unsigned entry;
      if (ref_kind == 0) begin
        length = lfsr_length(lfsr_taps);
        mask   = (32'd1 << length) - 1;
        state  = lfsr_seed & mask;
        for (int n = 0; n < PASS_LENGTH; n++) begin
          reference_i[n] = state[length - 1] ? 7 : -7;
          reference_q[n] = 0;
          state          = lfsr_next(state, lfsr_taps);
        end
      end else begin
        phase = 16'h0000;
        for (int n = 0; n < PASS_LENGTH; n++) begin
          entry          = phase[15:11];
          reference_i[n] = int'(costas_cos(entry));
          reference_q[n] = int'(costas_sin(entry));
          phase          = phase + 16'(costas_hop[n >> 6]);
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Window copy of one sweep
    // -------------------------------------------------------------------------
    function void load_window(int sweep);
      int unsigned first;
      logic [15:0] sample;
      first = window_start(sweep);
      for (int index = 0; index < WINDOW_SIZE; index++) begin
        window_loaded[index] = index < 4 * int'(span_beats);
        sample               = history[(first + index) % HISTORY_SIZE];
        window_i[index]      = window_loaded[index] ? sample_i(sample) : 0;
        window_q[index]      = window_loaded[index] ? sample_q(sample) : 0;
      end
    endfunction

    function int window_read_i(longint index);
      if (index < 0 || index >= WINDOW_SIZE || !window_loaded[index]) begin
        outside_reads++;
        return 0;
      end
      return window_i[index];
    endfunction

    function int window_read_q(longint index);
      if (index < 0 || index >= WINDOW_SIZE || !window_loaded[index]) begin
        outside_reads++;
        return 0;
      end
      return window_q[index];
    endfunction

    // -------------------------------------------------------------------------
    // Interpolation and carrier rotation of one scale
    // -------------------------------------------------------------------------
    function void interpolate(int scale, longint pointer_start, longint step, int unsigned rotation, int positions);
      longint pointer;
      longint index;
      int phase;
      int sum_i;
      int sum_q;
      int coefficient [4];
      int value_i;
      int value_q;
      int unsigned theta;
      int entry;
      int cosine;
      int sine;
      for (int position = 0; position < positions; position++) begin
        pointer        = pointer_start + longint'(position) * step;
        index          = pointer >>> 16;
        phase          = int'((pointer >>> 11) & 31);
        coefficient[0] = int'(interpolator_tap0(phase));
        coefficient[1] = int'(interpolator_tap1(phase));
        coefficient[2] = int'(interpolator_tap2(phase));
        coefficient[3] = int'(interpolator_tap3(phase));
        sum_i = 0;
        sum_q = 0;
        for (int tap = 0; tap < 4; tap++) begin
          sum_i += coefficient[tap] * window_read_i(index - 1 + tap);
          sum_q += coefficient[tap] * window_read_q(index - 1 + tap);
        end
        value_i = saturate_signed10((sum_i + 32) >>> 6);
        value_q = saturate_signed10((sum_q + 32) >>> 6);

        theta  = (int'(position) * rotation) & 32'hFFFF;
        entry  = int'(theta >> 10);
        cosine = int'(rotation_cos(entry));
        sine   = int'(rotation_sin(entry));
        rotated_i[position] = saturate_signed10((value_i * cosine + value_q * sine + 64) >>> 7);
        rotated_q[position] = saturate_signed10((value_q * cosine - value_i * sine + 64) >>> 7);
      end
    endfunction

    // -------------------------------------------------------------------------
    // One sweep: every scale of every partition, every written delay
    // -------------------------------------------------------------------------
    function void run_sweep(int sweep);
      int sweep_offset;
      logic [31:0] start_base;
      logic [31:0] start_inc;
      logic [31:0] start_word;
      longint pointer_start;
      longint step;
      int unsigned rotation;
      int scale;
      int positions;
      int delays;
      int accumulator_i;
      int accumulator_q;
      longint energy;
      int value;
      bit first_sweep;

      sweep_offset = sweep - (int'(sweeps) - 1);
      start_base   = 32'(tau_first + longint'(sweep_offset) * drift_base);
      start_inc    = 32'(longint'(sweep_offset) * drift_inc);
      first_sweep  = sweep == 0;
      positions    = int'(group_count) * lanes + PASS_LENGTH - 1;
      delays       = int'(group_count) * lanes;
      if (delays > DELAYS)
        delays = DELAYS;

      load_window(sweep);
      make_reference();

      for (int part = 0; part < PARTS; part++)
        for (int local_scale = 0; local_scale < int'(scale_count); local_scale++) begin
          scale         = part * SCALES + local_scale;
          start_word    = start_base + 32'(scale) * start_inc;
          pointer_start = longint'(start_word[POINTER_WIDTH - 1:0]);
          step          = step_of(scale) & 64'h1_FFFF;
          rotation      = (rotation_base + 32'(scale) * rotation_inc) & 32'hFFFF;
          interpolate(scale, pointer_start, step, rotation, positions);
          for (int delay = 0; delay < delays; delay++) begin
            accumulator_i = 0;
            accumulator_q = 0;
            for (int n = 0; n < PASS_LENGTH; n++) begin
              accumulator_i += rotated_i[delay + n] * reference_i[n] + rotated_q[delay + n] * reference_q[n];
              accumulator_q += rotated_q[delay + n] * reference_i[n] - rotated_i[delay + n] * reference_q[n];
            end
            energy = longint'(accumulator_i) * accumulator_i + longint'(accumulator_q) * accumulator_q;
            value  = saturate_unsigned16(energy >> mag_shift);
            magnitude[scale][delay] = value;
            power[scale][delay]     = energy;
            if (first_sweep)
              map[scale][delay] = value >> avg_shift;
            else
              map[scale][delay] = saturate_unsigned16(longint'(map[scale][delay]) + (value >> avg_shift));
            map_written[scale][delay] = 1'b1;
          end
        end
    endfunction

    // -------------------------------------------------------------------------
    // Readout order and the sorted list of the strongest cells
    // -------------------------------------------------------------------------
    function void sort_cells();
      int value [RECORDS];
      int scale_of [RECORDS];
      int delay_of [RECORDS];
      int used;
      int position;
      int delays;
      int scale;
      delays = int'(group_count) * lanes;
      if (delays > DELAYS)
        delays = DELAYS;
      used = 0;
      for (int part = 0; part < PARTS; part++)
        for (int local_scale = 0; local_scale < int'(scale_count); local_scale++)
          for (int delay = 0; delay < delays; delay++) begin
            scale    = part * SCALES + local_scale;
            position = used;
            for (int entry = 0; entry < used; entry++)
              if (map[scale][delay] > value[entry]) begin
                position = entry;
                break;
              end
            if (position < RECORDS) begin
              for (int entry = RECORDS - 1; entry > position; entry--) begin
                value[entry]    = value[entry - 1];
                scale_of[entry] = scale_of[entry - 1];
                delay_of[entry] = delay_of[entry - 1];
              end
              value[position]    = map[scale][delay];
              scale_of[position] = scale;
              delay_of[position] = delay;
              if (used < RECORDS)
                used++;
            end
          end
      for (int rank = 0; rank < RECORDS; rank++)
        records[rank] = make_record(rank, scale_of[rank], delay_of[rank], value[rank], window_start(int'(sweeps) - 1));
    endfunction

    // Every sweep and the records, for an acquisition whose window samples are all present
    function void run_acquisition();
      for (int sweep = 0; sweep < int'(sweeps); sweep++)
        run_sweep(sweep);
      sort_cells();
    endfunction

    // Number of written cells above a value, for test premises
    function int cells_above(int threshold);
      int count;
      count = 0;
      for (int k = 0; k < GLOBAL_SCALES; k++)
        for (int d = 0; d < DELAYS; d++)
          if (map_written[k][d] && map[k][d] > threshold)
            count++;
      return count;
    endfunction

    function void clear_written();
      for (int k = 0; k < GLOBAL_SCALES; k++)
        for (int d = 0; d < DELAYS; d++)
          map_written[k][d] = 1'b0;
    endfunction

  endclass

endpackage
