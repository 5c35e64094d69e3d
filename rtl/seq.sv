// ----------------------------------------------------------------------------
// seq.sv   exchange sequencer, buffer rotation and unit enables
// ----------------------------------------------------------------------------

module seq (
  input  logic        clk,
  input  logic        clk_ctrl,
  input  logic        clk_record,
  input  logic        clk_data,
  input  logic        rst_n,

  input  logic        smp_empty,
  input  logic [56:0] smp_word,
  output logic        smp_pop,
  input  logic        smp_rst,
  input  logic        smp_on_seen,

  input  logic        cmd_start,
  input  logic        cmd_stop,
  input  logic        cmd_bist,
  // Bits 15:6 of EXCH_CFG are not used
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] exch_cfg,
  // verilator lint_on UNUSEDSIGNAL
  output logic        exch_running,
  output logic        bist_running,
  output logic        armed,

  output logic        in_valid,
  output logic [11:0] in_i,
  output logic [11:0] in_q,
  output logic [9:0]  in_n,
  output logic        in_up,
  output logic [1:0]  in_buf,
  input  logic        mix_last,

  output logic        fft_start,
  output logic [1:0]  fft_src,
  output logic [1:0]  fft_work,
  output logic [4:0]  fft_sym_m,
  output logic        fft_hold_last,
  input  logic        fft_busy,

  input  logic        acc_done,

  output logic        peak_start,
  output logic        peak_clear,
  input  logic        peak_busy,
  input  logic        peak_done,

  output logic        ev_result,
  output logic [31:0] res_trig,
  output logic [15:0] res_delay,
  output logic        ev_overrun,
  output logic        ev_aborted,
  output logic        ev_bist_done,
  output logic [3:0]  bist_fail_id,
  output logic [15:0] symbol_cycles,

  output logic        bist_start,
  input  logic        bist_done,
  input  logic [3:0]  bist_fail_id_in,

  output logic        en_mixer,
  output logic        en_fft,
  output logic        en_rotator,
  output logic        en_accum,
  output logic        en_peak,
  output logic        en_mbist,
  output logic        en_pkt,
  output logic        en_bufs,
  output logic        en_accs,
  output logic        en_twiddle,
  output logic        en_data,
  output logic        en_ctrl,
  output logic        en_record,
  output logic        smp_on,

  input  logic        pkt_busy,
  input  logic        in_nonempty
);

  // The mixer, the buffer port of the FFT and the buffer banks stay clocked
  // this long after a sample, which covers the mixer's four stages, the FFT's
  // port register and the bank write
  localparam logic [2:0] MIX_DRAIN = 3'd7;

  // A START right after a STOP would otherwise take words from before the
  // STOP, with samples missing behind them. It arms only once the port has
  // been seen off and the FIFO has stayed empty for these cycles, which
  // cover the FIFO's pointer synchronizer.
  localparam logic [2:0] START_FLUSH = 3'd4;

  // Buffers count 0 to 2
  function automatic logic [1:0] next_buffer(input logic [1:0] buffer, input logic [1:0] step);
    logic [2:0] sum;
    sum         = {1'b0, buffer} + {1'b0, step};
    next_buffer = sum >= 3'd3 ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  function automatic logic [15:0] saturating_increment(input logic [15:0] value);
    saturating_increment = value == 16'hFFFF ? value : value + 16'd1;
  endfunction

  // ==========================================================================
  // Sample intake
  // ==========================================================================

  // A popped word stays in its register until the mixer has taken it, so a
  // pop waits for the register and the mixer strobe to clear. That still
  // drains the FIFO three times faster than the sample rate.
  logic        word_valid;
  logic [24:0] word;
  logic        word_trig;

  assign smp_pop   = !smp_empty && !word_valid && !in_valid;
  assign word_trig = word[24];

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= smp_pop;
    end
  end

  always_ff @(posedge clk_record) begin
    if (smp_pop) begin
      word <= {smp_word[56], smp_word[23:0]};
    end
  end

  assign in_i = word[23:12];
  assign in_q = word[11:0];

  // ==========================================================================
  // Exchange state
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    DELAY,
    CAPTURE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        continuous;
  logic        tag;
  logic [15:0] delay_left;
  logic [9:0]  sample_n;
  logic [4:0]  symbol_m;
  logic [1:0]  capture_buf;
  logic        smp_rst_seen;

  // Exchange settings
  // EXCH_CFG cannot be written while an exchange runs, so it is read in place
  logic [4:0]  last_symbol;
  logic [15:0] cfg_delay;
  logic        cfg_continuous;
  logic        cfg_keep;

  assign last_symbol    = {exch_cfg[3:0] - 4'd1, 1'b1};
  assign cfg_continuous = exch_cfg[4];
  assign cfg_keep       = exch_cfg[5];
  assign cfg_delay      = exch_cfg[31:16];

  // Sample decisions
  logic trigger_seen;
  logic capture_first;
  logic take;
  logic symbol_end;
  logic exchange_end;
  logic abort;
  logic overrun;
  logic symbol_done;
  logic start_accepted;
  logic start_wait;
  logic [2:0] start_flush;
  logic port_quiet;
  logic arm;

  logic pend_valid;
  logic fft_valid;

  assign trigger_seen   = word_valid && state == ARMED && word_trig && !cmd_stop;
  assign capture_first  = (trigger_seen && cfg_delay == 16'd0)
                       || (word_valid && state == DELAY && delay_left == 16'd0);
  assign take           = !abort && (capture_first || (word_valid && state == CAPTURE));
  assign symbol_end     = in_valid && state == CAPTURE && sample_n == 10'd1023;
  assign exchange_end   = symbol_end && symbol_m == last_symbol;
  assign abort          = smp_rst && !smp_rst_seen && state != IDLE;
  assign overrun        = symbol_end && (fft_valid || pend_valid) && !abort;
  assign symbol_done    = symbol_end && !overrun && !abort;
  assign start_accepted = cmd_start && state == IDLE && !start_wait;
  assign port_quiet     = !smp_on_seen && start_flush == 3'd0 && smp_empty && !word_valid;
  assign arm            = (start_accepted || start_wait) && port_quiet && !cmd_stop;

  always_comb begin
    state_next = state;
    if (abort || overrun) begin
      state_next = IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (arm) begin
            state_next = ARMED;
          end
        end
        ARMED: begin
          if (cmd_stop) begin
            state_next = IDLE;
          end else if (trigger_seen) begin
            state_next = capture_first ? CAPTURE : DELAY;
          end
        end
        DELAY: begin
          if (capture_first) begin
            state_next = CAPTURE;
          end
        end
        default: begin
          if (exchange_end) begin
            state_next = (continuous && !cmd_stop) ? ARMED : IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      continuous   <= 1'b0;
      tag          <= 1'b0;
      symbol_m     <= 5'd0;
      capture_buf  <= 2'd0;
      in_valid     <= 1'b0;
      smp_rst_seen <= 1'b0;
    end else begin
      state        <= state_next;
      smp_rst_seen <= smp_rst;
      in_valid     <= take;

      // Continuous mode ends with STOP or with an exchange that fails
      if (start_accepted) begin
        continuous <= cfg_continuous;
      end else if (cmd_stop || abort || overrun) begin
        continuous <= 1'b0;
      end

      // Every armed exchange gets a new tag for its symbols
      if (state_next == ARMED && state != ARMED) begin
        tag <= !tag;
      end

      // Symbol index
      if (capture_first) begin
        symbol_m <= 5'd0;
      end else if (symbol_done && !exchange_end) begin
        symbol_m <= symbol_m + 5'd1;
      end

      // Buffer rotation
      // The FFT takes the finished buffer and the one after it, so the next
      // symbol goes to the third
      if (symbol_done) begin
        capture_buf <= next_buffer(capture_buf, 2'd2);
      end
    end
  end

  // START held until the port is quiet
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      start_wait  <= 1'b0;
      start_flush <= 3'd0;
    end else begin
      if (start_accepted && !arm) begin
        start_wait <= 1'b1;
      end else if (arm || cmd_stop) begin
        start_wait <= 1'b0;
      end
      if (smp_on_seen || !smp_empty) begin
        start_flush <= START_FLUSH;
      end else if (start_flush != 3'd0) begin
        start_flush <= start_flush - 3'd1;
      end
    end
  end

  // Trigger and capture delay, sample index
  always_ff @(posedge clk_record or negedge rst_n) begin
    if (!rst_n) begin
      delay_left <= 16'd0;
      sample_n   <= 10'd0;
    end else begin
      if (trigger_seen) begin
        delay_left <= cfg_delay - 16'd1;
      end else if (word_valid && state == DELAY) begin
        delay_left <= delay_left - 16'd1;
      end
      if (take) begin
        sample_n <= capture_first ? 10'd0 : sample_n + 10'd1;
      end
    end
  end

  assign in_n   = sample_n;
  assign in_up  = !symbol_m[0];
  assign in_buf = capture_buf;
  assign armed  = state == ARMED;

  // ==========================================================================
  // Symbol pipeline
  // ==========================================================================

  // A finished symbol passes four places: waiting for the mixer's last write,
  // in the FFT, in the rotator and accumulator, and in the peak run after a
  // down symbol. Each place holds the symbol's exchange tag, so the symbols
  // of an ended exchange are let through without any peak run or result.
  logic        dead;
  logic        dead_tag;
  logic        dead_overrun;

  logic [1:0]  pend_src;
  logic [4:0]  pend_m;
  logic        pend_last;
  logic        pend_tag;

  logic        fft_seen_busy;
  logic        fft_down;
  logic        fft_last;
  logic        fft_tag;
  logic [15:0] fft_timer;
  logic        fft_done;

  logic        acc_valid;
  logic        acc_down;
  logic        acc_last;
  logic        acc_tag;
  logic [15:0] acc_timer;

  logic        pk_valid;
  logic        pk_last;
  logic        pk_tag;

  logic        start_fft;
  logic        start_peak;
  logic        clear_peak;
  logic        clear_pending;
  logic        result_pending;
  logic        result_now;
  logic        end_now;

  assign fft_done   = fft_valid && fft_seen_busy && !fft_busy;
  assign start_fft  = mix_last && pend_valid && !(dead && pend_tag == dead_tag);
  assign start_peak = acc_done && acc_valid && acc_down && !(dead && acc_tag == dead_tag);
  assign clear_peak = clear_pending && !peak_busy && !pk_valid;
  assign result_now = peak_done && pk_valid && pk_last && !(dead && pk_tag == dead_tag);

  // The next symbol's last stage waits for the peak run of a finished pair,
  // which starts only after the pair's last accumulator write
  logic fft_hold_next;

  assign fft_hold_next = (fft_done && fft_down) || (acc_valid && acc_down && !acc_done) || start_peak
                      || (pk_valid && !peak_done);

  // Waiting for the mixer
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend_src   <= 2'd0;
      pend_m     <= 5'd0;
      pend_last  <= 1'b0;
      pend_tag   <= 1'b0;
    end else if (symbol_done) begin
      pend_valid <= 1'b1;
      pend_src   <= capture_buf;
      pend_m     <= symbol_m;
      pend_last  <= exchange_end;
      pend_tag   <= tag;
    end else if (mix_last) begin
      pend_valid <= 1'b0;
    end
  end

  // FFT
  // The waiting symbol's record stays put while the start strobe is out,
  // because the next capture cannot end within a few cycles
  assign fft_src   = pend_src;
  assign fft_work  = next_buffer(pend_src, 2'd1);
  assign fft_sym_m = pend_m;

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      fft_valid     <= 1'b0;
      fft_seen_busy <= 1'b0;
      fft_down      <= 1'b0;
      fft_last      <= 1'b0;
      fft_tag       <= 1'b0;
      fft_start     <= 1'b0;
    end else begin
      fft_start <= start_fft;
      if (start_fft) begin
        fft_valid     <= 1'b1;
        fft_seen_busy <= 1'b0;
        fft_down      <= pend_m[0];
        fft_last      <= pend_last;
        fft_tag       <= pend_tag;
      end else if (fft_valid) begin
        if (fft_busy) begin
          fft_seen_busy <= 1'b1;
        end
        if (fft_done) begin
          fft_valid <= 1'b0;
        end
      end
    end
  end

  // Rotator and accumulator
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_down  <= 1'b0;
      acc_last  <= 1'b0;
      acc_tag   <= 1'b0;
    end else if (fft_done) begin
      acc_valid <= 1'b1;
      acc_down  <= fft_down;
      acc_last  <= fft_last;
      acc_tag   <= fft_tag;
    end else if (acc_valid && acc_done) begin
      acc_valid <= 1'b0;
    end
  end

  // Symbol timers
  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      fft_timer <= 16'd0;
      acc_timer <= 16'd0;
    end else begin
      if (start_fft) begin
        fft_timer <= 16'd1;
      end else if (fft_valid) begin
        fft_timer <= saturating_increment(fft_timer);
      end
      if (fft_done) begin
        acc_timer <= saturating_increment(fft_timer);
      end else if (acc_valid) begin
        acc_timer <= saturating_increment(acc_timer);
      end
    end
  end

  // Symbol time from the last mixer write to the last accumulator write
  always_ff @(posedge clk_record or negedge rst_n) begin
    if (!rst_n) begin
      symbol_cycles <= 16'd0;
    end else if (acc_done && acc_valid && acc_timer > symbol_cycles) begin
      symbol_cycles <= acc_timer;
    end
  end

  // Peak run
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid      <= 1'b0;
      pk_last       <= 1'b0;
      pk_tag        <= 1'b0;
      peak_start    <= 1'b0;
      peak_clear    <= 1'b0;
      clear_pending <= 1'b0;
      fft_hold_last <= 1'b0;
    end else begin
      peak_start <= start_peak;
      peak_clear <= clear_peak;
      if (start_peak) begin
        pk_valid <= 1'b1;
        pk_last  <= acc_last;
        pk_tag   <= acc_tag;
      end else if (peak_done) begin
        pk_valid <= 1'b0;
      end

      if (start_accepted && !cfg_keep) begin
        clear_pending <= 1'b1;
      end else if (clear_peak) begin
        clear_pending <= 1'b0;
      end

      fft_hold_last <= fft_hold_next;
    end
  end

  // ==========================================================================
  // Exchange record and events
  // ==========================================================================

  logic end_drained;

  assign end_drained = !(pend_valid && pend_tag == dead_tag)
                    && !(fft_valid && fft_tag == dead_tag)
                    && !(acc_valid && acc_tag == dead_tag)
                    && !(pk_valid && pk_tag == dead_tag);
  assign end_now     = dead && end_drained && !result_now;

  // The trigger count is worked back from the count of the exchange's last
  // sample as it leaves the FIFO, since every sample from the trigger on is
  // counted. That keeps one 32-bit record, which the next exchange in
  // continuous mode cannot reach before this one's result is queued. The raw
  // count is taken first. The span of 2P x 1,024 - 1 samples and the capture
  // delay then come off a byte a cycle, low byte first, while the register
  // turns once round, which keeps long carry chains out of the cycle.
  logic        last_pop;
  logic [2:0]  trig_step;
  logic [1:0]  trig_borrow;
  logic [7:0]  span_byte;
  logic [7:0]  delay_byte;
  logic [9:0]  byte_difference;

  assign last_pop = smp_pop && state == CAPTURE && symbol_m == last_symbol
                 && sample_n == 10'd1022 && !result_pending;

  always_comb begin
    case (trig_step)
      3'd1: begin
        span_byte  = 8'hFF;
        delay_byte = cfg_delay[7:0];
      end
      3'd2: begin
        span_byte  = {1'b0, exch_cfg[3:0] - 4'd1, 3'b111};
        delay_byte = cfg_delay[15:8];
      end
      default: begin
        span_byte  = 8'd0;
        delay_byte = 8'd0;
      end
    endcase
  end

  assign byte_difference = {2'd0, res_trig[7:0]} - {2'd0, span_byte} - {2'd0, delay_byte}
                         - {8'd0, trig_borrow};

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      trig_step   <= 3'd0;
      trig_borrow <= 2'd0;
    end else if (last_pop) begin
      trig_step   <= 3'd1;
      trig_borrow <= 2'd0;
    end else if (trig_step != 3'd0) begin
      trig_step   <= trig_step == 3'd4 ? 3'd0 : trig_step + 3'd1;
      trig_borrow <= 2'd0 - byte_difference[9:8];
    end
  end

  always_ff @(posedge clk_record or negedge rst_n) begin
    if (!rst_n) begin
      res_trig <= 32'd0;
    end else if (last_pop) begin
      res_trig <= smp_word[55:24];
    end else if (trig_step != 3'd0) begin
      res_trig <= {byte_difference[7:0], res_trig[31:8]};
    end
  end

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
      ev_result      <= 1'b0;
    end else begin
      ev_result <= result_now;
      if (exchange_end && symbol_done) begin
        result_pending <= 1'b1;
      end else if (result_now) begin
        result_pending <= 1'b0;
      end
    end
  end

  assign res_delay = cfg_delay;

  // An ended exchange reports once its symbols have drained
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      dead         <= 1'b0;
      dead_tag     <= 1'b0;
      dead_overrun <= 1'b0;
      ev_overrun   <= 1'b0;
      ev_aborted   <= 1'b0;
    end else begin
      ev_overrun <= end_now && dead_overrun;
      ev_aborted <= end_now && !dead_overrun;
      if (abort || overrun) begin
        dead         <= 1'b1;
        dead_tag     <= tag;
        dead_overrun <= overrun;
      end else if (end_now) begin
        dead <= 1'b0;
      end
    end
  end

  assign exch_running = state != IDLE || start_wait || result_pending || dead
                     || ev_result || ev_overrun || ev_aborted;

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic       bist_wait;
  logic       bist_active;
  logic       datapath_idle;
  logic       start_bist;
  logic [2:0] mix_drain;

  assign datapath_idle = !pend_valid && !fft_valid && !acc_valid && !pk_valid
                      && !fft_busy && !peak_busy && !in_valid && mix_drain == 3'd0;
  assign start_bist    = bist_wait && datapath_idle;

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      bist_wait    <= 1'b0;
      bist_active  <= 1'b0;
      bist_start   <= 1'b0;
      ev_bist_done <= 1'b0;
    end else begin
      bist_start   <= start_bist;
      ev_bist_done <= bist_active && bist_done;
      if (cmd_bist) begin
        bist_wait <= 1'b1;
      end else if (start_bist) begin
        bist_wait <= 1'b0;
      end
      if (start_bist) begin
        bist_active <= 1'b1;
      end else if (bist_done) begin
        bist_active <= 1'b0;
      end
    end
  end

  assign bist_running = bist_wait || bist_active || ev_bist_done;
  assign bist_fail_id = bist_fail_id_in;

  // ==========================================================================
  // Clock-gate enables
  // ==========================================================================

  // Each enable is registered from the next state of the work it covers, so
  // it is high in the cycle of the unit's start strobe and in the cycle after
  // each of the unit's own output strobes, which lets the strobe fall.
  logic       twiddle_load;
  logic       fft_valid_next;
  logic       acc_valid_next;
  logic       pk_valid_next;
  logic       bist_active_next;
  logic       event_next;
  logic       pend_valid_next;

  // Twiddle loads pass through the FFT. They are refused while an exchange
  // or BIST runs, so the FFT gate then ignores the packet controller.
  assign twiddle_load     = pkt_busy && !exch_running && !bist_running;
  assign fft_valid_next   = start_fft || (fft_valid && !fft_done);
  assign acc_valid_next   = fft_done || (acc_valid && !acc_done);
  assign pk_valid_next    = start_peak || (pk_valid && !peak_done);
  assign bist_active_next = start_bist || (bist_active && !bist_done);
  assign event_next       = result_now || end_now || (bist_active && bist_done);
  assign pend_valid_next  = symbol_done || (pend_valid && !mix_last);

  logic [10:0] enables_next;

  assign enables_next = {
    take || mix_drain != 3'd0,                                           // mixer
    take || mix_drain != 3'd0 || fft_valid_next || twiddle_load,         // FFT
    fft_valid_next || acc_valid_next,                                    // rotator
    fft_valid_next || acc_valid_next || pk_valid_next,                   // accumulator
    pk_valid_next || clear_peak || peak_busy,                            // peak unit
    bist_active_next,                                                    // memory BIST
    pkt_busy || in_nonempty || event_next,                               // packet controller
    take || mix_drain != 3'd0 || fft_valid_next || bist_active_next,     // buffers
    fft_valid_next || acc_valid_next || pk_valid_next || bist_active_next, // accumulators
    fft_valid_next || twiddle_load || bist_active_next,                  // twiddle table
    pend_valid_next || fft_valid_next || acc_valid_next                  // sequencer timers
  };

  // Every gate is open during reset, so that each gated unit also takes its
  // reset at a clock edge. A simulation that starts with the reset already
  // low sees no falling edge, and behind a closed gate the unit would keep
  // its power-up state.
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      mix_drain  <= 3'd0;
      en_mixer   <= 1'b1;
      en_fft     <= 1'b1;
      en_rotator <= 1'b1;
      en_accum   <= 1'b1;
      en_peak    <= 1'b1;
      en_mbist   <= 1'b1;
      en_pkt     <= 1'b1;
      en_bufs    <= 1'b1;
      en_accs    <= 1'b1;
      en_twiddle <= 1'b1;
      en_data    <= 1'b1;
      smp_on     <= 1'b0;
    end else begin
      if (take) begin
        mix_drain <= MIX_DRAIN;
      end else if (mix_drain != 3'd0) begin
        mix_drain <= mix_drain - 3'd1;
      end

      {en_mixer, en_fft, en_rotator, en_accum, en_peak, en_mbist, en_pkt, en_bufs, en_accs, en_twiddle,
       en_data} <= enables_next;
      smp_on     <= state_next != IDLE;
    end
  end

  // The sample word, sample index, capture delay, trigger record and symbol
  // time change only around a popped word, a trigger step or a finished
  // symbol, so their gate follows those strobes in the same cycle.
  assign en_record = !rst_n || smp_pop || word_valid || trig_step != 3'd0 || (acc_done && acc_valid);

  // The control registers hold while the sequencer is at rest: no exchange,
  // BIST or event in flight, every unit enable low and no input that could
  // start one. Any other cycle opens their gate.
  logic at_rest;
  logic inputs_quiet;

  assign at_rest = state == IDLE && !start_wait && start_flush == 3'd0 && !word_valid && !in_valid
                && !pend_valid && !fft_valid && !acc_valid && !pk_valid
                && !fft_start && !peak_start && !peak_clear && !fft_hold_last && !clear_pending
                && trig_step == 3'd0 && !result_pending && !ev_result
                && !dead && !ev_overrun && !ev_aborted
                && !bist_wait && !bist_active && !bist_start && !ev_bist_done
                && mix_drain == 3'd0 && !smp_on
                && !en_mixer && !en_fft && !en_rotator && !en_accum && !en_peak && !en_mbist
                && !en_pkt && !en_bufs && !en_accs && !en_twiddle && !en_data;

  assign inputs_quiet = smp_empty && !smp_on_seen && smp_rst == smp_rst_seen
                     && !cmd_start && !cmd_stop && !cmd_bist
                     && !mix_last && !fft_busy && !acc_done && !peak_busy && !peak_done && !bist_done
                     && !pkt_busy && !in_nonempty;

  assign en_ctrl = !rst_n || !(at_rest && inputs_quiet);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // verilator lint_off SYNCASYNCNET
  a_start_when_free: assert property (@(posedge clk) disable iff (!rst_n)
    cmd_start |-> !exch_running && !bist_running);

  a_bist_when_free: assert property (@(posedge clk) disable iff (!rst_n)
    cmd_bist |-> !exch_running && !bist_running);

  a_fft_start_idle: assert property (@(posedge clk) disable iff (!rst_n)
    start_fft |-> !fft_valid && !fft_busy);

  a_record_held: assert property (@(posedge clk) disable iff (!rst_n)
    start_fft |-> !symbol_done);

  a_accumulator_free: assert property (@(posedge clk) disable iff (!rst_n)
    fft_done |-> !acc_valid);

  a_peak_start_idle: assert property (@(posedge clk) disable iff (!rst_n)
    start_peak |-> !pk_valid && !peak_busy);

  a_result_slot_free: assert property (@(posedge clk) disable iff (!rst_n)
    exchange_end && symbol_done |-> !result_pending);

  a_acc_done_expected: assert property (@(posedge clk) disable iff (!rst_n)
    acc_done |-> acc_valid);

  a_one_event: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({ev_result, ev_overrun, ev_aborted, ev_bist_done}));

  a_no_capture_in_bist: assert property (@(posedge clk) disable iff (!rst_n)
    bist_active |-> state == IDLE && !in_valid);

  a_data_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
    start_fft || fft_valid || acc_valid |-> en_data);

  a_record_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
    smp_pop || take || trigger_seen || (word_valid && state == DELAY) || last_pop
    || trig_step != 3'd0 || (acc_done && acc_valid) |-> en_record);

  // Each term is a condition under which a register behind the control gate
  // takes a new value
  a_ctrl_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
    state_next != state || smp_rst != smp_rst_seen || take != in_valid || smp_pop != word_valid
    || start_accepted || arm || cmd_stop || abort || overrun || capture_first || symbol_done
    || smp_on_seen || !smp_empty || start_flush != 3'd0
    || mix_last || start_fft != fft_start || start_fft || fft_valid || acc_valid
    || start_peak != peak_start || clear_peak != peak_clear || peak_done || pk_valid
    || fft_hold_next != fft_hold_last || clear_pending
    || last_pop || trig_step != 3'd0 || result_now != ev_result || result_pending
    || end_now != ev_overrun && dead_overrun || end_now != ev_aborted && !dead_overrun || dead
    || cmd_bist || start_bist != bist_start || bist_active || bist_wait
    || (bist_active && bist_done) != ev_bist_done
    || take || mix_drain != 3'd0 || (state_next != IDLE) != smp_on
    || enables_next != {en_mixer, en_fft, en_rotator, en_accum, en_peak, en_mbist, en_pkt,
                        en_bufs, en_accs, en_twiddle, en_data}
    |-> en_ctrl);
  // verilator lint_on SYNCASYNCNET

endmodule
