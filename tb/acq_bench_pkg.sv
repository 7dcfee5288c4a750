// ==============================================================================
// acq_bench_pkg.sv
// Checks, stimulus and runs of the top-level testbench
// ==============================================================================

`timescale 1ns/1ps

package acq_bench_pkg;

  import acq_pkg::*;
  import acq_model_pkg::*;
  import acq_stimulus_pkg::*;
  import acq_cases_pkg::*;

  localparam real APB_NOMINAL_NS = 20.0;
  localparam real FE_NOMINAL_NS  = 40.69;
  localparam real APB_FAST_NS    = 10.0;
  localparam real FE_FAST_NS     = 15.0;
  localparam real RESET_NS       = 400.0;

  class acq_bench;

    virtual acq_bench_if bus;

    // Run settings
    string       test_name   = "workload";
    int unsigned seed        = 1;
    real         watchdog_ns = 4.0e6;

    function new(virtual acq_bench_if bus_handle);
      bus = bus_handle;
    endfunction

    // ===========================================================================
    // Checks and reporting
    // ===========================================================================
    int errors = 0;
    int checks = 0;

    function automatic void fail(string text);
      errors++;
      if (errors <= 200)
        $display("[%0.3f ns] MISMATCH %s", $realtime, text);
    endfunction

    function automatic void note(string text);
      $display("[%0.3f ns] %s", $realtime, text);
    endfunction

    function automatic void expect_value(string what, longint got, longint expected);
      checks++;
      if (got != expected)
        fail($sformatf("%s: expected 0x%0h (%0d), got 0x%0h (%0d)", what, expected, expected, got, got));
    endfunction

    function automatic void expect_true(string what, bit condition);
      checks++;
      if (!condition)
        fail(what);
    endfunction

    // Test premises are checked on the model before the design is compared.
    function automatic void expect_premise(string what, bit condition);
      checks++;
      if (!condition) begin
        fail({"test premise does not hold: ", what});
        for (int rank = 0; rank < RECORDS; rank++)
          note($sformatf("  model record {%s}", record_text(model.records[rank])));
      end
    endfunction

    // ===========================================================================
    // Pseudo-random numbers of the bench
    // ===========================================================================
    int unsigned random_state = 32'h2545_F491;

    function automatic int unsigned random_word();
      random_state = mix(random_state + 32'h9E37_79B9);
      return random_state;
    endfunction

    function automatic int random_range(int low, int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    // ===========================================================================
    // Model, register image and expected status
    // ===========================================================================
    acq_model    model;
    acq_model    scratch;
    logic [31:0] image [REGISTERS];

    bit          expect_done;
    bit          expect_error;
    logic [3:0]  expect_code;
    bit          expect_start_ignored;
    bit          expect_overrun;
    int unsigned expect_sweep_index;
    int unsigned expect_window_start;
    int unsigned expect_sweep_cycles;
    bit          monitors_on = 1'b0;

    function automatic void reset_expectations();
      for (int word = 0; word < REGISTERS; word++)
        image[word] = register_reset(4 * word);
      expect_done          = 1'b0;
      expect_error         = 1'b0;
      expect_code          = 4'h0;
      expect_start_ignored = 1'b0;
      expect_overrun       = 1'b0;
      expect_sweep_index   = 0;
      expect_window_start  = 0;
      expect_sweep_cycles  = 0;
    endfunction

    function automatic logic [31:0] expected_status(bit busy);
      return {22'h0, expect_overrun, expect_start_ignored, expect_code, 1'b0, expect_error, expect_done, busy};
    endfunction

    function automatic bit expected_irq();
      return interrupt_level(expected_status(1'b0), image[REG_IRQ_ENABLE / 4]);
    endfunction

    // Stored effect of a write on the image and the status flags
    function automatic void apply_write(logic [11:0] offset, logic [31:0] value, logic [3:0] strobe);
      logic [31:0] byte_mask;
      int word;
      byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      word      = int'(offset[11:2]);
      if (word < REGISTERS && register_writable(4 * word))
        image[word] = (image[word] & ~(byte_mask & register_mask(4 * word))) | (value & byte_mask & register_mask(4 * word));
      if ({offset[11:2], 2'b00} == REG_STATUS) begin
        if (strobe[0] && value[1])
          expect_done = 1'b0;
        if (strobe[0] && value[2]) begin
          expect_error = 1'b0;
          expect_code  = 4'h0;
        end
        if (strobe[1] && value[8])
          expect_start_ignored = 1'b0;
        if (strobe[1] && value[9])
          expect_overrun = 1'b0;
      end
    endfunction

    // ===========================================================================
    // Settings as register words
    // ===========================================================================
    function automatic logic [31:0] settings_word(acq_settings_t settings, int offset);
      case (offset)
        'h010:   return {2'b00, settings.group_count, 4'h0, settings.scale_count, 2'b00, settings.mag_shift,
                         3'b000, settings.ref_kind, 1'b0, settings.avg_shift};
        'h014:   return {20'h0, settings.lookback};
        'h018:   return {16'h0, settings.sweep_stride};
        'h01C:   return {5'h0, settings.tau_first};
        'h020:   return {15'h0, settings.step_base};
        'h024:   return {16'h0, settings.step_inc};
        'h028:   return {8'h0, settings.drift_base};
        'h02C:   return {8'h0, settings.drift_inc};
        'h030:   return {16'h0, settings.rotation_base};
        'h034:   return {16'h0, settings.rotation_inc};
        'h038:   return {16'h0, settings.lfsr_taps};
        'h03C:   return {16'h0, settings.lfsr_seed};
        default: return (offset >= 'h040 && offset <= 'h07C) ? {16'h0, settings.costas_hop[(offset - 'h040) / 4]} : 32'h0;
      endcase
    endfunction

    // Loads the model with settings that are not yet in the design
    function automatic void model_settings(acq_settings_t settings);
      logic [31:0] trial [REGISTERS];
      for (int word = 0; word < REGISTERS; word++)
        trial[word] = image[word];
      for (int offset = 'h010; offset <= 'h07C; offset += 4)
        trial[offset / 4] = settings_word(settings, offset) & register_mask(offset);
      model.configure(trial);
    endfunction

    // Smallest lookback whose window is present at the start (model with settings loaded)
    function automatic logic [11:0] fitted_lookback(acq_settings_t settings, int extra);
      int unsigned error_code;
      acq_settings_t trial;
      trial          = settings;
      trial.lookback = 12'h0;
      model_settings(trial);
      error_code = model.start_check(32'hFFFF_FFF0);
      if (error_code != ERROR_NONE)
        return 12'hFFC;
      if (4 * model.span_beats + extra > 2044)
        return 12'd2044;
      return 12'(4 * model.span_beats + extra);
    endfunction

    // ===========================================================================
    // Detection link: ready pattern, record capture, stability while waiting
    // ===========================================================================
    int          ready_mode = 0;
    logic [47:0] records_seen [$];
    longint      first_valid_cycle = -1;
    bit          core_reset_seen = 1'b0;

    // One falling edge of core_clk: returns det_ready for the next rising edge
    bit          waiting = 1'b0;
    logic [47:0] waiting_data;

    function automatic bit detection_step();
      bit next_ready;
      case (ready_mode)
        0:       next_ready = 1'b1;
        1:       next_ready = random_word() % 3 != 0;
        default: next_ready = 1'b0;
      endcase
      if (monitors_on) begin
        if (!bus.core_rst_n) begin
          if (bus.det_valid !== 1'b0 && $realtime > core_reset_time + 0.01)
            fail("det_valid is not 0 during core reset");
          waiting = 1'b0;
        end else begin
          if (waiting && !core_reset_seen) begin
            if (bus.det_valid !== 1'b1)
              fail("det_valid fell before det_ready accepted the record");
            else if (bus.det_data !== waiting_data)
              fail($sformatf("det_data changed while waiting: 0x%012h then 0x%012h", waiting_data, bus.det_data));
          end
          waiting = 1'b0;
          if (bus.det_valid === 1'b1) begin
            if (first_valid_cycle < 0)
              first_valid_cycle = bus.core_cycle;
            if (next_ready)
              records_seen.push_back(bus.det_data);
            else begin
              waiting      = 1'b1;
              waiting_data = bus.det_data;
            end
          end
        end
      end
      core_reset_seen = 1'b0;
      return next_ready;
    endfunction

    // ===========================================================================
    // APB outputs in the APB reset, irq in the core reset
    // ===========================================================================
    int  apb_edges_in_core_reset = 0;
    real apb_reset_time          = 0.0;
    real core_reset_time         = 0.0;

    function automatic void check_apb_outputs_cleared(string when);
      if (bus.apb_pready !== 1'b0 || bus.apb_pslverr !== 1'b0 || bus.apb_prdata !== 32'h0 || bus.irq !== 1'b0)
        fail($sformatf("APB outputs %s: pready %b pslverr %b prdata 0x%08h irq %b", when, bus.apb_pready, bus.apb_pslverr, bus.apb_prdata, bus.irq));
    endfunction

    function automatic void core_reset_falls();
      apb_edges_in_core_reset = 0;
    endfunction

    function automatic void apb_rising();
      if (apb_edges_in_core_reset < 1000)
        apb_edges_in_core_reset++;
    endfunction

    // irq must be low from the third apb_pclk edge after core_rst_n falls until it rises
    function automatic void apb_falling();
      if (!monitors_on)
        return;
      // The outputs clear asynchronously, so the instant of assertion itself is skipped
      if (!bus.apb_presetn && $realtime > apb_reset_time + 0.01)
        check_apb_outputs_cleared("during apb_presetn");
      if (!bus.core_rst_n && apb_edges_in_core_reset >= 3 && bus.irq !== 1'b0)
        fail("irq is not 0 two apb_pclk edges into core reset");
    endfunction

    // ===========================================================================
    // APB master
    // ===========================================================================
    localparam int APB_TIMEOUT = 4000;

    longint apb_start_cycle = 0;
    longint apb_end_cycle   = 0;

    function automatic void apb_idle();
      bus.apb_psel    <= 1'b0;
      bus.apb_penable <= 1'b0;
      bus.apb_pwrite  <= 1'b0;
      bus.apb_pstrb   <= 4'h0;
      bus.apb_paddr   <= 12'(random_word());
      bus.apb_pwdata  <= random_word();
    endfunction

    // Drives one transfer from the falling edge; ends early when apb_presetn falls
    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [31:0] read_data, output bit slave_error, output bit aborted);
      int waited;
      read_data   = 32'h0;
      slave_error = 1'b0;
      aborted     = 1'b0;
      @(negedge bus.apb_pclk);
      if (!bus.apb_presetn) begin
        aborted = 1'b1;
        return;
      end
      bus.apb_psel        <= 1'b1;
      bus.apb_penable     <= 1'b0;
      bus.apb_pwrite      <= write;
      bus.apb_paddr       <= address;
      bus.apb_pwdata      <= write ? data : random_word();
      bus.apb_pstrb       <= write ? strobe : 4'h0;
      bus.apb_pprot       <= 3'(random_word());
      apb_start_cycle  = bus.core_cycle;
      @(negedge bus.apb_pclk);
      if (!bus.apb_presetn) begin
        apb_idle();
        aborted = 1'b1;
        return;
      end
      bus.apb_penable <= 1'b1;
      waited = 0;
      forever begin
        if (!bus.apb_presetn) begin
          apb_idle();
          aborted = 1'b1;
          return;
        end
        if (bus.apb_pready === 1'b1) begin
          read_data   = bus.apb_prdata;
          slave_error = bus.apb_pslverr;
          if (write)
            expect_value($sformatf("PRDATA in the response to a write of 0x%03h", address), read_data, 32'h0);
          break;
        end
        waited++;
        if (waited > APB_TIMEOUT) begin
          fail($sformatf("APB %s of 0x%03h never completed", write ? "write" : "read", address));
          apb_idle();
          aborted = 1'b1;
          return;
        end
        @(negedge bus.apb_pclk);
      end
      @(negedge bus.apb_pclk);
      apb_idle();
      apb_end_cycle = bus.core_cycle;
    endtask

    task automatic reg_write(logic [11:0] offset, logic [31:0] value, logic [3:0] strobe = 4'hF);
      logic [31:0] unused;
      bit slave_error;
      bit aborted;
      apb_transfer(1'b1, offset, value, strobe, unused, slave_error, aborted);
      if (slave_error)
        fail($sformatf("PSLVERR on write of 0x%08h to 0x%03h", value, offset));
      if (!slave_error && !aborted)
        apply_write(offset, value, strobe);
    endtask

    task automatic reg_read(logic [11:0] offset, output logic [31:0] value);
      bit slave_error;
      bit aborted;
      apb_transfer(1'b0, offset, 32'h0, 4'h0, value, slave_error, aborted);
      if (slave_error)
        fail($sformatf("PSLVERR on read of 0x%03h", offset));
      if (aborted)
        fail($sformatf("read of 0x%03h cut by apb_presetn", offset));
    endtask

    task automatic reg_expect(logic [11:0] offset, logic [31:0] expected, string what);
      logic [31:0] value;
      reg_read(offset, value);
      expect_value($sformatf("%s (register 0x%03h)", what, offset), value, expected);
    endtask

    // The value a read must return, status BUSY given
    function automatic logic [31:0] expected_read(logic [11:0] offset, bit busy);
      int word;
      word = int'(offset[11:2]);
      case ({offset[11:2], 2'b00})
        REG_ID:           return IDENTIFICATION;
        REG_CTRL:         return 32'h0;
        REG_STATUS:       return expected_status(busy);
        REG_SAMPLE_COUNT: return model.sample_count;
        REG_SWEEP_CYCLES: return expect_sweep_cycles;
        REG_SWEEP_INDEX:  return expect_sweep_index;
        REG_WINDOW_START: return expect_window_start;
        default:          return (word < REGISTERS) ? (image[word] & register_mask(4 * word)) : 32'h0;
      endcase
    endfunction

    // Every RW register and the fixed ones, and a few unmapped addresses
    task automatic check_register_file(string when);
      logic [11:0] offset;
      for (int word = 0; word < 36; word++) begin
        offset = 12'(4 * word);
        if (offset == REG_SWEEP_CYCLES)
          continue;
        reg_expect(offset | 12'(random_word() % 4), expected_read(offset, 1'b0), $sformatf("%s, register file", when));
      end
      reg_expect(12'h090, 32'h0, {when, ", unmapped"});
      reg_expect(12'h7F0, 32'h0, {when, ", unmapped"});
      reg_expect(12'hFFC, 32'h0, {when, ", unmapped"});
    endtask

    task automatic program_settings(acq_settings_t settings);
      logic [31:0] value;
      for (int offset = 'h010; offset <= 'h07C; offset += 4) begin
        value = settings_word(settings, offset);
        if ((value & register_mask(offset)) != (image[offset / 4] & register_mask(offset)))
          reg_write(12'(offset), value);
      end
    endtask

    task automatic clear_status();
      reg_write(REG_STATUS, 32'h0000_0306);
    endtask

    task automatic check_irq(string when);
      repeat (4) @(negedge bus.apb_pclk);
      expect_value({"irq ", when}, bus.irq, expected_irq());
    endtask

    // ===========================================================================
    // Front-end samples
    // ===========================================================================
    int sample_gap = 11;

    function automatic int nominal_sample_gap();
      return int'($ceil((8.0 * bus.core_period + 8.0 * bus.fe_period) / bus.fe_period)) + 1;
    endfunction

    task automatic send_sample(int value_i, int value_q, bit track = 1'b1);
      @(negedge bus.fe_clk);
      bus.fe_valid <= 1'b1;
      bus.fe_i     <= 8'(value_i);
      bus.fe_q     <= 8'(value_q);
      @(negedge bus.fe_clk);
      bus.fe_valid <= 1'b0;
      bus.fe_i     <= 8'(random_word());
      bus.fe_q     <= 8'(random_word());
      if (track)
        model.write_sample(value_i, value_q);
      repeat (sample_gap - 2)
        @(negedge bus.fe_clk);
    endtask

    // Sends stream samples model.sample_count .. last
    task automatic send_stream(sample_stream stream, int last);
      while (int'(model.sample_count) <= last) begin
        if (int'(model.sample_count) >= stream.count) begin
          fail("stream shorter than the samples asked for");
          return;
        end
        send_sample(stream.sample_i[model.sample_count], stream.sample_q[model.sample_count]);
      end
    endtask

    task automatic check_samples(string when);
      logic [31:0] status;
      #(4.0 * sample_gap * bus.fe_period);
      reg_expect(REG_SAMPLE_COUNT, model.sample_count, {when, ", SAMPLE_COUNT"});
      reg_read(REG_STATUS, status);
      expect_value({when, ", STATUS.SAMPLE_OVERRUN"}, status[9], expect_overrun);
    endtask

    // ===========================================================================
    // Resets
    // ===========================================================================
    function automatic void on_core_reset();
      model.core_reset();
      reset_expectations();
      core_reset_seen = 1'b1;
    endfunction

    task automatic apply_resets(bit core, bit apb, bit fe, real length_ns = RESET_NS);
      if (core) begin
        bus.core_rst_n  = 1'b0;
        core_reset_time = $realtime;
        on_core_reset();
      end
      if (apb) begin
        bus.apb_presetn = 1'b0;
        apb_reset_time  = $realtime;
      end
      if (fe)
        bus.fe_rst_n = 1'b0;
      #0.05;
      if (apb && monitors_on)
        check_apb_outputs_cleared("at apb_presetn assertion");
      if (core && monitors_on && bus.det_valid !== 1'b0)
        fail("det_valid is not 0 at core_rst_n assertion");
      #(length_ns - 0.05);
      if (core)
        bus.core_rst_n = 1'b1;
      if (apb)
        bus.apb_presetn = 1'b1;
      if (fe)
        bus.fe_rst_n = 1'b1;
    endtask

    // ===========================================================================
    // Acquisitions
    // ===========================================================================
    int unsigned expect_outcome;
    longint      start_cycle;
    int          poll_ns = 1000;

    // Writes START; the model is loaded with the design's settings and samples
    task automatic start_acquisition();
      model.configure(image);
      expect_outcome    = model.start(model.sample_count);
      records_seen.delete();
      first_valid_cycle = -1;
      reg_write(REG_CTRL, 32'h1);
      start_cycle          = apb_start_cycle;
      expect_done          = 1'b0;
      expect_error         = 1'b0;
      expect_code          = 4'h0;
      expect_sweep_index   = 0;
    endtask

    task automatic wait_idle(string label, real limit_ns, output logic [31:0] status);
      real waited;
      waited = 0.0;
      forever begin
        reg_read(REG_STATUS, status);
        if (!status[0])
          break;
        if (waited > limit_ns) begin
          fail($sformatf("%s: still busy after %0.0f ns", label, waited));
          break;
        end
        #(poll_ns);
        waited += poll_ns;
      end
    endtask

    function automatic longint sweep_cycles_floor();
      return longint'(model.span_beats) + 2 + PASS_LEAD + longint'(model.scale_count) * (longint'(model.group_count) * PASS_LENGTH + LANES - 1);
    endfunction

    function automatic int readout_cells();
      int delays;
      delays = int'(model.group_count) * LANES;
      if (delays > DELAYS)
        delays = DELAYS;
      return PARTS * int'(model.scale_count) * delays;
    endfunction

    task automatic check_records(string label, int count);
      expect_value({label, ": records sent"}, records_seen.size(), count);
      for (int rank = 0; rank < count && rank < records_seen.size(); rank++) begin
        checks++;
        if (records_seen[rank] !== model.records[rank])
          fail($sformatf("%s: record %0d expected {%s}, got {%s}", label, rank, record_text(model.records[rank]), record_text(records_seen[rank])));
      end
    endtask

    // Status, records and result registers once the acquisition is over
    task automatic finish_acquisition(string label, real limit_ns, int sweeps_done = -1);
      logic [31:0] status;
      logic [31:0] value;
      longint floor_cycles;
      longint port_cycles;

      wait_idle(label, limit_ns, status);
      expect_done  = expect_outcome == ERROR_NONE;
      expect_error = expect_outcome != ERROR_NONE;
      expect_code  = 4'(expect_outcome);
      expect_value({label, ": STATUS"}, status, expected_status(1'b0));

      // Sweep results
      if (expect_outcome == ERROR_NONE) begin
        model.run_acquisition();
        expect_value({label, ": outside reads of the model"}, model.outside_reads, 0);
        check_records(label, RECORDS);
        expect_sweep_index  = model.sweeps;
        expect_window_start = model.window_start(int'(model.sweeps) - 1);
        reg_expect(REG_SWEEP_INDEX, expect_sweep_index, {label, ": SWEEP_INDEX"});
        reg_expect(REG_WINDOW_START, expect_window_start, {label, ": WINDOW_START"});
        reg_read(REG_SWEEP_CYCLES, value);
        expect_sweep_cycles = value;
        floor_cycles = sweep_cycles_floor();
        port_cycles  = first_valid_cycle - start_cycle - (longint'(model.sweeps) - 1) * floor_cycles - readout_cells();
        expect_true($sformatf("%s: SWEEP_CYCLES %0d below the pass schedule's %0d", label, value, floor_cycles), value >= floor_cycles);
        expect_true($sformatf("%s: SWEEP_CYCLES %0d above the %0d cycles seen at the ports", label, value, port_cycles),
                    first_valid_cycle < 0 || value <= port_cycles);
      end else begin
        check_records(label, 0);
        if (sweeps_done >= 0) begin
          expect_sweep_index = sweeps_done;
          reg_expect(REG_SWEEP_INDEX, expect_sweep_index, {label, ": SWEEP_INDEX"});
        end
        // SWEEP_CYCLES keeps the last completed sweep
        if (sweeps_done == 0)
          reg_expect(REG_SWEEP_CYCLES, expect_sweep_cycles, {label, ": SWEEP_CYCLES"});
      end
      reg_expect(REG_SAMPLE_COUNT, model.sample_count, {label, ": SAMPLE_COUNT"});
      check_irq(label);
      clear_status();
      check_irq({label, ", after clearing"});
    endtask

    // One whole acquisition whose window samples are all present
    task automatic acquire(string label, real limit_ns = 2.0e6);
      model.configure(image);
      if (model.start(model.sample_count) == ERROR_NONE)
        expect_premise({label, ": every window is present at the start"},
                       model.window_start(int'(model.sweeps) - 1) + 4 * model.span_beats <= model.sample_count);
      start_acquisition();
      note($sformatf("%s: start, outcome %0d, %0d sweeps", label, expect_outcome, model.sweeps));
      finish_acquisition(label, limit_ns, 0);
    endtask

    // Refused start: the given code, nothing computed, no record
    task automatic refused(string label, int unsigned code);
      start_acquisition();
      expect_value({label, ": model outcome"}, expect_outcome, code);
      finish_acquisition(label, 20000.0, 0);
    endtask

    // ===========================================================================
    // Stimulus helpers
    // ===========================================================================
    sample_stream stream;

    function automatic void reference_chips(acq_settings_t settings, int length, output int chips_i [], output int chips_q []);
      int unsigned state;
      model_settings(settings);
      model.make_reference();
      chips_i = new[length];
      chips_q = new[length];
      state   = settings.lfsr_seed & ((32'd1 << lfsr_length(settings.lfsr_taps)) - 1);
      for (int n = 0; n < length; n++) begin
        if (n < PASS_LENGTH) begin
          chips_i[n] = model.reference_i[n];
          chips_q[n] = model.reference_q[n];
        end else begin
          chips_i[n] = state[lfsr_length(settings.lfsr_taps) - 1] ? 7 : -7;
          chips_q[n] = 0;
        end
        if (settings.ref_kind == 1'b0)
          state = lfsr_next(state, settings.lfsr_taps);
      end
    endfunction

    // Plants a copy for a scale, relative to a window base and a sweep offset
    function automatic void plant(acq_settings_t settings, plant_t shape, real window_base, int sweep_offset, int chips_i [], int chips_q []);
      preamble_t copy;
      model_settings(settings);
      copy.start_pointer = model.start_of(shape.scale, sweep_offset);
      copy.step          = model.step_of(shape.scale);
      copy.delay         = real'(shape.delay_q8) / 256.0;
      copy.amplitude     = real'(shape.amplitude);
      copy.carrier       = real'(shape.carrier) / 65536.0;
      copy.period        = real'(shape.period_q8) / 256.0;
      copy.copies        = shape.copies;
      stream.add_preamble(window_base, copy, chips_i, chips_q);
    endfunction

    // Largest power over the sweeps of an acquisition started at count samples,
    // with the stream's samples whether sent yet or not
    function automatic longint peak_power(acq_settings_t settings, int unsigned count);
      logic [31:0] trial [REGISTERS];
      longint best;
      for (int word = 0; word < REGISTERS; word++)
        trial[word] = image[word];
      for (int offset = 'h010; offset <= 'h07C; offset += 4)
        trial[offset / 4] = settings_word(settings, offset) & register_mask(offset);
      scratch.core_reset();
      for (int n = 0; n < stream.count; n++)
        scratch.write_sample(stream.sample_i[n], stream.sample_q[n]);
      scratch.configure(trial);
      if (scratch.start_check(count) != ERROR_NONE)
        return 0;
      // The scratch model keeps the cells of earlier acquisitions, so only
      // those that this one computes are compared
      best = 0;
      for (int sweep = 0; sweep < int'(scratch.sweeps); sweep++) begin
        scratch.run_sweep(sweep);
        for (int k = 0; k < GLOBAL_SCALES; k++)
          for (int d = 0; d < DELAYS; d++)
            if (k % SCALES < int'(scratch.scale_count) && d < int'(scratch.group_count) * LANES && scratch.power[k][d] > best)
              best = scratch.power[k][d];
      end
      return best;
    endfunction

    // Power of one cell in the last sweep, the largest power returned
    function automatic longint cell_power(acq_settings_t settings, int unsigned count, int scale, int delay, output longint power);
      longint best;
      best  = peak_power(settings, count);
      power = scratch.power[scale][delay];
      return best;
    endfunction

    function automatic int max_int(int a, int b);
      return (a > b) ? a : b;
    endfunction

    function automatic logic [5:0] shift_for(longint power, longint target);
      for (int shift = 0; shift < 64; shift++)
        if ((power >> shift) <= target)
          return 6'(shift);
      return 6'd63;
    endfunction

    task automatic preload(int last);
      note($sformatf("sending samples %0d to %0d", model.sample_count, last));
      send_stream(stream, last);
      check_samples("after the preload");
    endtask

    // ===========================================================================
    // Run: workload
    // ===========================================================================
    task automatic run_workload();
      acq_settings_t settings;
      int chips_i [];
      int chips_q [];
      int count;
      int unsigned origin;
      longint sweep_seen [$];
      logic [31:0] value;
      logic [31:0] sweep_cycles [$];
      longint read_begin;
      longint floor_cycles;
      longint poll_cycles;
      real start_ns;
      real end_ns;
      int index_seen;
      bit sweeps_over;

      settings = workload_settings();
      count    = WORKLOAD_LOOKBACK + 400;
      origin   = 0;
      stream   = new(count);
      stream.add_noise(seed, WORKLOAD_NOISE, 0, count - 1);
      reference_chips(settings, PASS_LENGTH, chips_i, chips_q);
      foreach (WORKLOAD_PLANTS[index])
        plant(settings, WORKLOAD_PLANTS[index], real'(origin + WORKLOAD_STRIDE), 0, chips_i, chips_q);
      stream.quantize();

      settings.mag_shift = shift_for(peak_power(settings, WORKLOAD_LOOKBACK), 50000);
      note($sformatf("workload: mag_shift %0d", settings.mag_shift));
      program_settings(settings);
      reg_write(REG_IRQ_ENABLE, 32'h3);
      preload(WORKLOAD_LOOKBACK - 1);

      // Samples at the real rate from here on
      sample_gap = WORKLOAD_SAMPLE_GAP;
      start_ns   = $realtime;
      start_acquisition();
      expect_value("workload: model outcome", expect_outcome, ERROR_NONE);
      $display("FIGURE power_from_ns %0.0f", start_ns);

      sweeps_over = 1'b0;
      fork
        begin
          while (!sweeps_over && int'(model.sample_count) < count)
            send_sample(stream.sample_i[model.sample_count], stream.sample_q[model.sample_count]);
        end
        begin
          floor_cycles = sweep_cycles_floor();
          index_seen   = 0;
          while (index_seen < int'(model.sweeps)) begin
            // Sparse polls until the pass schedule could be over, then dense
            if (bus.core_cycle - (index_seen == 0 ? start_cycle : sweep_seen[index_seen - 1]) < floor_cycles - 2000)
              #(2000.0 * bus.core_period);
            read_begin = bus.core_cycle;
            reg_read(REG_SWEEP_INDEX, value);
            if (value > index_seen) begin
              expect_value("workload: sweeps completed one at a time", value, index_seen + 1);
              poll_cycles = bus.core_cycle - read_begin;
              sweep_seen.push_back(read_begin);
              reg_read(REG_SWEEP_CYCLES, value);
              sweep_cycles.push_back(value);
              note($sformatf("workload: sweep %0d done, SWEEP_CYCLES %0d, seen between cycles %0d and %0d", index_seen, value, read_begin, bus.core_cycle));
              index_seen++;
            end
          end
          sweeps_over = 1'b1;
        end
      join
      finish_acquisition("workload", 1.0e7);
      end_ns = $realtime;

      // Sweep time against the ports
      for (int sweep = 0; sweep < sweep_cycles.size(); sweep++) begin
        longint seen_from;
        seen_from = (sweep == 0) ? start_cycle : sweep_seen[sweep - 1] - poll_cycles;
        expect_true($sformatf("workload: sweep %0d SWEEP_CYCLES %0d below the pass schedule's %0d", sweep, sweep_cycles[sweep], floor_cycles),
                    sweep_cycles[sweep] >= floor_cycles);
        expect_true($sformatf("workload: sweep %0d SWEEP_CYCLES %0d above the %0d cycles seen at the ports", sweep, sweep_cycles[sweep],
                              sweep_seen[sweep] + poll_cycles - seen_from),
                    sweep_cycles[sweep] <= sweep_seen[sweep] + poll_cycles - seen_from);
        if (sweep > 0)
          expect_true($sformatf("workload: sweep %0d took %0d cycles at the ports, SWEEP_CYCLES %0d leaves out more than 256",
                                sweep, sweep_seen[sweep] - sweep_seen[sweep - 1], sweep_cycles[sweep]),
                      sweep_seen[sweep] - sweep_seen[sweep - 1] <= longint'(sweep_cycles[sweep]) + 256 + 2 * poll_cycles);
      end
      expect_true("workload: readout of every cell before the first record",
                  first_valid_cycle - sweep_seen[sweep_seen.size() - 1] + poll_cycles >= readout_cells());
      if (sweep_cycles.size() > 0)
        $display("FIGURE sweep_cycles %0d", sweep_cycles[sweep_cycles.size() - 1]);
      $display("FIGURE power_to_ns %0.0f", end_ns);
      note($sformatf("workload: %0d core cycles from START to the first record", first_valid_cycle - start_cycle));
      foreach (records_seen[rank])
        note($sformatf("workload: record {%s}", record_text(records_seen[rank])));
    endtask

    // ===========================================================================
    // Run: registers, refused starts
    // ===========================================================================
    task automatic run_registers();
      acq_settings_t settings;
      logic [31:0] value;
      logic [31:0] patterns [4];

      // Reset values and every field through every byte lane
      check_register_file("after reset");
      patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5C3_5A3C, 32'h5A3C_A5C3};
      for (int offset = 'h00C; offset <= 'h07C; offset += 4) begin
        foreach (patterns[index])
          reg_write(12'(offset), patterns[index]);
        for (int lane = 0; lane < 4; lane++)
          reg_write(12'(offset) | 12'(lane), random_word(), 4'(1 << lane));
        reg_expect(12'(offset), expected_read(12'(offset), 1'b0), "byte lane write");
      end
      for (int offset = 'h080; offset <= 'h0FC; offset += 4)
        reg_write(12'(offset), 32'hFFFF_FFFF);
      reg_write(REG_ID, 32'h0);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      check_register_file("after writes to every address");
      reg_write(REG_CTRL, 32'h2);
      check_register_file("after ABORT while idle");

      // Refused starts: the first failing check gives the code
      reg_write(REG_IRQ_ENABLE, 32'h2);
      settings = short_settings();
      settings.lookback = 12'd8;
      settings.scale_count = 4'd0;
      program_settings(settings);
      refused("scale_count 0", ERROR_CONFIG);
      settings.scale_count = 4'd9;
      program_settings(settings);
      refused("scale_count 9", ERROR_CONFIG);
      settings.scale_count = 4'd15;
      settings.lfsr_seed   = 16'hFFFF;
      program_settings(settings);
      refused("scale_count 15 before an illegal seed", ERROR_CONFIG);
      settings.scale_count = 4'd1;
      settings.group_count = 6'd0;
      program_settings(settings);
      refused("group_count 0", ERROR_CONFIG);
      settings.group_count = 6'(GROUPS + 1);
      program_settings(settings);
      refused("group_count GROUPS + 1", ERROR_CONFIG);
      settings.group_count = 6'd63;
      program_settings(settings);
      refused("group_count 63", ERROR_CONFIG);
      settings.group_count = 6'(GROUPS);
      settings.lfsr_seed   = 16'hFFFF;
      settings.step_base   = 17'h0;
      program_settings(settings);
      refused("all-ones seed before a step of 0", ERROR_LFSR_ILLEGAL);
      settings.ref_kind = 1'b1;
      program_settings(settings);
      refused("Costas ignores the seed, step 0", ERROR_STEP_RANGE);

      // Irq on error off, then on again
      reg_write(REG_IRQ_ENABLE, 32'h0);
      settings.ref_kind  = 1'b0;
      settings.step_base = 17'h1_0000;
      settings.lfsr_taps = 16'h0;
      program_settings(settings);
      refused("taps 0", ERROR_LFSR_ILLEGAL);
      reg_write(REG_IRQ_ENABLE, 32'h3);
      settings.lfsr_taps = RESET_TAPS;
      settings.lfsr_seed = 16'h07FF;
      program_settings(settings);
      refused("seed all ones in 11 stages", ERROR_LFSR_ILLEGAL);
      settings.lfsr_seed = 16'hF7FF;
      program_settings(settings);
      refused("seed all ones in the 11 stages used", ERROR_LFSR_ILLEGAL);
      settings.lfsr_seed = 16'hFBFF;
      program_settings(settings);
      refused("seed with one stage at zero passes the LFSR check", ERROR_SPAN_NOT_VALID);

      // Step range at scale 0 and at the highest scale (24 + scale_count - 1)
      settings.group_count = 6'd1;
      settings.step_inc    = 16'h0;
      settings.step_base   = 17'h1_F001;
      program_settings(settings);
      refused("step 0x1F001 at scale 0", ERROR_STEP_RANGE);
      settings.step_base = 17'h1_F000;
      program_settings(settings);
      refused("step 0x1F000 at scale 0 passes", ERROR_SPAN_NOT_VALID);
      settings.step_base = 17'h0_8000;
      program_settings(settings);
      refused("step 0.5 passes", ERROR_SPAN_NOT_VALID);
      settings.step_base = 17'(24 * 2730);
      settings.step_inc  = 16'(-2730);
      program_settings(settings);
      refused("step 0 at the highest scale", ERROR_STEP_RANGE);
      settings.step_base = 17'(24 * 2730 + 1);
      program_settings(settings);
      refused("step 1 (2^-16) at the highest scale passes", ERROR_SPAN_NOT_VALID);
      settings.step_base   = 17'h1_0000;
      settings.step_inc    = 16'(((32'h1F000 - 32'h10000) / 27) + 1);
      settings.scale_count = 4'd4;
      program_settings(settings);
      refused("step above 0x1F000 at the highest scale of four", ERROR_STEP_RANGE);
      settings.step_inc = 16'((32'h1F000 - 32'h10000) / 27);
      program_settings(settings);
      refused("step just under 0x1F000 at the highest scale of four passes", ERROR_SPAN_NOT_VALID);

      // Pointer range at both ends, scales and sweeps
      settings             = short_settings();
      settings.lookback    = 12'd8;
      settings.scale_count = 4'd2;
      settings.step_inc    = 16'h0100;
      settings.tau_first   = 27'h000_FFFF;
      program_settings(settings);
      refused("tau_first just under 1.0", ERROR_POINTER_RANGE);
      settings.tau_first = 27'h001_0000;
      program_settings(settings);
      refused("tau_first 1.0", ERROR_SPAN_NOT_VALID);
      pointer_end("upper end at the highest scale", settings);
      settings.avg_shift  = 3'd2;
      settings.drift_base = 24'h00_4000;
      settings.drift_inc  = 24'h00_0000;
      settings.tau_first  = 27'h001_BFFF;
      program_settings(settings);
      refused("start under 1.0 in the first of four sweeps", ERROR_POINTER_RANGE);
      settings.tau_first = 27'h001_C000;
      program_settings(settings);
      refused("start 1.0 in the first of four sweeps", ERROR_SPAN_NOT_VALID);
      settings.drift_base = 24'h00_0000;
      settings.drift_inc  = 24'h00_0400;
      settings.tau_first  = 27'h001_0000 + 27'(3 * 25 * 'h400) - 1;
      program_settings(settings);
      refused("start under 1.0 in the first sweep at the highest scale", ERROR_POINTER_RANGE);
      settings.tau_first = settings.tau_first + 1;
      program_settings(settings);
      refused("start 1.0 in the first sweep at the highest scale", ERROR_SPAN_NOT_VALID);
      settings.drift_base = 24'(-32'h0001_0000);
      settings.drift_inc  = 24'h00_0000;
      pointer_end("upper end in the first of four sweeps", settings);

      // Span valid only once lookback samples have arrived
      settings           = short_settings();
      settings.lookback  = fitted_lookback(settings, 0);
      program_settings(settings);
      stream = new(int'(settings.lookback) + 8);
      stream.add_noise(seed, 50, 0, stream.count - 1);
      stream.quantize();
      preload(int'(settings.lookback) - 2);
      refused("one sample short of the lookback", ERROR_SPAN_NOT_VALID);
      preload(int'(settings.lookback) - 1);
      reg_write(REG_IRQ_ENABLE, 32'h1);
      acquire("exactly the lookback");
      check_register_file("after an acquisition");
    endtask

    // Finds the largest accepted tau_first by the model and checks both sides of it
    task automatic pointer_end(string label, acq_settings_t settings);
      longint low;
      longint high;
      longint middle;
      low  = 65536;
      high = 2047 * 65536;
      while (high - low > 1) begin
        middle             = (low + high) / 2;
        settings.tau_first = 27'(middle);
        model_settings(settings);
        if (model.start_check(0) == ERROR_POINTER_RANGE)
          high = middle;
        else
          low = middle;
      end
      settings.tau_first = 27'(low);
      program_settings(settings);
      refused({label, ", last accepted tau_first"}, ERROR_SPAN_NOT_VALID);
      settings.tau_first = 27'(high);
      program_settings(settings);
      refused({label, ", first refused tau_first"}, ERROR_POINTER_RANGE);
    endtask

    // ===========================================================================
    // Run: interrupt sources, enables and identification
    // ===========================================================================
    // irq at every falling apb_pclk edge of one transfer, from the edge that
    // drives its setup phase, and the index of the edge that sees apb_pready
    logic irq_trace [$];
    int   response_edge;

    task automatic traced_transfer(bit write, logic [11:0] offset, logic [31:0] value, logic [3:0] strobe,
                                   output logic [31:0] read_data);
      bit slave_error;
      bit aborted;
      bit finished;
      irq_trace.delete();
      response_edge = -1;
      finished      = 1'b0;
      fork
        begin
          apb_transfer(write, offset, value, strobe, read_data, slave_error, aborted);
          finished = 1'b1;
        end
        begin
          @(negedge bus.apb_pclk);
          while (!finished) begin
            irq_trace.push_back(bus.irq);
            if (response_edge < 0 && bus.apb_pready === 1'b1)
              response_edge = irq_trace.size() - 1;
            @(negedge bus.apb_pclk);
          end
        end
      join
      expect_true($sformatf("%s of 0x%03h completed with OKAY", write ? "write" : "read", offset), !slave_error && !aborted);
    endtask

    // The commit comes after the setup edge, so irq holds its old level through
    // the next apb_pclk edge. The acknowledge needs two apb_pclk edges and a
    // registered apb_pready, so the new level, one core_clk cycle and two
    // apb_pclk edges after the commit, is there by the response.
    function automatic void check_trace(string label, bit old_level, bit new_level);
      int changes;
      expect_true($sformatf("%s: response after %0d falling edges of apb_pclk, at least 3", label, response_edge), response_edge >= 3);
      if (response_edge < 3)
        return;
      expect_true($sformatf("%s: irq %b%b%b at the first three falling edges of the access, %b before the commit", label,
                            irq_trace[0], irq_trace[1], irq_trace[2], old_level),
                  irq_trace[0] === old_level && irq_trace[1] === old_level && irq_trace[2] === old_level);
      expect_value({label, ": irq at the response"}, irq_trace[response_edge], new_level);
      changes = 0;
      for (int edge_index = 1; edge_index <= response_edge; edge_index++)
        changes += irq_trace[edge_index] !== irq_trace[edge_index - 1];
      expect_true($sformatf("%s: irq changed %0d times within the access", label, changes), changes <= 1);
    endfunction

    task automatic irq_settled(string label);
      int wrong;
      wrong = 0;
      repeat (4) begin
        @(negedge bus.apb_pclk);
        wrong += bus.irq !== expected_irq();
      end
      expect_true($sformatf("%s: irq differs from %b at %0d of 4 falling edges after the response", label, expected_irq(), wrong),
                  wrong == 0);
    endtask

    // Write whose effect on irq is checked edge by edge
    task automatic irq_write(string label, logic [11:0] offset, logic [31:0] value, logic [3:0] strobe = 4'hF);
      logic [31:0] unused;
      bit old_level;
      old_level = expected_irq();
      traced_transfer(1'b1, offset, value, strobe, unused);
      apply_write(offset, value, strobe);
      check_trace(label, old_level, expected_irq());
      irq_settled(label);
    endtask

    task automatic enable_write(string label, logic [31:0] value, logic [3:0] strobe = 4'hF);
      irq_write($sformatf("%s, IRQ_ENABLE 0x%08h strobe %b", label, value, strobe), REG_IRQ_ENABLE, value, strobe);
      reg_expect(REG_IRQ_ENABLE, expected_read(REG_IRQ_ENABLE, 1'b0), {label, ": IRQ_ENABLE"});
    endtask

    // STATUS read while its flags can only rise and IRQ_ENABLE stands still: a
    // condition clear at the commit is clear on irq through the next edge, and
    // one set at the commit is on irq by the response. problem is empty when
    // irq agrees.
    task automatic traced_status(output logic [31:0] status, output string problem);
      bit level;
      traced_transfer(1'b0, REG_STATUS, 32'h0, 4'h0, status);
      problem = "";
      level   = interrupt_level(status, image[REG_IRQ_ENABLE / 4]);
      if (response_edge < 3)
        problem = $sformatf("response after %0d falling edges", response_edge);
      else if (level && irq_trace[response_edge] !== 1'b1)
        problem = $sformatf("STATUS 0x%08h, IRQ_ENABLE 0x%0h, irq %b at the response", status, image[REG_IRQ_ENABLE / 4],
                            irq_trace[response_edge]);
      else if (!level && (irq_trace[0] !== 1'b0 || irq_trace[1] !== 1'b0 || irq_trace[2] !== 1'b0))
        problem = $sformatf("STATUS 0x%08h, IRQ_ENABLE 0x%0h, irq %b%b%b before the commit", status, image[REG_IRQ_ENABLE / 4],
                            irq_trace[0], irq_trace[1], irq_trace[2]);
    endtask

    // Polls of one wait, judged together
    int    polls;
    int    poll_misses;
    string poll_problem;

    function automatic void polls_begin();
      polls        = 0;
      poll_misses  = 0;
      poll_problem = "";
    endfunction

    task automatic poll_status(output logic [31:0] status);
      string problem;
      traced_status(status, problem);
      polls++;
      if (problem != "") begin
        if (poll_misses == 0)
          poll_problem = problem;
        poll_misses++;
      end
    endtask

    function automatic void polls_end(string label);
      expect_true($sformatf("%s: irq disagrees with %0d of %0d STATUS polls, first %s", label, poll_misses, polls, poll_problem),
                  poll_misses == 0 && polls > 0);
    endfunction

    task automatic wait_idle_traced(string label, real limit_ns, output logic [31:0] status);
      real waited;
      waited = 0.0;
      polls_begin();
      forever begin
        poll_status(status);
        if (!status[0])
          break;
        if (waited > limit_ns) begin
          fail($sformatf("%s: still busy after %0.0f ns", label, waited));
          break;
        end
        #(poll_ns);
        waited += poll_ns;
      end
      polls_end(label);
    endtask

    // Samples on every fe_clk edge, faster than the handshake takes them, while
    // STATUS is polled. busy_at_flag gives BUSY in the first read that shows
    // SAMPLE_OVERRUN.
    task automatic overrun_burst(string label, output bit busy_at_flag);
      logic [31:0] count;
      logic [31:0] status;
      int previous;
      bit finished;
      bit flag_seen;

      previous     = int'(model.sample_count);
      finished     = 1'b0;
      flag_seen    = 1'b0;
      busy_at_flag = 1'b0;
      polls_begin();
      fork
        begin
          @(negedge bus.fe_clk);
          bus.fe_i     <= 8'(BURST_I);
          bus.fe_q     <= 8'(BURST_Q);
          bus.fe_valid <= 1'b1;
          repeat (INTERRUPT_BURST)
            @(negedge bus.fe_clk);
          bus.fe_valid <= 1'b0;
          #(4.0 * sample_gap * bus.fe_period);
          // A drop at the last edge flags the next sample taken, so one more is sent now
          send_sample(-5, 5, 1'b0);
          #(4.0 * sample_gap * bus.fe_period);
          finished = 1'b1;
        end
        begin
          while (!finished) begin
            poll_status(status);
            if (status[9] && !flag_seen) begin
              flag_seen    = 1'b1;
              busy_at_flag = status[0];
            end
          end
        end
      join
      polls_end(label);

      reg_read(REG_SAMPLE_COUNT, count);
      expect_true($sformatf("%s: %0d samples written of a burst of %0d", label, int'(count) - previous - 1, INTERRUPT_BURST),
                  int'(count) > previous + 1 && int'(count) < previous + INTERRUPT_BURST + 1);
      for (int n = previous; n < int'(count) - 1; n++)
        model.write_sample(BURST_I, BURST_Q);
      model.write_sample(-5, 5);
      expect_overrun = 1'b1;
      expect_true({label, ": SAMPLE_OVERRUN seen while the burst was sent"}, flag_seen);
    endtask

    task automatic status_expect(string label, bit busy);
      reg_expect(REG_STATUS, expected_status(busy), {label, ": STATUS"});
      expect_value({label, ": irq"}, bus.irq, expected_irq());
    endtask

    // START refused by its first check, with STATUS polled until idle
    task automatic refused_traced(string label, acq_settings_t settings);
      logic [31:0] status;
      acq_settings_t refused_settings;
      refused_settings             = settings;
      refused_settings.scale_count = 4'd0;
      program_settings(refused_settings);
      start_acquisition();
      expect_value({label, ": model outcome"}, expect_outcome, ERROR_CONFIG);
      wait_idle_traced(label, 20000.0, status);
      expect_error = 1'b1;
      expect_code  = 4'(ERROR_CONFIG);
      expect_value({label, ": STATUS"}, status, expected_status(1'b0));
      check_records(label, 0);
      program_settings(settings);
    endtask

    task automatic run_interrupts();
      acq_settings_t settings;
      logic [31:0] status;
      bit busy_at_flag;

      settings           = short_settings();
      settings.lookback  = fitted_lookback(settings, 0);
      settings.mag_shift = 6'd22;
      if (int'(model.sample_count) < int'(settings.lookback))
        short_window(settings);
      program_settings(settings);
      reg_expect(REG_ID, IDENTIFICATION, "ID reads \"ACQ2\"");
      irq_write("clear every status flag", REG_STATUS, 32'h0000_0306);
      enable_write("DONE and ERROR enabled", 32'h0000_0003);

      // SAMPLE_OVERRUN alone while idle, its enable set after the flag
      overrun_burst("overrun while idle, bit 2 disabled", busy_at_flag);
      expect_value("overrun while idle: BUSY when the flag was seen", busy_at_flag, 0);
      status_expect("overrun while idle, bit 2 disabled", 1'b0);
      enable_write("bit 2 set after the flag", 32'h0000_0007);
      enable_write("bit 2 cleared, flag up", 32'h0000_0003);
      enable_write("bit 2 alone", 32'h0000_0004);

      // Byte lanes: only byte 0 reaches the enables
      enable_write("byte lanes 1 to 3 with ones", 32'hFFFF_FF00, 4'hE);
      enable_write("byte lanes 1 to 3 with zeros", 32'h0000_0000, 4'hE);
      enable_write("byte lane 0 clears bit 2", 32'hFFFF_FF03, 4'h1);
      enable_write("bit 2 of bytes 1 to 3", 32'h0404_0404, 4'hE);
      enable_write("byte lanes 0, 2 and 3", 32'h0000_0004, 4'hD);
      enable_write("byte lanes 0 and 1", 32'h0000_0403, 4'h3);
      enable_write("byte lane 0 alone with ones", 32'hFFFF_FFFF, 4'h1);

      // Clearing by W1C: other bits, the wrong byte lane, then bit 9
      irq_write("W1C of DONE, ERROR and START_IGNORED", REG_STATUS, 32'h0000_0106);
      irq_write("W1C of bit 9 without its byte lane", REG_STATUS, 32'h0000_0200, 4'hD);
      irq_write("W1C of SAMPLE_OVERRUN", REG_STATUS, 32'h0000_0200, 4'h2);
      status_expect("SAMPLE_OVERRUN cleared", 1'b0);

      // SAMPLE_OVERRUN alone while idle, enabled before the flag
      enable_write("bit 2 alone before the flag", 32'h0000_0004);
      overrun_burst("overrun while idle, bit 2 enabled", busy_at_flag);
      status_expect("overrun while idle, bit 2 enabled", 1'b0);
      irq_write("W1C of every bit", REG_STATUS, 32'hFFFF_FFFF);
      status_expect("every flag cleared", 1'b0);

      // ERROR alone, enabled after the flag, then before it
      enable_write("DONE and SAMPLE_OVERRUN enabled", 32'h0000_0005);
      refused_traced("ERROR with bit 1 disabled", settings);
      status_expect("ERROR with bit 1 disabled", 1'b0);
      enable_write("bit 1 set after the flag", 32'h0000_0002);
      enable_write("bit 1 cleared, flag up", 32'h0000_0000);
      enable_write("every bit", 32'h0000_0007);
      irq_write("W1C of ERROR", REG_STATUS, 32'h0000_0004, 4'h1);
      enable_write("bit 1 alone before the flag", 32'h0000_0002);
      refused_traced("ERROR with bit 1 enabled", settings);
      status_expect("ERROR with bit 1 enabled", 1'b0);
      irq_write("W1C of ERROR", REG_STATUS, 32'h0000_0004, 4'h1);

      // DONE alone, enabled before the flag, then after it
      enable_write("bit 0 alone before the flag", 32'h0000_0001);
      model.configure(image);
      if (model.start(model.sample_count) == ERROR_NONE)
        expect_premise("DONE alone: the window is present at the start",
                       model.window_start(int'(model.sweeps) - 1) + 4 * model.span_beats <= model.sample_count);
      start_acquisition();
      expect_value("DONE alone: model outcome", expect_outcome, ERROR_NONE);
      wait_idle_traced("DONE alone", 1.0e5, status);
      expect_done = 1'b1;
      expect_value("DONE alone: STATUS", status, expected_status(1'b0));
      model.run_acquisition();
      check_records("DONE alone", RECORDS);
      enable_write("bit 0 cleared, ERROR and SAMPLE_OVERRUN enabled", 32'h0000_0006);
      enable_write("bit 0 set after the flag", 32'h0000_0001);
      irq_write("W1C of DONE", REG_STATUS, 32'h0000_0002, 4'h1);
      status_expect("DONE cleared", 1'b0);

      // SAMPLE_OVERRUN during an acquisition, then DONE beside it
      enable_write("bit 2 alone before an acquisition", 32'h0000_0004);
      model.configure(image);
      if (model.start(model.sample_count) == ERROR_NONE)
        expect_premise("overrun in an acquisition: the window is present at the start",
                       model.window_start(int'(model.sweeps) - 1) + 4 * model.span_beats <= model.sample_count);
      start_acquisition();
      expect_value("overrun in an acquisition: model outcome", expect_outcome, ERROR_NONE);
      #(INTERRUPT_BURST_DELAY * bus.core_period);
      overrun_burst("overrun in an acquisition", busy_at_flag);
      expect_value("overrun in an acquisition: BUSY when the flag was seen", busy_at_flag, 1);
      wait_idle_traced("overrun in an acquisition", 1.0e5, status);
      expect_done = 1'b1;
      expect_value("overrun in an acquisition: STATUS", status, expected_status(1'b0));
      model.run_acquisition();
      check_records("overrun in an acquisition", RECORDS);
      expect_value("overrun in an acquisition: irq", bus.irq, 1);

      // All three sources together. DONE and ERROR never stand together, since
      // START clears both, so each meets SAMPLE_OVERRUN.
      enable_write("DONE and SAMPLE_OVERRUN up, bits 0 and 1", 32'h0000_0003);
      enable_write("DONE and SAMPLE_OVERRUN up, bit 1 alone", 32'h0000_0002);
      enable_write("DONE and SAMPLE_OVERRUN up, every bit", 32'h0000_0007);
      irq_write("W1C of DONE beside SAMPLE_OVERRUN", REG_STATUS, 32'h0000_0002, 4'h1);
      irq_write("W1C of SAMPLE_OVERRUN, last source", REG_STATUS, 32'h0000_0200, 4'h2);
      overrun_burst("overrun while idle, every bit enabled", busy_at_flag);
      refused_traced("ERROR beside SAMPLE_OVERRUN, every bit enabled", settings);
      status_expect("START keeps SAMPLE_OVERRUN", 1'b0);
      irq_write("W1C of SAMPLE_OVERRUN beside ERROR", REG_STATUS, 32'h0000_0200, 4'h2);
      irq_write("W1C of ERROR, last source", REG_STATUS, 32'h0000_0004, 4'h1);

      // apb_presetn keeps IRQ_ENABLE and clears only the irq register
      enable_write("bit 2 alone before apb_presetn", 32'h0000_0004);
      overrun_burst("overrun before apb_presetn", busy_at_flag);
      status_expect("overrun before apb_presetn", 1'b0);
      apply_resets(1'b0, 1'b1, 1'b0);
      repeat (8)
        @(negedge bus.apb_pclk);
      expect_value("after apb_presetn: irq", bus.irq, 1);
      reg_expect(REG_IRQ_ENABLE, 32'h0000_0004, "after apb_presetn: IRQ_ENABLE");

      // core_rst_n: irq falls at the second apb_pclk edge and bit 2 returns to 0
      enable_write("every bit before core_rst_n", 32'h0000_0007);
      @(negedge bus.apb_pclk);
      #(0.3 * bus.apb_period);
      fork
        apply_resets(1'b1, 1'b0, 1'b0);
        begin
          @(posedge bus.apb_pclk);
          @(negedge bus.apb_pclk);
          expect_value("core_rst_n: irq one apb_pclk edge into the reset", bus.irq, 1);
          @(posedge bus.apb_pclk);
          @(negedge bus.apb_pclk);
          expect_value("core_rst_n: irq two apb_pclk edges into the reset", bus.irq, 0);
        end
      join
      repeat (8)
        @(negedge bus.apb_pclk);
      reg_expect(REG_IRQ_ENABLE, 32'h0000_0000, "after core_rst_n: IRQ_ENABLE");
      status_expect("after core_rst_n", 1'b0);
      overrun_burst("overrun after core_rst_n, enables at reset", busy_at_flag);
      status_expect("overrun after core_rst_n, enables at reset", 1'b0);
      enable_write("bit 2 alone after core_rst_n", 32'h0000_0004);
      irq_write("W1C of SAMPLE_OVERRUN after core_rst_n", REG_STATUS, 32'h0000_0200, 4'h2);
      check_register_file("after the interrupt checks");
    endtask

    // ===========================================================================
    // Run: tap alignment at every pass start (DR-1)
    // ===========================================================================
    task automatic run_alignment();
      acq_settings_t settings;
      int chips_i [];
      int chips_q [];
      plant_t shape;
      int count;
      int unsigned origin;
      bit covered [2][4];
      int pass_of [RECORDS];
      bit pass_found [PARTS][2];
      int passes;
      longint pointer;

      settings          = alignment_settings(0);
      settings.lookback = fitted_lookback(alignment_upper_settings(), 8);
      for (int index = 0; index < ALIGNMENT_CASES; index++) begin
        acq_settings_t trial;
        trial = alignment_settings(index);
        if (fitted_lookback(trial, 8) > settings.lookback)
          settings.lookback = fitted_lookback(trial, 8);
      end
      count  = int'(settings.lookback);
      origin = 0;
      stream = new(count);
      stream.add_noise(seed, ALIGNMENT_NOISE, 0, count - 1);
      reference_chips(settings, PASS_LENGTH, chips_i, chips_q);
      for (int part = 0; part < PARTS; part++)
        for (int group = 0; group < 2; group++) begin
          shape = '{scale: SCALES * part, delay_q8: (group * LANES + LANES - 3) * 256, amplitude: ALIGNMENT_AMPLITUDE,
                    copies: 1, period_q8: 0, carrier: 0};
          plant(settings, shape, real'(origin), 0, chips_i, chips_q);
        end
      stream.quantize();
      preload(count - 1);

      foreach (covered[kind, residue])
        covered[kind][residue] = 1'b0;
      for (int index = 0; index < ALIGNMENT_CASES; index++) begin
        acq_settings_t trial;
        trial          = alignment_settings(index);
        trial.lookback = settings.lookback;
        trial.mag_shift = shift_for(peak_power(trial, model.sample_count), 60000);
        program_settings(trial);
        model.configure(image);
        void'(model.start(model.sample_count));
        model.run_acquisition();

        // Passes that own a record
        foreach (pass_found[part, group])
          pass_found[part][group] = 1'b0;
        for (int rank = 0; rank < RECORDS; rank++)
          pass_found[model.records[rank][44:40] / SCALES][model.records[rank][39:32] / LANES] = 1'b1;
        passes = 0;
        foreach (pass_found[part, group])
          passes += pass_found[part][group];
        expect_premise($sformatf("alignment case %0d: records from %0d passes, at least 6 of 8", index, passes), passes >= 6);

        // First tap of each checked pass start, at position g*LANES and where the interpolator resumes
        for (int part = 0; part < PARTS; part++)
          for (int group = 0; group < 2; group++) begin
            if (!pass_found[part][group])
              continue;
            pointer = model.start_of(part * SCALES, 0) + longint'(group * LANES) * model.step_of(part * SCALES);
            covered[group == 0 ? 0 : 1][((pointer >>> 16) - 1) & 3] = 1'b1;
            pointer = model.start_of(part * SCALES, 0) + longint'(group * LANES + LANES - 1) * model.step_of(part * SCALES);
            if (group > 0)
              covered[1][((pointer >>> 16) - 1) & 3] = 1'b1;
          end
        acquire($sformatf("alignment case %0d, tau_first 0x%07h", index, trial.tau_first));
      end
      foreach (covered[kind, residue])
        expect_premise($sformatf("alignment: %s pass start with first tap at residue %0d of 4", kind == 0 ? "first" : "later", residue),
                       covered[kind][residue]);

      // Pass starts in the upper half of the window
      begin
        acq_settings_t upper;
        upper           = alignment_upper_settings();
        upper.lookback  = settings.lookback;
        upper.mag_shift = shift_for(peak_power(upper, model.sample_count), 60000);
        program_settings(upper);
        model.configure(image);
        void'(model.start(model.sample_count));
        expect_premise("upper half: the first pass of scale 0 starts past sample 1024", model.start_of(0, 0) >>> 16 > 1024);
        acquire("pass starts past sample 1024");
      end
    endtask

    // ===========================================================================
    // Run: impulse in one cell, ties, grid edge (DR-4, DR-3)
    // ===========================================================================
    task automatic run_impulse();
      acq_settings_t settings;
      int chips_i [];
      int chips_q [];
      int count;
      longint second;
      longint best;
      int nonzero;
      int ties;
      int at_edge;
      plant_t shape;
      acq_settings_t grid_edge;

      settings          = impulse_settings();
      settings.lookback = fitted_lookback(settings, 0);
      count             = int'(settings.lookback);
      stream            = new(count);
      stream.add_noise(seed, 3, 0, count - 1);
      reference_chips(settings, PASS_LENGTH, chips_i, chips_q);
      shape = '{scale: IMPULSE_SCALE, delay_q8: IMPULSE_DELAY * 256, amplitude: 20, copies: 1, period_q8: 0, carrier: 0};
      plant(settings, shape, 0.0, 0, chips_i, chips_q);
      shape = '{scale: 0, delay_q8: TIE_DELAY * 256, amplitude: 16, copies: 1, period_q8: 0, carrier: 0};
      plant(settings, shape, 0.0, 0, chips_i, chips_q);
      grid_edge             = settings;
      grid_edge.group_count = 6'(GROUPS);
      grid_edge.scale_count = 4'd1;
      grid_edge.step_base   = 17'h1_0000;
      grid_edge.step_inc    = 16'h0;
      shape = '{scale: 0, delay_q8: EDGE_DELAY * 256, amplitude: 16, copies: 1, period_q8: 0, carrier: 0};
      plant(grid_edge, shape, 0.0, 0, chips_i, chips_q);
      stream.quantize();
      preload(count - 1);

      // One nonzero cell: mag_shift just above the second strongest power
      settings.mag_shift = 6'd0;
      model_settings(settings);
      void'(model.start(model.sample_count));
      model.run_sweep(0);
      best   = model.power[IMPULSE_SCALE][IMPULSE_DELAY];
      second = 0;
      for (int k = 0; k < GLOBAL_SCALES; k++)
        for (int d = 0; d < DELAYS; d++)
          if (model.map_written[k][d] && !(k == IMPULSE_SCALE && d == IMPULSE_DELAY) && model.power[k][d] > second)
            second = model.power[k][d];
      settings.mag_shift = 6'(1 + $clog2(second + 1));
      program_settings(settings);
      model.configure(image);
      void'(model.start(model.sample_count));
      model.clear_written();
      model.run_acquisition();
      nonzero = model.cells_above(0);
      expect_premise("impulse: exactly one nonzero cell", nonzero == 1);
      expect_premise("impulse: the nonzero cell is the planted one",
                     model.records[0][44:40] == IMPULSE_SCALE && model.records[0][39:32] == IMPULSE_DELAY && model.records[0][31:16] != 0);
      acquire("impulse in one cell");

      // Equal maps in every partition: ties go to the lower scale, then the lower delay
      settings.step_base = 17'h1_0000;
      settings.step_inc  = 16'h0;
      settings.mag_shift = shift_for(peak_power(settings, model.sample_count), 60000);
      program_settings(settings);
      model.configure(image);
      void'(model.start(model.sample_count));
      model.run_acquisition();
      ties = 0;
      for (int rank = 0; rank < RECORDS; rank++)
        ties += model.records[rank][44:40] == SCALES * (rank / 2) + rank % 2 && model.records[rank][31:0] == model.records[0][31:0];
      expect_premise("ties: the strongest cell stands in both scales of all four partitions", ties == RECORDS);
      acquire("ties across partitions");
      settings.mag_shift = 6'd63;
      program_settings(settings);
      acquire("every cell zero");

      // Whole delay range of one scale: the last group ends at delay 255
      grid_edge.lookback = 12'(count);
      model_settings(grid_edge);
      if (model.start_check(model.sample_count) == ERROR_NONE) begin
        grid_edge.mag_shift = shift_for(peak_power(grid_edge, model.sample_count), 60000);
        program_settings(grid_edge);
        acquire("every group of one scale");
        at_edge = 0;
        for (int rank = 0; rank < RECORDS; rank++)
          at_edge += model.records[rank][39:32] == EDGE_DELAY;
        expect_premise("grid edge: the preamble at the last delay is in the records of every partition", at_edge == PARTS);
      end else
        expect_premise("grid edge settings fit the preloaded window", 1'b0);

      every_lane();
    endtask

    // Eight preambles per partition, one in each lane, Costas reference and rotation
    task automatic every_lane();
      acq_settings_t settings;
      int chips_i [];
      int chips_q [];
      int lookback;
      int first;
      int count;
      int unsigned origin;
      plant_t shape;
      int target;
      int lanes_found;
      bit lane_seen [LANES];

      // One window for every setting, quiet noise, four sets of preambles
      lookback = 0;
      for (int shift = 0; shift < LANE_SETS; shift++)
        for (int inverted = 0; inverted < 2; inverted++)
          lookback = max_int(lookback, int'(fitted_lookback(lane_settings(shift, inverted), 0)));
      first  = int'(model.sample_count);
      count  = first + lookback;
      origin = 32'((count & ~3) - lookback);
      stream = extend_stream(count);
      for (int n = first; n < count; n++) begin
        stream.value_i[n] = real'(noise(seed + 11, 2 * n, LANE_NOISE));
        stream.value_q[n] = real'(noise(seed + 11, 2 * n + 1, LANE_NOISE));
      end

      settings = lane_settings(0);
      reference_chips(settings, PASS_LENGTH, chips_i, chips_q);
      model_settings(settings);
      for (int set = 0; set < LANE_SETS; set++)
        for (int lane = 0; lane < LANES; lane++) begin
          shape = '{scale: SCALES * set, delay_q8: lane_delay(lane) * 256,
                    amplitude: (set == LANE_SETS - 1) ? LANE_AMPLITUDE_STRONG : LANE_AMPLITUDE_WEAK, copies: 1, period_q8: 0,
                    carrier: int'($signed(16'(model.rotation_base + SCALES * set * model.rotation_inc)))};
          plant(settings, shape, real'(origin), 0, chips_i, chips_q);
        end
      stream.quantize();
      preload(count - 1);

      // Set 3 in each partition in turn, every other cell weaker, both starts
      for (int round = 0; round < 2 * LANE_SETS; round++) begin
        int shift;
        shift              = round % LANE_SETS;
        settings           = lane_settings(shift, round >= LANE_SETS);
        settings.lookback  = 12'(lookback);
        settings.mag_shift = shift_for(peak_power(settings, model.sample_count), 60000);
        program_settings(settings);
        model.configure(image);
        void'(model.start(model.sample_count));
        model.run_acquisition();
        target      = LANE_SETS - 1 - shift;
        lanes_found = 0;
        foreach (lane_seen[lane])
          lane_seen[lane] = 1'b0;
        for (int rank = 0; rank < RECORDS; rank++)
          for (int lane = 0; lane < LANES; lane++)
            if (model.records[rank][44:40] == SCALES * target && model.records[rank][39:32] == lane_delay(lane) && !lane_seen[lane]) begin
              lane_seen[lane] = 1'b1;
              lanes_found++;
            end
        expect_premise($sformatf("lanes of partition %0d: the records are its %0d planted cells, found %0d", target, LANES, lanes_found),
                       lanes_found == LANES);
        acquire($sformatf("every lane of partition %0d, tau_first 0x%07h", target, settings.tau_first));
      end
    endtask

    // ===========================================================================
    // Run: averaging over sweeps at a stride, overwritten window (DR-6)
    // ===========================================================================
    task automatic run_averaging();
      acq_settings_t settings;
      int chips_i [];
      int chips_q [];
      int count;
      int preloaded;
      int span;
      logic [31:0] value;
      plant_t shape;
      int unsigned window_end;

      settings          = averaging_settings();
      span              = int'(fitted_lookback(settings, 0));
      settings.lookback = 12'(span + AVERAGING_STRIDE);
      preloaded         = int'(settings.lookback);
      count             = 2100;
      stream            = new(count);

      // Period of one stride: noise and preamble copies every stride samples
      for (int n = 0; n < count; n++) begin
        stream.value_i[n] = real'(noise(seed, 2 * (n % AVERAGING_STRIDE), 8));
        stream.value_q[n] = real'(noise(seed, 2 * (n % AVERAGING_STRIDE) + 1, 8));
      end
      reference_chips(settings, PASS_LENGTH, chips_i, chips_q);
      shape = '{scale: AVERAGING_SCALE, delay_q8: AVERAGING_DELAY * 256, amplitude: AVERAGING_AMPLITUDE,
                copies: 16, period_q8: AVERAGING_STRIDE * 256, carrier: 0};
      plant(settings, shape, -8.0 * AVERAGING_STRIDE, 0, chips_i, chips_q);
      stream.quantize();
      preload(preloaded - 1);

      settings.mag_shift = shift_for(peak_power(settings, model.sample_count), 60000);
      program_settings(settings);
      reg_write(REG_IRQ_ENABLE, 32'h3);

      // Windows 0 and 1 are present; 2 and 3 arrive while the sweeps wait
      start_acquisition();
      expect_value("averaging: model outcome", expect_outcome, ERROR_NONE);
      do begin
        #(poll_ns);
        reg_read(REG_SWEEP_INDEX, value);
      end while (value < 1);
      #(2.0 * (span / 4 + 64) * bus.core_period);
      for (int sweep = 2; sweep < 4; sweep++) begin
        window_end = model.window_start(sweep) + 4 * model.span_beats - 1;
        send_stream(stream, int'(window_end));
        // The copy holds ring writes: keep the next sample back until it is over
        #(2.0 * (model.span_beats + 64) * bus.core_period);
      end
      finish_acquisition("averaging over four sweeps", 1.0e6);
      expect_premise("averaging: the planted cell is the strongest",
                     model.records[0][44:40] == AVERAGING_SCALE && model.records[0][39:32] == AVERAGING_DELAY);
      expect_premise("averaging: the peak keeps its full value over four equal sweeps",
                     model.map[AVERAGING_SCALE][AVERAGING_DELAY] == 4 * (model.magnitude[AVERAGING_SCALE][AVERAGING_DELAY] >> 2));

      // Magnitudes saturate and tie
      settings.avg_shift    = 3'd0;
      settings.mag_shift    = 6'd0;
      settings.sweep_stride = 16'd0;
      settings.lookback     = 12'(span);
      program_settings(settings);
      acquire("saturated magnitudes");

      // A window overwritten between sweeps: d reaches 2048, then 2049
      send_stream(stream, 2047);
      settings.avg_shift    = 3'd2;
      settings.mag_shift    = 6'd20;
      settings.lookback     = 12'd2044;
      settings.sweep_stride = 16'd4;
      program_settings(settings);
      start_acquisition();
      expect_value("overwritten: model outcome at the start", expect_outcome, ERROR_NONE);
      #(3.0 * (model.span_beats + 64) * bus.core_period);
      repeat (8)
        send_sample(random_range(-100, 100), random_range(-100, 100));
      do begin
        #(poll_ns);
        reg_read(REG_SWEEP_INDEX, value);
      end while (value < 1);
      #(3.0 * (model.span_beats + 64) * bus.core_period);
      repeat (5)
        send_sample(random_range(-100, 100), random_range(-100, 100));
      expect_outcome = ERROR_OVERWRITTEN;
      finish_acquisition("window overwritten before the third sweep", 1.0e6, 2);
    endtask

    // ===========================================================================
    // Run: drift and carrier rotation (second review)
    // ===========================================================================
    task automatic run_drift_rotation();
      acq_settings_t settings;
      acq_settings_t still;
      int chips_i [];
      int chips_q [];
      int count;
      plant_t shape;
      int best_delay [4];
      int moved;
      longint with_rotation;
      longint without_rotation;

      // Stretched preamble repeated at 257.5 samples, stride 256, four sweeps
      settings = drift_settings();
      count    = int'(settings.lookback);
      stream   = new(count);
      stream.add_noise(seed, 8, 0, count - 1);
      reference_chips(settings, PASS_LENGTH, chips_i, chips_q);
      shape = '{scale: DRIFT_SCALE, delay_q8: DRIFT_DELAY * 256, amplitude: 20, copies: 20, period_q8: DRIFT_PERIOD_Q8, carrier: 0};
      model_settings(settings);
      void'(model.start_check(32'(count)));
      plant(settings, shape, real'(model.window_start(3)) - 12.0 * real'(DRIFT_PERIOD_Q8) / 256.0, 0, chips_i, chips_q);
      stream.quantize();
      preload(count - 1);

      settings.mag_shift = shift_for(peak_power(settings, model.sample_count), 60000);
      program_settings(settings);
      model.configure(image);
      expect_premise("drift: settings accepted", model.start(model.sample_count) == ERROR_NONE);
      for (int sweep = 0; sweep < 4; sweep++) begin
        model.run_sweep(sweep);
        best_delay[sweep] = strongest_delay(DRIFT_SCALE);
        expect_premise($sformatf("drift: sweep %0d peaks at the planted delay (found %0d)", sweep, best_delay[sweep]),
                       best_delay[sweep] == DRIFT_DELAY);
      end
      still            = settings;
      still.drift_base = 24'h0;
      still.drift_inc  = 24'h0;
      model_settings(still);
      void'(model.start(model.sample_count));
      moved = 0;
      for (int sweep = 0; sweep < 4; sweep++) begin
        model.run_sweep(sweep);
        if (strongest_delay(DRIFT_SCALE) != DRIFT_DELAY)
          moved++;
      end
      expect_premise("drift: without drift settings the peak leaves its cell", moved > 0);
      acquire("drift over four sweeps");
      expect_premise("drift: the averaged peak stays in the planted cell",
                     model.records[0][44:40] == DRIFT_SCALE && model.records[0][39:32] == DRIFT_DELAY);

      // Carrier-shifted preamble recovered by the rotation, Costas reference
      settings = rotation_settings();
      settings.lookback = fitted_lookback(settings, 0);
      count    = int'(settings.lookback) + int'(model.sample_count);
      stream   = extend_stream(count);
      reference_chips(settings, PASS_LENGTH, chips_i, chips_q);
      model_settings(settings);
      shape = '{scale: ROTATION_SCALE, delay_q8: ROTATION_DELAY * 256, amplitude: 24, copies: 1, period_q8: 0,
                carrier: int'(model.rotation_base + ROTATION_SCALE * model.rotation_inc) & 16'hFFFF};
      plant(settings, shape, real'((count & ~3) - int'(settings.lookback)), 0, chips_i, chips_q);
      stream.quantize();
      preload(count - 1);
      with_rotation = peak_power(settings, model.sample_count);
      void'(cell_power(settings, model.sample_count, ROTATION_SCALE, ROTATION_DELAY, with_rotation));
      still               = settings;
      still.rotation_base = 16'h0;
      still.rotation_inc  = 16'h0;
      void'(cell_power(still, model.sample_count, ROTATION_SCALE, ROTATION_DELAY, without_rotation));
      note($sformatf("rotation: peak power %0d with rotation, %0d without", with_rotation, without_rotation));
      expect_premise("rotation: the planted cell is four times weaker without rotation", without_rotation * 4 < with_rotation);
      settings.mag_shift = shift_for(peak_power(settings, model.sample_count), 60000);
      program_settings(settings);
      acquire("carrier rotation with a Costas reference");
      expect_premise("rotation: the planted cell is the strongest",
                     model.records[0][44:40] == ROTATION_SCALE && model.records[0][39:32] == ROTATION_DELAY);
    endtask

    function automatic int strongest_delay(int scale);
      int best;
      best = 0;
      for (int d = 0; d < DELAYS; d++)
        if (model.map_written[scale][d] && model.magnitude[scale][d] > model.magnitude[scale][best])
          best = d;
      return best;
    endfunction

    // A new stream holding the samples already sent, then noise up to count
    function automatic sample_stream extend_stream(int count);
      sample_stream longer;
      longer = new(count);
      for (int n = 0; n < count; n++) begin
        if (n < int'(model.sample_count)) begin
          longer.value_i[n] = real'(sample_i(model.history[n % HISTORY_SIZE]));
          longer.value_q[n] = real'(sample_q(model.history[n % HISTORY_SIZE]));
        end else begin
          longer.value_i[n] = real'(noise(seed + 7, 2 * n, 8));
          longer.value_q[n] = real'(noise(seed + 7, 2 * n + 1, 8));
        end
      end
      return longer;
    endfunction

    // ===========================================================================
    // Run: reference generators (DR-8)
    // ===========================================================================
    task automatic run_references();
      acq_settings_t settings;
      int chips_i [];
      int chips_q [];
      int count;
      plant_t shape;

      // Lock-up seeds are refused before anything is computed
      settings          = reference_settings(0, RESET_TAPS, 16'hFFFF, 2);
      settings.lookback = 12'd2044;
      reg_write(REG_IRQ_ENABLE, 32'h2);
      program_settings(settings);
      refused("all-ones seed, reset taps", ERROR_LFSR_ILLEGAL);
      settings.lfsr_taps = TAPS_5_STAGES;
      settings.lfsr_seed = 16'hFFDF;
      program_settings(settings);
      refused("five stages, seed ones in the low five bits", ERROR_LFSR_ILLEGAL);
      settings.lfsr_seed = 16'hFFEF;
      program_settings(settings);
      refused("five stages, one low bit clear", ERROR_SPAN_NOT_VALID);
      settings.lfsr_taps = TAPS_16_STAGES;
      settings.lfsr_seed = 16'hFFFF;
      program_settings(settings);
      refused("sixteen stages, all-ones seed", ERROR_LFSR_ILLEGAL);
      settings.lfsr_taps = 16'h0000;
      settings.ref_kind  = 1'b1;
      program_settings(settings);
      refused("Costas with taps 0", ERROR_SPAN_NOT_VALID);

      // The model's sequences have the full period
      expect_premise("reset taps give 2047 states", lfsr_period(RESET_TAPS, 16'h0001) == 2047);
      expect_premise("five-stage taps give 31 states", lfsr_period(TAPS_5_STAGES, 16'h0005) == 31);
      expect_premise("sixteen-stage taps give 65535 states", lfsr_period(TAPS_16_STAGES, 16'h1234) == 65535);

      // One window holding a periodic 31-chip sequence and three preambles
      settings          = reference_settings(0, TAPS_5_STAGES, 16'h0005, 8);
      settings.lookback = fitted_lookback(settings, 0);
      count             = int'(settings.lookback);
      stream            = new(count);
      stream.add_noise(seed, REFERENCE_NOISE, 0, count - 1);
      reference_chips(settings, count, chips_i, chips_q);
      shape = '{scale: 0, delay_q8: 3 * 256, amplitude: 10, copies: 1, period_q8: 0, carrier: 0};
      plant(settings, shape, 0.0, 0, chips_i, chips_q);
      plant_reference(reference_settings(0, RESET_TAPS, 16'h02A5, 2), 5, 10);
      plant_reference(reference_settings(0, TAPS_16_STAGES, 16'h1234, 2), 9, 10);
      plant_reference(reference_settings(1, RESET_TAPS, 16'h0001, 2), 12, 10);
      stream.quantize();
      preload(count - 1);
      reg_write(REG_IRQ_ENABLE, 32'h1);

      settings.mag_shift = shift_for(peak_power(settings, model.sample_count), 60000);
      program_settings(settings);
      model.configure(image);
      void'(model.start(model.sample_count));
      model.run_acquisition();
      begin
        int at_first;
        int at_second;
        at_first  = 0;
        at_second = 0;
        for (int rank = 0; rank < RECORDS; rank++) begin
          at_first  += model.records[rank][39:32] == 3;
          at_second += model.records[rank][39:32] == 34;
        end
        expect_premise("five stages: the records are the peaks at delays 3 and 34, 31 apart",
                       at_first + at_second == RECORDS && at_first > 0 && at_second > 0);
      end
      acquire("five-stage sequence, period 31");

      reference_case("reset taps, seed 0x02A5", reference_settings(0, RESET_TAPS, 16'h02A5, 2), 5, count);
      reference_case("sixteen stages, seed 0x1234", reference_settings(0, TAPS_16_STAGES, 16'h1234, 2), 9, count);
      reference_case("Costas hops", reference_settings(1, RESET_TAPS, 16'h0001, 2), 12, count);

      // Every register length, with drawn taps below the top stage and drawn seeds
      for (int length = 1; length <= 16; length++) begin
        logic [15:0] mask;
        logic [15:0] taps;
        logic [15:0] seed_value;
        mask       = 16'((32'd1 << length) - 1);
        taps       = (16'(random_word()) & (mask >> 1)) | 16'(32'd1 << (length - 1));
        seed_value = 16'(random_word());
        if ((seed_value & mask) == mask)
          seed_value[length - 1] = 1'b0;
        settings           = reference_settings(0, taps, seed_value, 1);
        settings.lookback  = 12'(count);
        settings.mag_shift = shift_for(peak_power(settings, model.sample_count), 60000);
        program_settings(settings);
        acquire($sformatf("LFSR of %0d stages, taps 0x%04h, seed 0x%04h", length, taps, seed_value));
      end
    endtask

    function automatic void plant_reference(acq_settings_t settings, int delay, int amplitude);
      int chips_i [];
      int chips_q [];
      plant_t shape;
      reference_chips(settings, PASS_LENGTH, chips_i, chips_q);
      shape = '{scale: 0, delay_q8: delay * 256, amplitude: amplitude, copies: 1, period_q8: 0, carrier: 0};
      plant(settings, shape, 0.0, 0, chips_i, chips_q);
    endfunction

    task automatic reference_case(string label, acq_settings_t settings, int delay, int count);
      settings.lookback  = 12'(count);
      settings.mag_shift = shift_for(peak_power(settings, model.sample_count), 60000);
      program_settings(settings);
      model.configure(image);
      void'(model.start(model.sample_count));
      model.run_acquisition();
      expect_premise({label, ": the planted preamble is the strongest cell"}, model.records[0][39:32] == delay);
      acquire(label);
    endtask

    // ===========================================================================
    // Run: collisions
    // ===========================================================================
    task automatic run_collisions();
      acq_settings_t settings;
      acq_settings_t changed;
      acq_settings_t long_run;
      int count;
      logic [31:0] value;
      logic [31:0] status;
      int previous;
      int burst;

      settings          = short_settings();
      settings.lookback = fitted_lookback(settings, 0);
      settings.mag_shift = 6'd24;
      count             = 2040;
      stream            = new(count);
      stream.add_noise(seed, 60, 0, count - 1);
      stream.quantize();
      preload(int'(settings.lookback) - 1);
      program_settings(settings);
      reg_write(REG_IRQ_ENABLE, 32'h3);
      ready_mode = 1;

      // START while busy is ignored; writes change only the next acquisition
      long_run             = settings;
      long_run.group_count = 6'd8;
      long_run.lookback    = fitted_lookback(long_run, 0);
      if (long_run.lookback > model.sample_count)
        preload(int'(long_run.lookback) - 1);
      program_settings(long_run);
      start_acquisition();
      #(2000.0 * bus.core_period);
      reg_write(REG_CTRL, 32'h1);
      expect_start_ignored = 1'b1;
      changed               = long_run;
      changed.group_count   = 6'd1;
      changed.scale_count   = 4'd2;
      changed.tau_first     = 27'h002_8000;
      changed.lfsr_seed     = 16'h0555;
      changed.mag_shift     = 6'd25;
      changed.rotation_base = 16'h1234;
      changed.rotation_inc  = 16'h0101;
      changed.step_inc      = 16'h0040;
      program_settings(changed);
      reg_write(REG_STATUS, 32'h0000_0100, 4'h1);
      finish_acquisition("START and writes while busy", 1.0e6);
      check_register_file("after writes while busy");
      changed.lookback = fitted_lookback(changed, 0);
      program_settings(changed);
      if (changed.lookback > model.sample_count)
        preload(int'(changed.lookback) - 1);
      acquire("the written settings at the next START");
      program_settings(settings);

      // ABORT in a sweep, then a clean acquisition
      program_settings(long_run);
      start_acquisition();
      #(3000.0 * bus.core_period);
      reg_write(REG_CTRL, 32'h2);
      expect_outcome = ERROR_ABORTED;
      finish_acquisition("ABORT in a sweep", 1.0e5, 0);
      program_settings(settings);
      acquire("acquisition after ABORT");

      // ABORT while the sweep waits for samples
      changed          = settings;
      changed.lookback = 12'd4;
      program_settings(changed);
      start_acquisition();
      #(2000.0 * bus.core_period);
      reg_read(REG_STATUS, status);
      expect_value("waiting sweep: BUSY", status[0], 1);
      reg_write(REG_CTRL, 32'h2);
      expect_outcome = ERROR_ABORTED;
      finish_acquisition("ABORT while waiting for samples", 1.0e5, 0);
      program_settings(settings);

      // ABORT while a record waits for det_ready
      ready_mode = 2;
      start_acquisition();
      wait (first_valid_cycle >= 0);
      #(200.0 * bus.core_period);
      reg_write(REG_CTRL, 32'h2);
      #(300.0 * bus.core_period);
      reg_read(REG_STATUS, status);
      expect_value("ABORT waits for the offered record: STATUS", status, expected_status(1'b1));
      expect_value("ABORT waits for the offered record: det_valid", bus.det_valid, 1);
      ready_mode = 0;
      #(100.0 * bus.core_period);
      expect_outcome = ERROR_ABORTED;
      wait_idle("ABORT with a record offered", 1.0e5, status);
      expect_done  = 1'b0;
      expect_error = 1'b1;
      expect_code  = ERROR_ABORTED;
      expect_value("ABORT with a record offered: STATUS", status, expected_status(1'b0));
      model.configure(image);
      void'(model.start(model.sample_count));
      model.run_acquisition();
      check_records("ABORT with a record offered", 1);
      clear_status();

      // ABORT as the readout starts, with 256 cells to read
      changed             = settings;
      changed.group_count = 6'd8;
      changed.lookback    = fitted_lookback(changed, 0);
      if (changed.lookback > model.sample_count)
        preload(int'(changed.lookback) - 1);
      program_settings(changed);
      ready_mode = 0;
      start_acquisition();
      do
        reg_read(REG_SWEEP_INDEX, value);
      while (value < 1);
      reg_write(REG_CTRL, 32'h2);
      wait_idle("ABORT in the readout", 1.0e5, status);
      model.run_acquisition();
      if (records_seen.size() == 0) begin
        expect_error = 1'b1;
        expect_code  = ERROR_ABORTED;
        expect_value("ABORT in the readout: STATUS", status, expected_status(1'b0));
      end else
        check_records("ABORT in the readout, record sent before it", 1);
      clear_status();
      program_settings(settings);

      // START while records are sent
      ready_mode = 2;
      start_acquisition();
      wait (first_valid_cycle >= 0);
      reg_write(REG_CTRL, 32'h1);
      expect_start_ignored = 1'b1;
      ready_mode = 1;
      finish_acquisition("START while records wait", 1.0e6);

      // Samples closer than the handshake: dropped, flagged, ring still consistent
      previous = int'(model.sample_count);
      @(negedge bus.fe_clk);
      burst = 40;
      bus.fe_i     <= 8'sd77;
      bus.fe_q     <= -8'sd45;
      bus.fe_valid <= 1'b1;
      repeat (burst)
        @(negedge bus.fe_clk);
      bus.fe_valid <= 1'b0;
      #(4.0 * sample_gap * bus.fe_period);
      // The first sample accepted after a drop carries the overrun flag
      send_sample(-5, 5, 1'b0);
      #(4.0 * sample_gap * bus.fe_period);
      reg_read(REG_SAMPLE_COUNT, value);
      expect_true($sformatf("overrun: %0d samples written of a burst of %0d", value - previous - 1, burst),
                  value > previous + 1 && value < previous + burst + 1);
      for (int n = previous; n < int'(value) - 1; n++)
        model.write_sample(77, -45);
      model.write_sample(-5, 5);
      expect_overrun = 1'b1;
      reg_read(REG_STATUS, status);
      expect_value("overrun: STATUS", status, expected_status(1'b0));
      reg_write(REG_STATUS, 32'h0000_0200, 4'h2);
      reg_read(REG_STATUS, status);
      expect_value("overrun cleared: STATUS", status, expected_status(1'b0));
      stream = extend_stream(int'(model.sample_count) + 200);
      stream.quantize();
      preload(int'(model.sample_count) + 99);
      acquire("window holding the overrun burst");
    endtask

    // ===========================================================================
    // Resets
    // ===========================================================================
    // A register written with a value other than its reset value
    localparam logic [11:0] PROBE = REG_TAU_FIRST;

    function automatic logic [31:0] probe_value(int index);
      return 32'h0100_0000 | 32'(index * 32'h0001_3579) & 32'h07FF_FFFF;
    endfunction

    // Reset of one domain cycle by cycle across an APB transfer (DR-5)
    task automatic reset_across_apb(string label, bit core, bit apb, bit fe, bit write);
      logic [31:0] read_data;
      logic [31:0] value;
      logic [31:0] previous;
      bit slave_error;
      bit aborted;
      int length;

      // Length of an undisturbed transfer, in core cycles
      reg_write(PROBE, probe_value(1));
      reg_read(PROBE, value);
      length = int'(apb_end_cycle - apb_start_cycle) + 4;

      for (int offset = -2; offset <= length; offset++) begin
        previous = probe_value(offset + 100);
        reg_write(PROBE, previous);
        @(negedge bus.apb_pclk);
        fork
          apb_transfer(write, PROBE, probe_value(offset + 200), 4'hF, read_data, slave_error, aborted);
          begin
            #(bus.apb_period + (offset + 0.37) * bus.core_period);
            apply_resets(core, apb, fe);
          end
        join
        #(4.0 * bus.apb_period);
        if (core) begin
          // Completed before the reset, or refused with PSLVERR and zero data
          if (!aborted && slave_error)
            expect_value($sformatf("%s, offset %0d: PRDATA with PSLVERR", label, offset), read_data, 32'h0);
          if (!aborted && !slave_error && !write)
            expect_value($sformatf("%s, offset %0d: read completed with OKAY", label, offset), read_data, previous);
          reg_expect(PROBE, image[PROBE / 4], $sformatf("%s, offset %0d: register after core reset", label, offset));
        end else if (apb) begin
          reg_read(PROBE, value);
          if (write)
            expect_true($sformatf("%s, offset %0d: register holds 0x%08h, neither old 0x%08h nor new 0x%08h", label, offset, value,
                                  previous & register_mask(PROBE), probe_value(offset + 200) & register_mask(PROBE)),
                        value == (previous & register_mask(PROBE)) || value == (probe_value(offset + 200) & register_mask(PROBE)));
          else
            expect_value($sformatf("%s, offset %0d: register", label, offset), value, previous & register_mask(PROBE));
          image[PROBE / 4] = value;
        end else begin
          expect_true($sformatf("%s, offset %0d: transfer unaffected by fe_rst_n", label, offset), !aborted && !slave_error);
          if (!write)
            expect_value($sformatf("%s, offset %0d: read data", label, offset), read_data, previous & register_mask(PROBE));
          else
            apply_write(PROBE, probe_value(offset + 200), 4'hF);
          reg_expect(PROBE, image[PROBE / 4], $sformatf("%s, offset %0d: register", label, offset));
        end
      end
    endtask

    // Reset of one domain cycle by cycle across a sample transfer (DR-5)
    task automatic reset_across_sample(string label, bit core, bit apb, bit fe);
      logic [31:0] count;
      int previous;
      int length;
      int value_i;

      length = int'($ceil(sample_gap * bus.fe_period / bus.core_period)) + 2;
      for (int offset = -2; offset <= length; offset++) begin
        previous  = int'(model.sample_count);
        value_i = 60 + offset;
        @(negedge bus.fe_clk);
        fork
          send_sample(value_i, -value_i, 1'b0);
          begin
            #(bus.fe_period + (offset + 0.29) * bus.core_period);
            apply_resets(core, apb, fe);
          end
        join
        #(4.0 * sample_gap * bus.fe_period);
        reg_read(REG_SAMPLE_COUNT, count);
        if (core)
          expect_value($sformatf("%s, offset %0d: SAMPLE_COUNT after core reset", label, offset), count, 0);
        else if (apb) begin
          expect_value($sformatf("%s, offset %0d: SAMPLE_COUNT", label, offset), count, previous + 1);
          model.write_sample(value_i, -value_i);
        end else begin
          expect_true($sformatf("%s, offset %0d: SAMPLE_COUNT %0d after %0d", label, offset, count, previous),
                      count == previous || count == previous + 1);
          if (count == previous + 1)
            model.write_sample(value_i, -value_i);
        end
      end
    endtask

    // An APB access and a sample in the first cycle after a reset ends
    task automatic access_after_reset(string label, bit core, bit apb, bit fe);
      logic [31:0] read_data;
      logic [31:0] count;
      bit slave_error;
      bit aborted;
      int previous;

      reg_write(PROBE, probe_value(7));
      previous = int'(model.sample_count);
      if (core)
        previous = 0;
      // Released 1 ns before a falling edge of apb_pclk, where the setup phase is driven
      @(negedge bus.apb_pclk);
      #(bus.apb_period - 1.0 - (RESET_NS - bus.apb_period * $floor(RESET_NS / bus.apb_period)));
      fork
        apply_resets(core, apb, fe);
        begin
          #(RESET_NS + 0.01);
          apb_transfer(1'b0, PROBE, 32'h0, 4'h0, read_data, slave_error, aborted);
        end
        begin
          #(RESET_NS + 0.01);
          send_sample(33, -33, 1'b0);
        end
      join
      expect_true({label, ": first access after release was cut"}, !aborted);
      if (slave_error)
        expect_true({label, ": PSLVERR after the core reset only, with PRDATA 0"}, core && read_data == 32'h0);
      else
        expect_value({label, ": first access after release"}, read_data, image[PROBE / 4] & register_mask(PROBE));
      #(4.0 * sample_gap * bus.fe_period);
      reg_read(REG_SAMPLE_COUNT, count);
      expect_true($sformatf("%s: SAMPLE_COUNT %0d after the first sample, %0d before", label, count, previous),
                  count == previous || count == previous + 1);
      if (count == previous + 1)
        model.write_sample(33, -33);
      reg_expect(PROBE, image[PROBE / 4] & register_mask(PROBE), {label, ": register after the reset"});
    endtask

    // Preload for the short acquisition of the reset runs
    task automatic short_window(acq_settings_t settings);
      int count;
      count  = int'(model.sample_count) + int'(settings.lookback) + 16;
      stream = extend_stream(count);
      stream.quantize();
      preload(count - 1);
    endtask

    task automatic run_reset(bit core, bit apb, bit fe);
      acq_settings_t settings;
      string name;
      logic [31:0] status;
      logic [31:0] value;
      int seen;

      name = core ? "core_rst_n" : apb ? "apb_presetn" : "fe_rst_n";
      settings           = short_settings();
      settings.lookback  = fitted_lookback(settings, 0);
      settings.mag_shift = 6'd22;

      // Transfers cut cycle by cycle, then accesses right after release
      reset_across_apb({name, " across an APB read"}, core, apb, fe, 1'b0);
      reset_across_apb({name, " across an APB write"}, core, apb, fe, 1'b1);
      reset_across_sample({name, " across a sample transfer"}, core, apb, fe);
      access_after_reset({name, ", first cycle after release"}, core, apb, fe);

      // Core in reset: APB accesses end with PSLVERR
      if (core) begin
        logic [31:0] read_data;
        bit slave_error;
        bit aborted;
        fork
          apply_resets(1'b1, 1'b0, 1'b0);
          begin
            #(5.0 * bus.apb_period);
            apb_transfer(1'b0, REG_ID, 32'h0, 4'h0, read_data, slave_error, aborted);
            expect_true("read during core reset: PSLVERR and PRDATA 0", slave_error && read_data == 32'h0);
            apb_transfer(1'b1, PROBE, 32'h0123_4567, 4'hF, read_data, slave_error, aborted);
            expect_true("write during core reset: PSLVERR", slave_error);
          end
        join
        #(4.0 * bus.apb_period);
        reg_expect(PROBE, register_reset(PROBE), "write during core reset has no effect");
      end

      // APB in reset: a write held on the bus for the whole reset is not taken
      if (apb) begin
        logic [31:0] kept;
        kept = image[PROBE / 4];
        @(negedge bus.apb_pclk);
        fork
          apply_resets(1'b0, 1'b1, 1'b0);
          begin
            #(1.0);
            bus.apb_psel    <= 1'b1;
            bus.apb_pwrite  <= 1'b1;
            bus.apb_paddr   <= PROBE;
            bus.apb_pwdata  <= ~kept;
            bus.apb_pstrb   <= 4'hF;
            @(negedge bus.apb_pclk);
            bus.apb_penable <= 1'b1;
            #(RESET_NS - 2.0 * bus.apb_period);
            apb_idle();
          end
        join
        #(4.0 * bus.apb_period);
        reg_expect(PROBE, kept, "write held on the bus during apb_presetn is not taken");
      end

      // Reset in a sweep
      program_settings(settings);
      reg_write(REG_IRQ_ENABLE, 32'h3);
      short_window(settings);
      start_acquisition();
      #(1200.0 * bus.core_period);
      apply_resets(core, apb, fe);
      if (core) begin
        #(2000.0 * bus.core_period);
        expect_value({name, " in a sweep: records"}, records_seen.size(), 0);
        check_register_file({name, " in a sweep"});
        program_settings(settings);
        reg_write(REG_IRQ_ENABLE, 32'h3);
        short_window(settings);
      end else
        finish_acquisition({name, " in a sweep"}, 1.0e6);

      // Reset while a sweep waits for samples, samples sent during the reset
      if (fe) begin
        acq_settings_t waiting;
        int needed;
        waiting          = settings;
        waiting.lookback = 12'(settings.lookback - 16);
        program_settings(waiting);
        start_acquisition();
        #(500.0 * bus.core_period);
        fork
          apply_resets(1'b0, 1'b0, 1'b1);
          begin
            for (int pulse = 0; pulse < 3; pulse++) begin
              repeat (2)
                @(negedge bus.fe_clk);
              bus.fe_valid <= 1'b1;
              bus.fe_i     <= 8'd99;
              bus.fe_q     <= 8'd99;
              @(negedge bus.fe_clk);
              bus.fe_valid <= 1'b0;
            end
          end
        join
        #(8.0 * bus.fe_period);
        reg_read(REG_STATUS, status);
        expect_value("fe_rst_n in a waiting sweep: still busy", status[0], 1);
        reg_expect(REG_SAMPLE_COUNT, model.sample_count, "fe_rst_n in a waiting sweep: no sample accepted in reset");
        needed = int'(model.window_start(0) + 4 * model.span_beats);
        stream = extend_stream(needed + 8);
        stream.quantize();
        send_stream(stream, needed - 1);
        finish_acquisition("fe_rst_n in a waiting sweep", 1.0e6);
        program_settings(settings);
      end

      // Reset while a record waits for det_ready
      ready_mode = 2;
      start_acquisition();
      wait (first_valid_cycle >= 0);
      #(50.0 * bus.core_period);
      apply_resets(core, apb, fe);
      #(20.0 * bus.core_period);
      if (core) begin
        ready_mode = 0;
        #(3000.0 * bus.core_period);
        expect_value({name, " with a record offered: records"}, records_seen.size(), 0);
        check_register_file({name, " with a record offered"});
        program_settings(settings);
        short_window(settings);
        reg_write(REG_IRQ_ENABLE, 32'h3);
      end else begin
        ready_mode = 1;
        finish_acquisition({name, " with a record offered"}, 1.0e6);
      end

      // The bank works after all of it
      acquire({name, ": acquisition after the resets"});
    endtask

    // ===========================================================================
    // Run: resets together and alone from a random start
    // ===========================================================================
    task automatic run_reset_random();
      acq_settings_t settings;
      logic [31:0] written [$];
      logic [31:0] old_value;
      logic [31:0] value;
      bit core;
      bit apb;
      bit fe;
      int choice;
      int level;
      int previous;

      settings           = short_settings();
      settings.lookback  = fitted_lookback(settings, 0);
      settings.mag_shift = 6'd22;
      check_register_file("after the resets from a random start");

      for (int round = 0; round < 10; round++) begin
        choice    = (round < 7) ? round + 1 : random_range(1, 7);
        core      = choice[0];
        apb       = choice[1];
        fe        = choice[2];
        level     = random_range(-100, 100);
        old_value = image[REG_ROTATION_BASE / 4];
        previous    = int'(model.sample_count);
        written.delete();
        fork
          begin
            #(random_range(0, 3000) * 1.0);
            apply_resets(core, apb, fe);
          end
          begin
            // Traffic that the reset lands in
            logic [31:0] read_data;
            bit slave_error;
            bit aborted;
            case (random_range(0, 2))
              0: repeat (6) begin
                apb_transfer(1'b0, REG_LFSR_TAPS, 32'h0, 4'h0, read_data, slave_error, aborted);
                if (!aborted && !slave_error)
                  expect_true($sformatf("round %0d: LFSR_TAPS read 0x%08h", round, read_data),
                              read_data == (image[REG_LFSR_TAPS / 4] & 32'hFFFF) || read_data == 32'h0500);
                if (slave_error)
                  expect_true($sformatf("round %0d: PSLVERR only with the core reset, PRDATA 0", round), core && read_data == 32'h0);
              end
              1: repeat (6)
                send_sample(level, -level, 1'b0);
              default: repeat (6) begin
                written.push_back(random_word() & 32'hFFFF);
                apb_transfer(1'b1, REG_ROTATION_BASE, written[written.size() - 1], 4'hF, read_data, slave_error, aborted);
                if (slave_error)
                  expect_true($sformatf("round %0d: PSLVERR only with the core reset", round), core);
              end
            endcase
          end
        join
        #(1000.0);

        // Samples accepted are the burst's level; the rotation register holds one written value
        reg_read(REG_SAMPLE_COUNT, value);
        if (!core)
          expect_true($sformatf("round %0d: SAMPLE_COUNT %0d, at least %0d", round, value, previous), int'(value) >= previous);
        while (int'(model.sample_count) < int'(value))
          model.write_sample(level, -level);
        reg_read(REG_ROTATION_BASE, value);
        if (core)
          old_value = 32'h0;
        expect_true($sformatf("round %0d: ROTATION_BASE 0x%08h is neither the old value nor a written one", round, value),
                    value == old_value || value inside {written});
        image[REG_ROTATION_BASE / 4] = value;
        reg_read(REG_STATUS, value);
        expect_overrun = value[9];
        note($sformatf("reset round %0d: core %0d apb %0d fe %0d", round, core, apb, fe));
        check_register_file($sformatf("reset round %0d", round));
      end
      program_settings(settings);
      short_window(settings);
      reg_write(REG_IRQ_ENABLE, 32'h3);
      acquire("acquisition after random resets");
    endtask

    task run();
      string text;
      real period;
      bit random_start;

      if ($value$plusargs("test=%s", text))
        test_name = text;
      if ($value$plusargs("period_ns=%f", period))
        bus.core_period = period;
      if ($value$plusargs("seed=%d", seed))
        random_state = mix(seed);
      random_start = test_name == "reset_random";

      case (test_name)
        "workload", "registers", "interrupts", "reset_core", "reset_apb", "reset_fe", "reset_random": begin
          bus.apb_period = APB_NOMINAL_NS;
          bus.fe_period  = FE_NOMINAL_NS;
        end
        default: begin
          bus.apb_period = APB_FAST_NS;
          bus.fe_period  = FE_FAST_NS;
        end
      endcase
      sample_gap  = nominal_sample_gap();
      watchdog_ns = (test_name == "workload") ? 1.0e7 : 5.0e6;
      model       = new();
      scratch     = new();
      reset_expectations();
      note($sformatf("run %s: core %0.3f ns, apb %0.3f ns, fe %0.3f ns, sample every %0d fe cycles, seed %0d",
                     test_name, bus.core_period, bus.apb_period, bus.fe_period, sample_gap, seed));
      bus.settings_ready = 1'b1;

      // Power-up: every reset at its minimum length, or a random start first
      if (random_start) begin
        #(random_range(200, 2000) * 1.0);
        note("random start state, resets applied together");
      end else begin
        bus.core_rst_n  = 1'b0;
        bus.apb_presetn = 1'b0;
        bus.fe_rst_n    = 1'b0;
      end
      #(1.0);
      apply_resets(1'b1, 1'b1, 1'b1);
      monitors_on = 1'b1;
      #(4.0 * bus.fe_period);

      case (test_name)
        "workload":       run_workload();
        // Sign-off takes twelve runs at most, so the registers run goes on into
        // the interrupt checks, which +test=interrupts also runs alone
        "registers": begin
          run_registers();
          run_interrupts();
        end
        "interrupts":     run_interrupts();
        "alignment":      run_alignment();
        "impulse":        run_impulse();
        "averaging":      run_averaging();
        "drift_rotation": run_drift_rotation();
        "references":     run_references();
        "collisions":     run_collisions();
        "reset_core":     run_reset(1'b1, 1'b0, 1'b0);
        "reset_apb":      run_reset(1'b0, 1'b1, 1'b0);
        "reset_fe":       run_reset(1'b0, 1'b0, 1'b1);
        "reset_random":   run_reset_random();
        default:          fail({"unknown test ", test_name});
      endcase

      note($sformatf("%0d checks, %0d failed, %0d core cycles", checks, errors, bus.core_cycle));
      if (errors == 0 && checks > 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

  endclass

endpackage
