// ----------------------------------------------------------------------------
// gusty_tof_tb.sv   self-checking chip testbench at the pins
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module gusty_tof_tb;

  // ==========================================================================
  // Packet and register codes
  // ==========================================================================
  localparam logic [7:0] TYPE_WRITE     = 8'h01;
  localparam logic [7:0] TYPE_READ      = 8'h02;
  localparam logic [7:0] TYPE_TWIDDLE   = 8'h03;
  localparam logic [7:0] TYPE_START     = 8'h04;
  localparam logic [7:0] TYPE_STOP      = 8'h05;
  localparam logic [7:0] TYPE_BIST      = 8'h06;
  localparam logic [7:0] TYPE_STATUS    = 8'h81;
  localparam logic [7:0] TYPE_READ_DATA = 8'h82;
  localparam logic [7:0] TYPE_RESULT    = 8'h83;

  localparam logic [7:0] CODE_ACK        = 8'h00;
  localparam logic [7:0] CODE_RESET      = 8'h01;
  localparam logic [7:0] CODE_BUSY       = 8'h02;
  localparam logic [7:0] CODE_NO_TWIDDLE = 8'h03;
  localparam logic [7:0] CODE_BAD        = 8'h04;
  localparam logic [7:0] CODE_OVERRUN    = 8'h05;
  localparam logic [7:0] CODE_BIST_DONE  = 8'h06;
  localparam logic [7:0] CODE_ABORTED    = 8'h07;

  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_STATUS        = 8'h01;
  localparam logic [7:0] REG_EXCH_CFG      = 8'h02;
  localparam logic [7:0] REG_FREQ_EST      = 8'h03;
  localparam logic [7:0] REG_TIME_EST      = 8'h04;
  localparam logic [7:0] REG_EXCH_COUNT    = 8'h05;
  localparam logic [7:0] REG_SYMBOL_CYCLES = 8'h06;

  localparam logic [31:0] ID_VALUE       = 32'h544F_4631;
  localparam logic [31:0] TWIDDLES_FULL  = 32'h0001_0001;
  localparam int          SYMBOL_LIMIT   = 6500;
  localparam int          WINDOW_CYCLES  = 40000;
  localparam real         HCLK_PERIOD    = 20.0;
  localparam real         READY_CYCLES   = 6.0;
  localparam int          MAX_LINES      = 65536;
  localparam int          BIST_CYCLES    = 10 * 512;
  localparam logic [31:0] CONTINUOUS     = 32'h0000_0010;
  localparam int          RACE_ATTEMPTS  = 40;

  typedef struct packed {
    logic [7:0]   kind;
    logic [7:0]   length;
    logic [191:0] payload;
  } packet_t;

  // ==========================================================================
  // Pins and chip
  // ==========================================================================
  logic        clk       = 1'b0;
  logic        hclk      = 1'b0;
  logic        scan_clk  = 1'b0;
  logic        smp_clk   = 1'b0;
  logic        rst_n     = 1'b1;
  logic        hrst_n    = 1'b1;
  logic        smp_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  hout_data;
  logic        hout_valid;
  logic        hout_ready = 1'b0;
  logic [11:0] smp_data   = '0;
  logic        smp_trig   = 1'b0;
  logic [7:0]  hin_data   = '0;
  logic        hin_valid  = 1'b0;
  logic        hin_ready;

  gusty_tof dut (
    .clk        (clk),
    .hclk       (hclk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .hrst_n     (hrst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .hout_data  (hout_data),
    .hout_valid (hout_valid),
    .hout_ready (hout_ready),
    .smp_clk    (smp_clk),
    .smp_data   (smp_data),
    .smp_trig   (smp_trig),
    .smp_rst_n  (smp_rst_n),
    .hin_data   (hin_data),
    .hin_valid  (hin_valid),
    .hin_ready  (hin_ready)
  );

  // ==========================================================================
  // Run settings and verdict
  // ==========================================================================
  string test_name  = "";
  string cases_path = "tests/cases";
  string races_path = "tests/races";
  real   clk_period = 8.695;
  real   smp_half   = 38.46;
  int    errors     = 0;

  task automatic finish_fail(input string reason);
    $display("BENCH FAIL %s: %s (at %0.1f ns)", test_name, reason, $realtime);
    $fatal(1, "%s", reason);
  endtask

  task automatic error(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= 10)
      finish_fail("too many errors");
  endtask

  task automatic fatal(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    finish_fail(message);
  endtask

  // uniform on a 1 ps grid
  function automatic real random_ns(input real low, input real high);
    return real'($urandom_range(int'(low * 1000.0), int'(high * 1000.0))) / 1000.0;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // scan_clk is held low: every run is in functional mode.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // hclk and smp_clk stop low after the falling edge that follows a clear of
  // their run bit. hclk then resumes on its own 20 ns grid, because the host
  // model keeps its sample and drive points on that grid.
  bit  hclk_run     = 1'b1;
  bit  hclk_parked  = 1'b0;
  bit  smp_run      = 1'b1;
  bit  smp_parked   = 1'b0;
  real hclk_resumed = 0.0;

  initial begin : hclk_generator
    longint period_ps;
    longint now_ps;
    period_ps = longint'(HCLK_PERIOD * 1000.0);
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = ~hclk;
      if (!hclk && !hclk_run) begin
        hclk_parked = 1'b1;
        wait (hclk_run);
        now_ps = longint'($realtime * 1000.0 + 0.5);
        #(real'((period_ps - now_ps % period_ps) % period_ps) / 1000.0);
        hclk_parked  = 1'b0;
        hclk_resumed = $realtime + HCLK_PERIOD / 2.0;
      end
    end
  end

  initial begin : smp_clk_generator
    forever begin
      #(smp_half) smp_clk = ~smp_clk;
      if (!smp_clk && !smp_run) begin
        smp_parked = 1'b1;
        wait (smp_run);
        smp_parked = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================
  // Bit 25, 32 or 192 of each word is set before reading, so a short or
  // missing file leaves it set and is caught.
  logic [32:0]  twiddle  [0:255];
  logic [32:0]  config_w [0:7];
  logic [25:0]  samples  [0:MAX_LINES-1];
  logic [192:0] expected [0:15];
  string        case_name = "";
  int           case_lines   = 0;
  int           case_results = 0;

  function automatic logic [31:0] cfg(input int line);
    return config_w[line][31:0];
  endfunction

  task automatic load_twiddle_file();
    for (int i = 0; i < 256; i++)
      twiddle[i] = {1'b1, 32'h0};
    $readmemh({cases_path, "/twiddle.hex"}, twiddle);
    for (int i = 0; i < 256; i++)
      if (twiddle[i][32])
        fatal($sformatf("%s/twiddle.hex has no entry %0d", cases_path, i));
    if (twiddle[0][31:0] !== 32'h0000_7FFF)
      fatal("twiddle entry 0 is not {0, 32767}");
  endtask

  task automatic load_case(input string name, input string path = "");
    string folder;
    folder    = {path != "" ? path : cases_path, "/", name};
    case_name = name;
    for (int i = 0; i < 8; i++)
      config_w[i] = {1'b1, 32'h0};
    $readmemh({folder, "/config.hex"}, config_w);
    for (int i = 0; i < 7; i++)
      if (config_w[i][32])
        fatal($sformatf("%s/config.hex has fewer than 7 lines", folder));
    case_lines   = cfg(3);
    case_results = cfg(1);
    if (case_lines < 100 || case_lines > MAX_LINES - 1 || case_results > 16 || cfg(2) < 10000)
      fatal($sformatf("%s/config.hex is implausible", folder));
    for (int i = 0; i < MAX_LINES; i++)
      samples[i] = 26'h200_0000;
    $readmemh({folder, "/samples.hex"}, samples);
    if (samples[case_lines - 1][25] || !samples[case_lines][25])
      fatal($sformatf("%s/samples.hex does not hold %0d lines", folder, case_lines));
    for (int i = 0; i < 16; i++)
      expected[i] = {1'b1, 192'h0};
    if (case_results > 0) begin
      $readmemh({folder, "/expected.hex"}, expected);
      if (expected[case_results - 1][192] || !expected[case_results][192])
        fatal($sformatf("%s/expected.hex does not hold %0d results", folder, case_results));
    end
  endtask

  // Payload byte i is bits 8i+7:8i of a packet, and hex digits 2i and 2i+1
  // from the left of an expected line.
  function automatic logic [191:0] expected_payload(input int index);
    logic [191:0] payload;
    for (int i = 0; i < 24; i++)
      payload[8*i +: 8] = expected[index][191 - 8*i -: 8];
    return payload;
  endfunction

  function automatic int pairs_of(input logic [31:0] exch_cfg);
    return int'(exch_cfg[3:0]);
  endfunction

  function automatic int delay_of(input logic [31:0] exch_cfg);
    return int'(exch_cfg[31:16]);
  endfunction

  // line of samples.hex with the first captured sample of an exchange
  function automatic int capture_line(input int index);
    logic [191:0] payload;
    payload = expected_payload(index);
    return int'(payload[31:0]) + 2 + delay_of(cfg(0));
  endfunction

  // line of the given trigger in samples.hex, counting from 0
  function automatic int trigger_line(input int index);
    int count;
    count = 0;
    for (int line = 1; line < case_lines; line++)
      if (samples[line][24] && !samples[line - 1][24]) begin
        if (count == index)
          return line;
        count++;
      end
    return -1;
  endfunction

  // ==========================================================================
  // Sample port
  // ==========================================================================
  // Line 0 is presented at the first rising edge after smp_rst_n rises, I and
  // smp_trig from 1 ns after the falling edge before it and Q from 1 ns after
  // the rising edge, well inside the 17 ns input budget.
  int  smp_line   = 0;
  bit  smp_stream = 1'b0;
  int  watch_line = -1;
  real watch_time = 0.0;
  int  pulse_line = -1;
  int  edge_line  = -1;
  real edge_time  = 0.0;
  logic [25:0] smp_word = '0;

  initial begin : sample_driver
    forever begin
      @(negedge smp_clk);
      #1;
      smp_word = (smp_stream && smp_line < case_lines) ? samples[smp_line] : '0;
      smp_data = smp_word[23:12];
      smp_trig = smp_word[24] || (smp_stream && smp_line == pulse_line);
      @(posedge smp_clk);
      if (smp_stream) begin
        if (smp_line == watch_line)
          watch_time = $realtime + smp_half;
        edge_line = smp_line;
        edge_time = $realtime;
        smp_line++;
      end
      #1;
      smp_data = smp_word[11:0];
    end
  end

  task automatic sample_reset();
    smp_rst_n  = 1'b0;
    smp_stream = 1'b0;
  endtask

  task automatic sample_release();
    @(posedge smp_clk);
    #(smp_half / 2.0);
    smp_line   = 0;
    smp_stream = 1'b1;
    smp_rst_n  = 1'b1;
  endtask

  // smp_clk low and still, after the falling edge that presents the next I
  task automatic smp_clock_stop();
    smp_run = 1'b0;
    wait (smp_parked);
    #2;
  endtask

  task automatic smp_clock_start();
    smp_run = 1'b1;
  endtask

  // Release with smp_clk stopped. Line 0 is presented at once, since the
  // falling edge before its rising edge has already passed.
  task automatic sample_release_stopped();
    if (!smp_parked)
      fatal("sample_release_stopped with smp_clk running");
    smp_line   = 0;
    smp_stream = 1'b1;
    smp_word   = case_lines > 0 ? samples[0] : '0;
    smp_data   = smp_word[23:12];
    smp_trig   = smp_word[24];
    smp_rst_n  = 1'b1;
  endtask

  task automatic wait_line(input int line);
    while (smp_line < line)
      @(posedge smp_clk);
  endtask

  // ==========================================================================
  // Host link
  // ==========================================================================
  // Inputs change 4 ns after a rising hclk edge and outputs are sampled 1 ns
  // before the next, so the bench never races the chip's flops.
  event hclk_drive;

  // host to chip: {expected bad, first byte of packet, byte}
  logic [9:0] tx_queue [$];
  logic       hin_first = 1'b0;
  logic       hin_bad   = 1'b0;
  int         tx_gap_max = 3;
  int         tx_gap     = 0;
  bit         tx_hold    = 1'b0;
  int         tx_stop_at = -1;
  bit         in_moved   = 1'b0;

  // chip to host
  int         rx_ready_percent = 70;
  bit         out_hold         = 1'b0;
  logic [7:0] out_hold_data;
  bit         reset_since_hold = 1'b0;

  // parsers
  int           in_state  = 0;
  logic [7:0]   in_kind;
  bit           in_bad;
  int           in_length;
  int           in_count;
  real          in_end_time = 0.0;
  int           out_state = 0;
  int           out_count;
  packet_t      out_packet;
  bit           expect_reset_first = 1'b1;
  bit           first_after_reset  = 1'b0;
  bit           front_at_risk      = 1'b0;

  // traffic
  logic [15:0]  pending [$];
  packet_t      answers [$];
  packet_t      events  [$];
  logic [7:0]   build   [$];

  // latest rise of hin_ready after a reset pin rises
  real ready_deadline = 0.0;

  // rising hclk edges since rst_n fell, and how many of them the link
  // outputs may take to fall
  int core_reset_edges = 0;
  int link_reset_edges = 3;

  // A run may move the sample point earlier by an output pad delay, so that
  // the host takes what the board sees at the edge. A new lead is taken up
  // after a drive point, which stays 4 ns after the edge.
  real sample_lead = 1.0;
  real lead_used   = 1.0;

  // No sample or drive point is passed while hclk is stopped.
  initial begin : host_link
    #(HCLK_PERIOD / 2.0 - lead_used);
    forever begin
      if (hclk_parked) begin
        #(HCLK_PERIOD);
        continue;
      end
      link_sample();
      #(4.0 + lead_used);
      link_drive();
      lead_used = sample_lead;
      #(HCLK_PERIOD - 4.0 - lead_used);
    end
  end

  function automatic int chip_length(input logic [7:0] kind);
    case (kind)
      TYPE_STATUS:    return 2;
      TYPE_READ_DATA: return 5;
      TYPE_RESULT:    return 24;
      default:        return -1;
    endcase
  endfunction

  function automatic bit host_length_ok(input logic [7:0] kind, input int length);
    case (kind)
      TYPE_WRITE:   return length == 5;
      TYPE_READ:    return length == 1;
      TYPE_TWIDDLE: return length % 4 == 1 && length >= 5 && length <= 253;
      TYPE_START,
      TYPE_STOP,
      TYPE_BIST:    return length == 0;
      default:      return 1'b0;
    endcase
  endfunction

  function automatic string describe(input packet_t packet);
    string text;
    text = $sformatf("type %02h length %0d:", packet.kind, packet.length);
    for (int i = 0; i < packet.length && i < 24; i++)
      text = {text, $sformatf(" %02h", packet.payload[8*i +: 8])};
    return text;
  endfunction

  function automatic bit is_event(input packet_t packet);
    if (packet.kind == TYPE_RESULT)
      return 1'b1;
    if (packet.kind == TYPE_STATUS)
      return packet.payload[7:0] inside {CODE_RESET, CODE_OVERRUN, CODE_ABORTED};
    return 1'b0;
  endfunction

  // answer check against the oldest command
  task automatic take_answer(input packet_t packet);
    logic [7:0] kind;
    logic [7:0] address;
    bit         fits;
    if (pending.size() == 0) begin
      error($sformatf("answer with no command waiting: %s", describe(packet)));
      return;
    end
    {kind, address} = pending.pop_front();
    if (kind == TYPE_READ)
      fits = (packet.kind == TYPE_READ_DATA && packet.payload[7:0] == address) ||
             (packet.kind == TYPE_STATUS && packet.payload[7:0] == CODE_BAD && packet.payload[15:8] == kind);
    else if (packet.kind != TYPE_STATUS)
      fits = 1'b0;
    else
      case (packet.payload[7:0])
        CODE_ACK, CODE_BUSY, CODE_BAD: fits = packet.payload[15:8] == kind;
        CODE_NO_TWIDDLE:               fits = kind == TYPE_START && packet.payload[15:8] == TYPE_START;
        CODE_BIST_DONE:                fits = kind == TYPE_BIST;
        default:                       fits = 1'b0;
      endcase
    if (!fits)
      error($sformatf("answer %s does not fit the command of type %02h", describe(packet), kind));
  endtask

  task automatic out_complete();
    packet_t packet;
    packet = out_packet;
    out_state = 0;
    if (first_after_reset) begin
      first_after_reset = 1'b0;
      if (packet.kind != TYPE_STATUS || packet.payload[15:0] != {8'h00, CODE_RESET})
        error($sformatf("first packet after a core reset is %s, not STATUS RESET", describe(packet)));
    end
    if (is_event(packet)) begin
      // the answer kept across a core reset will never come
      if (front_at_risk && pending.size() != 0)
        void'(pending.pop_front());
      events.push_back(packet);
    end
    else begin
      take_answer(packet);
      answers.push_back(packet);
    end
    front_at_risk = 1'b0;
  endtask

  task automatic out_byte(input logic [7:0] value);
    case (out_state)
      0: begin
        if (chip_length(value) < 0)
          fatal($sformatf("chip sent unknown type byte %02h", value));
        out_packet = '0;
        out_packet.kind = value;
        out_state = 1;
        if (expect_reset_first) begin
          expect_reset_first = 1'b0;
          first_after_reset  = 1'b1;
        end
      end
      1: begin
        if (value != chip_length(out_packet.kind))
          fatal($sformatf("chip sent length %0d for type %02h", value, out_packet.kind));
        out_packet.length = value;
        out_count = 0;
        out_state = 2;
      end
      default: begin
        out_packet.payload[8*out_count +: 8] = value;
        out_count++;
        if (out_count == out_packet.length)
          out_complete();
      end
    endcase
  endtask

  task automatic in_byte(input logic [7:0] value, input bit first, input bit bad);
    case (in_state)
      0: begin
        if (!first)
          fatal($sformatf("bench framing lost: byte %02h offered as a type byte", value));
        in_kind  = value;
        in_bad   = bad;
        in_count = 1;
        in_state = 1;
      end
      1: begin
        if (!in_bad && !host_length_ok(in_kind, value))
          fatal($sformatf("host sent length %0d for type %02h", value, in_kind));
        in_length = value;
        in_count  = 2;
        in_state  = value == 0 ? 0 : 2;
        if (value == 0)
          in_end_time = $realtime;
      end
      default: begin
        if (first)
          fatal($sformatf("host packet of type %02h cut after %0d bytes", in_kind, in_count));
        in_count++;
        if (in_count == in_length + 2) begin
          in_state    = 0;
          in_end_time = $realtime;
        end
      end
    endcase
  endtask

  task automatic link_sample();
    bit  out_moved;
    real edge_time;
    edge_time = $realtime + 1.0;
    in_moved  = hin_valid && hin_ready === 1'b1;
    out_moved = hout_valid === 1'b1 && hout_ready;

    // levels after reset
    if ($realtime > 50.0) begin
      if ($isunknown(hin_ready) || $isunknown(hout_valid))
        error("hin_ready or hout_valid is unknown");
      if (hout_valid === 1'b1 && $isunknown(hout_data))
        error("hout_data is unknown while hout_valid is high");
      if ((!rst_n && core_reset_edges >= link_reset_edges) || !hrst_n) begin
        if (hin_ready !== 1'b0)
          error("hin_ready is high while a link reset is held");
        if (hout_valid !== 1'b0)
          error("hout_valid is high while a link reset is held");
      end
    end

    // hin_ready after the end of a reset
    if (ready_deadline > 0.0 && rst_n && hrst_n) begin
      if (hin_ready === 1'b1)
        ready_deadline = 0.0;
      else if (edge_time > ready_deadline) begin
        error("hin_ready not high within 6 hclk cycles of a reset pin's rise");
        ready_deadline = 0.0;
      end
    end

    // a byte offered stays until it moves, unless a reset comes between
    if (!rst_n || !hrst_n)
      reset_since_hold = 1'b1;
    if (out_hold && !reset_since_hold && (hout_valid !== 1'b1 || hout_data !== out_hold_data))
      error($sformatf("hout_valid or hout_data changed before byte %02h moved", out_hold_data));
    out_hold         = hout_valid === 1'b1 && !hout_ready;
    out_hold_data    = hout_data;
    reset_since_hold = 1'b0;

    if (in_moved)
      in_byte(hin_data, hin_first, hin_bad);
    if (out_moved)
      out_byte(hout_data);
  endtask

  task automatic link_drive();
    if (in_moved) begin
      hin_valid = 1'b0;
      tx_gap = (tx_gap_max > 0 && $urandom_range(0, 3) == 0) ? $urandom_range(1, tx_gap_max) : 0;
    end
    if (tx_stop_at >= 0 && in_state != 0 && in_count == tx_stop_at) begin
      tx_hold    = 1'b1;
      tx_stop_at = -1;
    end
    if (!hin_valid && !tx_hold && tx_queue.size() != 0) begin
      if (tx_gap > 0)
        tx_gap--;
      else
        {hin_bad, hin_first, hin_data, hin_valid} = {tx_queue.pop_front(), 1'b1};
    end
    hout_ready = $urandom_range(0, 99) < rx_ready_percent;
    -> hclk_drive;
  endtask

  function automatic bit link_idle();
    return in_state == 0 && out_state == 0 && tx_queue.size() == 0 && !hin_valid;
  endfunction

  // ==========================================================================
  // Output window
  // ==========================================================================
  // The host sees hin_ready, hout_valid and hout_data through a pad of 1.89
  // to 4.49 ns, and they must be valid 12 ns after a rising hclk edge. In the
  // simulation they may therefore change only up to 7.51 ns after the edge.
  localparam real PAD_FAST     = 1.89;
  localparam real PAD_SLOW     = 4.49;
  localparam real OUTPUT_VALID = 12.0;

  bit         window_check = 1'b0;
  real        hclk_rise    = 0.0;
  logic       ready_was;
  logic       valid_was;
  logic [7:0] data_was;

  always @(posedge hclk)
    hclk_rise = $realtime;

  // hout_data counts only while hout_valid is high
  always @(hin_ready, hout_valid, hout_data) begin
    real phase;
    phase = $realtime - hclk_rise;
    if (window_check && phase > OUTPUT_VALID - PAD_SLOW && phase < HCLK_PERIOD - 0.001) begin
      if (hin_ready !== ready_was)
        error($sformatf("hin_ready went to %b %0.2f ns after a rising hclk edge", hin_ready, phase));
      if (hout_valid !== valid_was)
        error($sformatf("hout_valid went to %b %0.2f ns after a rising hclk edge", hout_valid, phase));
      if (hout_data !== data_was && (hout_valid === 1'b1 || valid_was === 1'b1))
        error($sformatf("hout_data went to %02h %0.2f ns after a rising hclk edge", hout_data, phase));
    end
    ready_was = hin_ready;
    valid_was = hout_valid;
    data_was  = hout_data;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The link outputs fall at the third rising hclk edge after rst_n falls,
  // or at the fourth when rst_n falls less than RESET_NEAR_EDGE before an
  // edge of a running hclk.
  localparam real RESET_NEAR_EDGE = 4.0;

  always @(negedge rst_n) begin
    core_reset_edges = 0;
    link_reset_edges = !hclk_parked && hclk_rise + HCLK_PERIOD - $realtime < RESET_NEAR_EDGE ? 4 : 3;
  end

  always @(posedge hclk)
    if (!rst_n)
      core_reset_edges++;

  // Resets are asserted and released 7 ns after a rising hclk edge, between
  // the bench's drive and sample points.
  task automatic at_reset_point();
    @(hclk_drive);
    #3;
  endtask

  function automatic void report_cut(input string pin);
    $display("%s asserted at %0.1f ns: output packet at byte %0d, input packet at byte %0d", pin, $realtime,
             out_state == 0 ? 0 : out_state == 1 ? 1 : out_count + 2, in_state == 0 ? 0 : in_count);
  endfunction

  task automatic core_reset_assert();
    at_reset_point();
    core_reset_fall();
  endtask

  task automatic core_reset_fall();
    report_cut("rst_n");
    rst_n              = 1'b0;
    expect_reset_first = 1'b1;
    reset_since_hold   = 1'b1;
    // commands not answered are lost, save the one whose answer is moving
    front_at_risk = out_state != 0 && pending.size() != 0;
    if (!front_at_risk)
      pending.delete();
    while (pending.size() > 1)
      void'(pending.pop_back());
  endtask

  task automatic core_reset_release();
    at_reset_point();
    rst_n          = 1'b1;
    ready_deadline = $realtime + READY_CYCLES * HCLK_PERIOD + 0.01;
  endtask

  task automatic host_reset_assert();
    at_reset_point();
    host_reset_fall();
  endtask

  task automatic host_reset_fall();
    report_cut("hrst_n");
    hrst_n           = 1'b0;
    reset_since_hold = 1'b1;
    // both directions restart at a type byte
    out_state = 0;
    in_state  = 0;
    if (hin_valid && hin_first)
      tx_queue.push_front({hin_bad, hin_first, hin_data});
    hin_valid = 1'b0;
    while (tx_queue.size() != 0 && !tx_queue[0][8])
      void'(tx_queue.pop_front());
    pending.delete();
    front_at_risk = 1'b0;
  endtask

  task automatic host_reset_release();
    at_reset_point();
    hrst_n         = 1'b1;
    ready_deadline = $realtime + READY_CYCLES * HCLK_PERIOD + 0.01;
  endtask

  // ==========================================================================
  // Commands
  // ==========================================================================
  function automatic void packet_begin(input logic [7:0] kind);
    build.delete();
    build.push_back(kind);
    build.push_back(8'h00);
  endfunction

  function automatic void packet_byte(input logic [7:0] value);
    build.push_back(value);
  endfunction

  function automatic void packet_word(input logic [31:0] value);
    for (int i = 0; i < 4; i++)
      build.push_back(value[8*i +: 8]);
  endfunction

  // The length byte always counts the payload, so a bad packet keeps framing.
  function automatic void send(input bit bad = 1'b0, input bit at_once = 1'b0);
    build[1] = 8'(build.size() - 2);
    foreach (build[i])
      tx_queue.push_back({bad, i == 0, build[i]});
    pending.push_back({build[0], build.size() > 2 ? build[2] : 8'h00});
    if (at_once)
      tx_gap = 0;
  endfunction

  task automatic wait_answer(output packet_t answer, input real timeout_ns = 400000.0);
    real limit;
    limit = $realtime + timeout_ns;
    while (answers.size() == 0) begin
      @(hclk_drive);
      if ($realtime > limit)
        fatal("no answer to a command");
    end
    answer = answers.pop_front();
  endtask

  task automatic wait_event(output packet_t packet, input real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (events.size() == 0) begin
      @(hclk_drive);
      if ($realtime > limit)
        fatal("no event packet in time");
    end
    packet = events.pop_front();
  endtask

  task automatic check_status(input packet_t packet, input logic [7:0] code, input logic [7:0] detail,
                              input string what);
    if (packet.kind != TYPE_STATUS || packet.payload[7:0] != code || packet.payload[15:8] != detail)
      error($sformatf("%s: got %s, expected STATUS code %02h detail %02h", what, describe(packet), code, detail));
  endtask

  task automatic expect_event(input logic [7:0] code, input string what, input real timeout_ns = 400000.0);
    packet_t packet;
    wait_event(packet, timeout_ns);
    check_status(packet, code, 8'h00, what);
  endtask

  task automatic command(input logic [7:0] code, input logic [7:0] detail, input string what);
    packet_t answer;
    send();
    wait_answer(answer);
    check_status(answer, code, detail, what);
  endtask

  task automatic bad_command(input logic [7:0] detail, input string what);
    packet_t answer;
    send(1'b1);
    wait_answer(answer);
    check_status(answer, CODE_BAD, detail, what);
  endtask

  task automatic simple_command(input logic [7:0] kind, input logic [7:0] code, input logic [7:0] detail,
                                input string what);
    packet_begin(kind);
    command(code, detail, what);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value, input logic [7:0] code,
                                input string what);
    packet_begin(TYPE_WRITE);
    packet_byte(address);
    packet_word(value);
    command(code, TYPE_WRITE, what);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    packet_t answer;
    packet_begin(TYPE_READ);
    packet_byte(address);
    send();
    wait_answer(answer);
    value = answer.payload[39:8];
    if (answer.kind != TYPE_READ_DATA)
      error($sformatf("READ of register %0d answered by %s", address, describe(answer)));
  endtask

  task automatic expect_read_data(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask,
                                  input string what);
    packet_t answer;
    wait_answer(answer);
    if (answer.kind != TYPE_READ_DATA || answer.payload[7:0] != address ||
        (answer.payload[39:8] & mask) !== (value & mask))
      error($sformatf("%s: READ of register %0d answered %s, expected %08h under mask %08h",
                      what, address, describe(answer), value, mask));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input string what);
    packet_begin(TYPE_READ);
    packet_byte(address);
    send();
    expect_read_data(address, value, mask, what);
  endtask

  // ==========================================================================
  // Twiddle load
  // ==========================================================================
  task automatic twiddle_packet(input int index, input int count);
    packet_begin(TYPE_TWIDDLE);
    packet_byte(8'(index));
    for (int j = 0; j < count; j++)
      packet_word(twiddle[index + j][31:0]);
    command(CODE_ACK, TYPE_TWIDDLE, $sformatf("TWIDDLE from entry %0d", index));
  endtask

  // Packets of uneven sizes, the first of one entry and two of the most.
  task automatic load_twiddles();
    int sizes[6] = '{1, 63, 50, 63, 40, 39};
    int index = 0;
    foreach (sizes[k]) begin
      twiddle_packet(index, sizes[k]);
      index += sizes[k];
      if (k == 1)
        expect_register(REG_STATUS, 32'(index) << 8, 32'h0001_FF01, "load pointer after two TWIDDLE packets");
    end
    expect_register(REG_STATUS, TWIDDLES_FULL, 32'h0001_FF01, "STATUS after the twiddle load");
  endtask

  // ==========================================================================
  // Exchanges
  // ==========================================================================
  real          case_timeout = 0.0;
  logic [191:0] received [0:15];

  // A TRIG of 0 or more replaces the one in expected.hex.
  task automatic compare_result(input packet_t packet, input int index, input int trig = -1);
    logic [191:0] want;
    logic [191:0] got;
    want = expected_payload(index);
    if (trig >= 0)
      want[31:0] = 32'(trig);
    got  = packet.payload;
    received[index] = got;
    if (packet.kind != TYPE_RESULT) begin
      error($sformatf("%s: expected RESULT %0d, got %s", case_name, index + 1, describe(packet)));
      return;
    end
    $display("RESULT %0d of %s: TRIG %0d RTD %0d PUP %0d PDN %0d FREQ %0d TAU %0d MUP %0d MDN %0d", index + 1,
             case_name, got[31:0], $signed(got[63:32]), $signed(got[79:64]), $signed(got[95:80]),
             $signed(got[111:96]), $signed(got[127:112]), got[159:128], got[191:160]);
    if (got !== want) begin
      $display("  expected: TRIG %0d RTD %0d PUP %0d PDN %0d FREQ %0d TAU %0d MUP %0d MDN %0d",
               want[31:0], $signed(want[63:32]), $signed(want[79:64]), $signed(want[95:80]),
               $signed(want[111:96]), $signed(want[127:112]), want[159:128], want[191:160]);
      error($sformatf("%s: RESULT %0d differs from expected.hex", case_name, index + 1));
    end
  endtask

  // Sets the rate, writes EXCH_CFG and starts the exchange, before the first
  // sample or after the number of samples that the case gives. A run may set
  // more EXCH_CFG bits, another half period of smp_clk, or send START after
  // another number of samples.
  task automatic case_start(input string name, input logic [31:0] cfg_set = '0, input int start_line = -1,
                            input real half_ns = 0.0);
    int ack_line;
    load_case(name);
    if (start_line < 0)
      start_line = cfg(4);
    sample_reset();
    smp_half     = half_ns > 0.0 ? half_ns : real'(cfg(2)) / 1000.0;
    case_timeout = 2.0 * smp_half * real'(case_lines) + 300000.0;
    repeat (4) @(posedge smp_clk);
    write_register(REG_EXCH_CFG, cfg(0) | cfg_set, CODE_ACK, {name, ": WRITE EXCH_CFG"});
    if (start_line == 0)
      simple_command(TYPE_START, CODE_ACK, TYPE_START, {name, ": START"});
    sample_release();
    if (start_line != 0) begin
      wait_line(start_line);
      simple_command(TYPE_START, CODE_ACK, TYPE_START, {name, ": START"});
      ack_line = smp_line;
      if (case_results > 0 && ack_line + 8 > capture_line(0) - delay_of(cfg(0)))
        fatal($sformatf("%s: START acknowledged at line %0d, too late for the trigger", name, ack_line));
      expect_register(REG_STATUS, TWIDDLES_FULL | 32'hA, 32'h0001_FF0F, {name, ": STATUS while armed"});
    end
  endtask

  task automatic case_finish();
    packet_t packet;
    for (int r = 0; r < case_results; r++) begin
      wait_event(packet, case_timeout);
      compare_result(packet, r);
      if (r == 0 && cfg(5) != 0)
        simple_command(TYPE_STOP, CODE_ACK, TYPE_STOP, {case_name, ": STOP"});
    end
    if (cfg(6) != 0)
      expect_event(8'(cfg(6)), {case_name, ": closing status"}, case_timeout);
    if (case_results == 0) begin
      wait_line(case_lines);
      #50000;
    end
    expect_register(REG_STATUS, 32'h0, 32'h0000_000E, {case_name, ": STATUS after the exchange"});
  endtask

  task automatic run_case(input string name);
    case_start(name);
    case_finish();
  endtask

  // ==========================================================================
  // Run start and end
  // ==========================================================================
  // The resets fall at 1 ns rather than start low, because a flop behind a
  // closed clock gate would otherwise never see its asynchronous reset.
  task automatic prologue();
    #1;
    rst_n     = 1'b0;
    hrst_n    = 1'b0;
    smp_rst_n = 1'b0;
    load_twiddle_file();
    repeat (5) @(hclk_drive);
    at_reset_point();
    rst_n          = 1'b1;
    hrst_n         = 1'b1;
    ready_deadline = $realtime + READY_CYCLES * HCLK_PERIOD + 0.01;
    load_twiddles();
    expect_event(CODE_RESET, "first packet after reset");
  endtask

  task automatic finish_pass();
    repeat (20) @(hclk_drive);
    if (!link_idle())
      error("a packet is cut at the end of the run");
    if (pending.size() != 0)
      error($sformatf("%0d commands have no answer", pending.size()));
    foreach (answers[i])
      error($sformatf("answer not taken by the run: %s", describe(answers[i])));
    foreach (events[i])
      error($sformatf("unexpected event packet: %s", describe(events[i])));
    if (errors != 0)
      finish_fail($sformatf("%0d errors", errors));
    $display("run %s ends at %0.1f us", test_name, $realtime / 1000.0);
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // full and partial load, with the power window
  task automatic test_load(input string name);
    logic [31:0] cycles;
    logic [31:0] count;
    real         window_start;
    real         window_end;

    // The window starts after the first symbol of the second exchange, so
    // that it and the one a whole exchange earlier both lie inside exchanges
    load_case(name);
    if (case_results < 2 || pairs_of(cfg(0)) < 2)
      fatal($sformatf("%s: a power window needs two exchanges of two pairs or more", name));
    watch_line = capture_line(1) + 1024 - 1;
    run_case(name);

    // each continuous exchange reports its own trigger
    for (int r = 0; r < case_results; r++)
      if (int'(received[r][31:0]) != trigger_line(r) - 2)
        error($sformatf("%s: RESULT %0d has TRIG %0d, its trigger is at line %0d", name, r + 1,
                        received[r][31:0], trigger_line(r)));

    read_register(REG_SYMBOL_CYCLES, cycles);
    $display("FIGURE symbol_cycles %0d", cycles);
    if (cycles == 0 || cycles > SYMBOL_LIMIT)
      error($sformatf("SYMBOL_CYCLES %0d is outside 1 to %0d", cycles, SYMBOL_LIMIT));
    read_register(REG_EXCH_COUNT, count);
    if (count != case_results)
      error($sformatf("EXCH_COUNT %0d after %0d results", count, case_results));

    if (watch_time == 0.0)
      fatal("the last sample of the second exchange's first symbol was never presented");
    window_start = watch_time + real'(cycles) * clk_period;
    window_end   = window_start + real'(WINDOW_CYCLES) * clk_period;
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", window_end);
    if ($realtime < window_end)
      #(window_end - $realtime + 100.0);
    if ($realtime < window_end)
      error("run ends before the power window");
  endtask

  // configured chip with no exchange
  task automatic test_idle();
    real idle_start;
    load_case("workload");
    smp_half = real'(cfg(2)) / 1000.0;
    write_register(REG_EXCH_CFG, cfg(0), CODE_ACK, "idle: WRITE EXCH_CFG");
    sample_release();
    #10000;
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    #(real'(WINDOW_CYCLES) * clk_period);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    expect_register(REG_STATUS, TWIDDLES_FULL, 32'h0001_FF0E, "idle: STATUS");
    expect_register(REG_EXCH_COUNT, 32'h0, 32'hFFFF_FFFF, "idle: EXCH_COUNT");
    expect_register(REG_EXCH_CFG, cfg(0), 32'hFFFF_FFFF, "idle: EXCH_CFG");
  endtask

  // rst_n alone in mid-packet, first on the output link, then on the input
  task automatic test_reset_core();
    load_case("reset");
    write_register(REG_EXCH_CFG, cfg(0), CODE_ACK, "reset_core: WRITE EXCH_CFG");

    // chip sending, hout_ready throttled
    rx_ready_percent = 20;
    packet_begin(TYPE_READ);
    packet_byte(REG_ID);
    send();
    while (!(out_state == 2 && out_count >= 1))
      @(hclk_drive);
    rx_ready_percent = 0;
    core_reset_assert();
    repeat (10) @(hclk_drive);
    core_reset_release();
    rx_ready_percent = 20;
    packet_begin(TYPE_READ);
    packet_byte(REG_EXCH_CFG);
    send(1'b0, 1'b1);
    expect_read_data(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "reset_core: READ_DATA cut by the reset");
    expect_event(CODE_RESET, "reset_core: after the output packet");
    expect_read_data(REG_EXCH_CFG, 32'h1, 32'hFFFF_FFFF, "reset_core: first READ after the reset");
    rx_ready_percent = 70;

    // host sending
    packet_begin(TYPE_WRITE);
    packet_byte(REG_EXCH_CFG);
    packet_word(32'h0040_0003);
    tx_stop_at = 3;
    send();
    while (!tx_hold)
      @(hclk_drive);
    core_reset_assert();
    repeat (10) @(hclk_drive);
    core_reset_release();
    tx_hold = 1'b0;
    tx_gap  = 0;
    expect_event(CODE_RESET, "reset_core: after the input packet");
    while (in_state != 0 || tx_queue.size() != 0)
      @(hclk_drive);
    expect_register(REG_EXCH_CFG, 32'h1, 32'hFFFF_FFFF, "reset_core: cut WRITE discarded");
    expect_register(REG_STATUS, 32'h0, 32'h0001_FFFF, "reset_core: STATUS after the core reset");
    expect_register(REG_FREQ_EST, 32'h0, 32'hFFFF_FFFF, "reset_core: FREQ_EST");
    simple_command(TYPE_START, CODE_NO_TWIDDLE, TYPE_START, "reset_core: START without twiddles");

    load_twiddles();
    run_case("reset");
  endtask

  // READ answer partly received and WRITE partly sent, both held there
  task automatic cut_both_ways();
    rx_ready_percent = 0;
    packet_begin(TYPE_READ);
    packet_byte(REG_ID);
    send();
    packet_begin(TYPE_WRITE);
    packet_byte(REG_EXCH_CFG);
    packet_word(32'h0010_0002);
    tx_stop_at = 3;
    send();
    while (!tx_hold)
      @(hclk_drive);
    rx_ready_percent = 40;
    while (!(out_state == 2 && out_count >= 1))
      @(hclk_drive);
    rx_ready_percent = 0;
  endtask

  // hrst_n alone while both directions are in mid-packet, during a capture,
  // first with hclk running and then with hclk stopped
  task automatic test_reset_host();
    logic [31:0] cycles;
    case_start("reset");
    wait_line(capture_line(0) + 100);

    cut_both_ways();
    host_reset_assert();
    tx_hold = 1'b0;
    repeat (10) @(hclk_drive);
    host_reset_release();
    rx_ready_percent = 70;
    packet_begin(TYPE_READ);
    packet_byte(REG_STATUS);
    send(1'b0, 1'b1);
    expect_read_data(REG_STATUS, TWIDDLES_FULL | 32'h2, 32'h0001_FF07, "reset_host: first READ after the reset");
    expect_register(REG_EXCH_CFG, cfg(0), 32'hFFFF_FFFF, "reset_host: cut WRITE changed nothing");
    case_finish();

    read_register(REG_SYMBOL_CYCLES, cycles);
    stopped_host_reset(cycles);
    run_case("reset");
  endtask

  task automatic hclk_clock_stop();
    hclk_run = 1'b0;
    wait (hclk_parked);
  endtask

  task automatic hclk_clock_start();
    hclk_run = 1'b1;
    wait (!hclk_parked);
  endtask

  task automatic expect_link_low(input string what);
    if (hin_ready !== 1'b0 || hout_valid !== 1'b0)
      error($sformatf("reset_host: hin_ready %b and hout_valid %b %s, both should be low", hin_ready, hout_valid,
                      what));
  endtask

  // hrst_n pulsed while hclk is stopped in mid-packet both ways. hclk stays
  // stopped until the capture has ended and its peak run is over, so the
  // RESULT arises while the link is in reset and must be dropped.
  task automatic stopped_host_reset(input logic [31:0] cycles);
    logic [191:0] result;
    int           last_line;
    real          quiet_end;
    real          limit;
    int           edges;

    case_start("reset");
    result    = expected_payload(0);
    last_line = capture_line(0) + 2 * pairs_of(cfg(0)) * 1024 - 1;
    wait_line(capture_line(0) + 100);

    cut_both_ways();
    hclk_clock_stop();
    if (in_state == 0 || out_state == 0)
      fatal("reset_host: a packet ended before hclk stopped");
    #3;
    $display("reset_host: hclk stopped at %0.1f ns, hin_ready %b hout_valid %b", $realtime, hin_ready, hout_valid);
    host_reset_fall();
    #1;
    expect_link_low("1 ns after hrst_n fell with hclk stopped");
    tx_hold = 1'b0;
    #200;
    hrst_n = 1'b1;
    #1;
    expect_link_low("after hrst_n rose with hclk stopped");

    quiet_end = 0.0;
    while (quiet_end == 0.0 || $realtime < quiet_end) begin
      #100;
      if (quiet_end == 0.0 && smp_line > last_line)
        quiet_end = $realtime + real'(cycles + 2048) * clk_period;
      if (hin_ready !== 1'b0 || hout_valid !== 1'b0) begin
        expect_link_low("while hclk is stopped after hrst_n");
        break;
      end
    end

    // type byte offered in the first cycle after hclk restarts
    rx_ready_percent = 70;
    packet_begin(TYPE_READ);
    packet_byte(REG_STATUS);
    send(1'b0, 1'b1);
    hclk_clock_start();
    ready_deadline = hclk_resumed + READY_CYCLES * HCLK_PERIOD + 0.01;
    limit = $realtime + 20.0 * HCLK_PERIOD;
    while (in_state == 0 && $realtime < limit)
      @(hclk_drive);
    edges = int'($floor(($realtime - hclk_resumed) / HCLK_PERIOD));
    $display("reset_host: hclk restarted at %0.1f ns, type byte taken on rising edge %0d", hclk_resumed, edges);
    if (in_state == 0 || edges > int'(READY_CYCLES))
      error($sformatf("reset_host: type byte not taken within %0.0f hclk cycles of the restart", READY_CYCLES));

    // the exchange ran on, but its RESULT and the cut READ and WRITE get nothing
    expect_read_data(REG_STATUS, TWIDDLES_FULL, 32'h0001_FF07, "reset_host: STATUS after hclk restarted");
    expect_register(REG_FREQ_EST, {{16{result[111]}}, result[111:96]}, 32'hFFFF_FFFF, "reset_host: FREQ_EST");
    expect_register(REG_TIME_EST, {{16{result[127]}}, result[127:112]}, 32'hFFFF_FFFF, "reset_host: TIME_EST");
    expect_register(REG_EXCH_CFG, cfg(0), 32'hFFFF_FFFF, "reset_host: WRITE cut with hclk stopped");
    repeat (40) @(hclk_drive);
    foreach (events[i])
      error($sformatf("reset_host: event packet sent after a link reset with hclk stopped: %s",
                      describe(events[i])));
    events.delete();
  endtask

  // smp_rst_n alone during a capture, then in continuous exchanges whose
  // capture has ended, each started right after the previous one ended
  task automatic test_reset_sample();
    int      after[4] = '{3, 8, 14, 21};
    int      last_line;
    packet_t first;
    packet_t second;
    case_start("reset");
    wait_line(capture_line(0) + 300);
    @(negedge smp_clk);
    #(smp_half / 3.0);
    sample_reset();
    expect_event(CODE_ABORTED, "reset_sample: exchange in capture");
    expect_register(REG_STATUS, TWIDDLES_FULL, 32'h0001_FF0E, "reset_sample: STATUS after ABORTED");
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "reset_sample: host link during the reset");

    // The next exchange is armed when smp_rst_n falls, so it ends with
    // ABORTED, while the ended capture still gives its RESULT.
    foreach (after[t]) begin
      case_start("reset", CONTINUOUS);
      last_line = capture_line(0) + 2 * pairs_of(cfg(0)) * 1024 - 1;
      wait_line(last_line + 1 + after[t]);
      sample_reset();
      wait_event(first, case_timeout);
      wait_event(second, case_timeout);
      if (first.kind == TYPE_RESULT) begin
        compare_result(first, 0);
        check_status(second, CODE_ABORTED, 8'h00, "reset_sample: armed exchange");
      end
      else begin
        check_status(first, CODE_ABORTED, 8'h00, "reset_sample: armed exchange");
        compare_result(second, 0);
      end
      expect_register(REG_STATUS, TWIDDLES_FULL, 32'h0001_FF0E, "reset_sample: STATUS after the RESULT");
    end

    running_sample_reset();
    stopped_sample_reset();
  endtask

  // move the samples so that the case's trigger is on the given line
  task automatic case_from(input int line);
    int skip;
    skip = trigger_line(0) - line;
    if (skip < 0)
      fatal($sformatf("%s case: trigger earlier than line %0d", case_name, line));
    for (int index = 0; index + skip < case_lines; index++)
      samples[index] = samples[index + skip];
    case_lines -= skip;
    for (int index = 0; index < line; index++)
      if (samples[index][24])
        fatal($sformatf("%s case: smp_trig is not low on the %0d lines before the trigger", case_name, line));
  endtask

  // START accepted while smp_rst_n is held with smp_clk running. Lines 0 and
  // 1 are dropped and counts 0 and 1 are low, so line 4 (count 2) holds the
  // earliest trigger that the interface allows.
  task automatic running_sample_reset();
    packet_t packet;

    load_case("reset");
    case_from(4);
    sample_reset();
    smp_half     = real'(cfg(2)) / 1000.0;
    case_timeout = 2.0 * smp_half * real'(case_lines) + 300000.0;
    repeat (4) @(posedge smp_clk);
    write_register(REG_EXCH_CFG, cfg(0), CODE_ACK, "reset_sample: WRITE EXCH_CFG");
    simple_command(TYPE_START, CODE_ACK, TYPE_START, "reset_sample: START in reset");
    expect_register(REG_STATUS, TWIDDLES_FULL | 32'hA, 32'h0001_FF0F, "reset_sample: STATUS armed in reset");

    // The reset is held 8 samples past the ACK, so the trigger also keeps the
    // 8-sample rule for a START sent while the domain runs.
    repeat (8) @(posedge smp_clk);
    sample_release();
    wait_event(packet, case_timeout);
    compare_result(packet, 0, 2);
    expect_register(REG_STATUS, TWIDDLES_FULL, 32'h0001_FF0E, "reset_sample: STATUS after the RESULT");
  endtask

  // smp_rst_n pulsed with smp_clk stopped during a capture. ABORTED must come
  // before smp_clk runs again, and a START sent meanwhile takes the first
  // trigger after the reset.
  task automatic stopped_sample_reset();
    packet_t     packet;
    logic [31:0] status;
    real         fall_time;
    real         limit;
    int          trigger;

    case_start("reset");
    wait_line(capture_line(0) + 300);
    smp_clock_stop();
    #1000;
    fall_time = $realtime;
    sample_reset();
    #30;

    // The case's trigger moves to line 5 (count 3), and a one-sample pulse
    // is added on line 3 (count 1). That pulse must not be taken, because
    // counts 0 and 1 are dropped, so TRIG must be 3 and not 1.
    case_from(5);
    samples[3][24] = 1'b1;
    trigger = trigger_line(1);
    sample_release_stopped();

    limit = $realtime + 100000.0;
    while (events.size() == 0 && $realtime < limit)
      @(hclk_drive);
    if (events.size() == 0) begin
      error("reset_sample: no ABORTED within 100 us of smp_rst_n while smp_clk is stopped");
      smp_clock_start();
      expect_event(CODE_ABORTED, "reset_sample: capture cut with smp_clk stopped");
      $display("reset_sample: ABORTED only at %0.1f ns, after smp_clk restarted", $realtime);
      return;
    end
    packet = events.pop_front();
    check_status(packet, CODE_ABORTED, 8'h00, "reset_sample: capture cut with smp_clk stopped");
    $display("reset_sample: ABORTED %0.1f ns after smp_rst_n fell, smp_clk stopped", $realtime - fall_time);

    expect_register(REG_STATUS, TWIDDLES_FULL, 32'h0001_FF0E, "reset_sample: STATUS with smp_clk stopped");
    simple_command(TYPE_START, CODE_ACK, TYPE_START, "reset_sample: START with smp_clk stopped");
    expect_register(REG_STATUS, TWIDDLES_FULL | 32'hA, 32'h0001_FF0F, "reset_sample: STATUS armed in reset");
    if (!smp_parked)
      fatal("reset_sample: smp_clk ran before the START");
    smp_clock_start();

    // An exchange still armed 12 samples after the trigger has missed it.
    // It is stopped, so that the run ends with this error alone.
    wait_line(trigger + 12);
    read_register(REG_STATUS, status);
    if (status[3]) begin
      error($sformatf("reset_sample: trigger on line %0d (count %0d) not taken, STATUS %08h at line %0d",
                      trigger, trigger - 2, status, smp_line));
      simple_command(TYPE_STOP, CODE_ACK, TYPE_STOP, "reset_sample: STOP of the armed exchange");
      return;
    end
    wait_event(packet, case_timeout);
    compare_result(packet, 0, trigger - 2);
    expect_register(REG_STATUS, TWIDDLES_FULL, 32'h0001_FF0E, "reset_sample: STATUS after the RESULT");
  endtask

  // the offset case, then smp_rst_n in the peak run that follows its first
  // pair, after which the estimates must hold
  task automatic test_offset();
    logic [31:0] cycles;
    logic [31:0] freq_first;
    logic [31:0] time_first;
    logic [31:0] freq_later;
    logic [31:0] time_later;
    run_case("offset");
    read_register(REG_SYMBOL_CYCLES, cycles);

    case_start("offset");
    wait_line(capture_line(0) + 2048);
    #(real'(cycles) * clk_period + 1000.0);
    sample_reset();
    expect_event(CODE_ABORTED, "offset: exchange in capture");
    read_register(REG_FREQ_EST, freq_first);
    read_register(REG_TIME_EST, time_first);
    #20000;
    read_register(REG_FREQ_EST, freq_later);
    read_register(REG_TIME_EST, time_later);
    $display("offset: estimates after ABORTED: FREQ_EST %0d TIME_EST %0d", $signed(freq_first),
             $signed(time_first));
    if (freq_later != freq_first || time_later != time_first)
      error($sformatf("offset: estimates changed after ABORTED, from %08h %08h to %08h %08h",
                      freq_first, time_first, freq_later, time_later));
    expect_register(REG_STATUS, TWIDDLES_FULL, 32'h0001_FF0E, "offset: STATUS after ABORTED");
  endtask

  // BIST_DONE with the given detail. A pass comes after at least the 10 x 512
  // accesses of March C-. A failing BIST may end sooner, so its time is only
  // printed.
  task automatic run_bist(input string what, input logic [7:0] detail = 8'h00);
    packet_t answer;
    real     cycles;
    packet_begin(TYPE_BIST);
    send();
    wait_answer(answer, 800000.0);
    $display("%s: BIST_DONE detail %02h", what, answer.payload[15:8]);
    check_status(answer, CODE_BIST_DONE, detail, what);
    cycles = ($realtime - in_end_time) / clk_period;
    $display("%s: BIST_DONE %0.0f core cycles after the command", what, cycles);
    if (detail == 8'h00 && cycles < real'(BIST_CYCLES))
      error($sformatf("%s: BIST_DONE after %0.0f core cycles, fewer than %0d", what, cycles, BIST_CYCLES));
  endtask

  // BIST twice, which clears the twiddles, and BIST refused while an exchange
  // is processed
  task automatic test_bist();
    int last_line;
    expect_register(REG_STATUS, TWIDDLES_FULL, 32'h0001_FF3F, "bist: STATUS before BIST");
    run_bist("bist: first BIST");
    expect_register(REG_STATUS, 32'h10, 32'h0000_003F, "bist: STATUS after BIST");
    run_bist("bist: second BIST");
    expect_register(REG_STATUS, 32'h10, 32'h0001_FF3F, "bist: STATUS after the second BIST");
    load_case("bist");
    write_register(REG_EXCH_CFG, cfg(0), CODE_ACK, "bist: WRITE EXCH_CFG");
    simple_command(TYPE_START, CODE_NO_TWIDDLE, TYPE_START, "bist: START after BIST");

    load_twiddles();
    case_start("bist");
    last_line = capture_line(0) + 2 * pairs_of(cfg(0)) * 1024 - 1;
    wait_line(last_line + 1);
    @(negedge smp_clk);
    simple_command(TYPE_BIST, CODE_BUSY, TYPE_BIST, "bist: BIST after the last symbol");
    case_finish();
  endtask

`ifdef SRAM_FAULT
  // BIST with the faults placed in tb/sram_fault.sv turned on, which must name
  // the given memory
  task automatic faulty_bist(input string what, input string failing);
    if (sram_fault::number_of(failing) == 0)
      fatal($sformatf("no memory named %s", failing));
    sram_fault::active = 1'b1;
    run_bist(what, 8'(sram_fault::number_of(failing)));
    sram_fault::active = 1'b0;
    expect_register(REG_STATUS, 32'h20, 32'h0001_FF3F, {what, ": STATUS after BIST"});
  endtask

  // Stuck-at bits in the memory models. A bit stuck at 1 fails the r0 of
  // element 1 at its word, and one stuck at 0 the r1 of element 2, so the
  // paired faults fail in different elements whatever order the memories are
  // read in within an element.
  task automatic test_bist_fault();
    foreach (sram_fault::found[number])
      if (sram_fault::found[number] != 1)
        fatal($sformatf("memory %0d (%s) has %0d fault cells, not 1", number, sram_fault::MEMORIES[number - 1],
                        sram_fault::found[number]));
    expect_register(REG_STATUS, TWIDDLES_FULL, 32'h0001_FF3F, "bist_fault: STATUS before BIST");

    // one buffer bank
    sram_fault::clear();
    sram_fault::place(0, "u_buf1_b1", 300, 17, 1'b1);
    faulty_bist("bist_fault: u_buf1_b1 word 300 bit 17 at 1", "u_buf1_b1");

    // buffer bank in element 2, accumulator bank in element 1
    sram_fault::clear();
    sram_fault::place(0, "u_buf0_b1", 3, 5, 1'b0);
    sram_fault::place(1, "u_acc_up_b1", 450, 62, 1'b1);
    faulty_bist("bist_fault: u_buf0_b1 word 3 bit 5 at 0, u_acc_up_b1 word 450 bit 62 at 1", "u_acc_up_b1");

    // buffer bank in element 2, twiddle memory in element 1
    sram_fault::clear();
    sram_fault::place(0, "u_buf0_b0", 10, 0, 1'b0);
    sram_fault::place(1, "u_twiddle", 200, 30, 1'b1);
    faulty_bist("bist_fault: u_buf0_b0 word 10 bit 0 at 0, u_twiddle word 200 bit 30 at 1", "u_twiddle");

    // faults off
    sram_fault::clear();
    run_bist("bist_fault: no fault");
    expect_register(REG_STATUS, 32'h10, 32'h0001_FF3F, "bist_fault: STATUS after the passing BIST");
  endtask
`endif

  // a packet while idle, then a trigger before START that must be ignored,
  // then the same stream with START much nearer the trigger
  task automatic test_trigger();
    logic [191:0] first;
    #30000;
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "trigger: READ while idle");
    load_case("trigger");
    if (int'(expected_payload(0)) + 2 < cfg(4))
      fatal("trigger case: the expected TRIG is not after START");
    run_case("trigger");
    first = received[0];

    case_start("trigger", '0, capture_line(0) - delay_of(cfg(0)) - 40);
    case_finish();
    if (received[0] !== first)
      error("trigger: RESULT after a later START differs from the first");
    race_stop_start();

    // Half-period steps at 13 MS/s and whole periods at 5.07 MS/s, where an
    // attempt takes 2.5 times as long.
    stop_start_races(38.46, 0.25, 0.5, 7);
    stop_start_races(98.62, 0.75, 1.0, 4);
  endtask

  // STOP while armed as a trigger arrives, then START on a trailing sample.
  // STOP leaves 35 to 45 ns or about 110 ns before the trigger edge and
  // START 4 or 8 hclk cycles after it, with no idle cycles and hout_ready
  // held high. With the chip's latencies that lands STOP on the trigger's
  // arrival in the core, or START on the pop of the trigger sample, with
  // samples still in flight. The last 8 attempts send STOP about 150 ns
  // ahead of the edge and START right behind it. A sequencer that armed on a
  // sample popped in START's own cycle reported a TRIG two samples late in
  // them. The pulse is the only trigger, so a capture must report it.
  task automatic race_stop_start();
    real         period;
    real         trigger_edge;
    real         leads[3] = '{-45.0, -40.0, -110.0};
    int          gaps[2]  = '{8, 4};
    int          gap;
    real         lead;
    real         drive_time;
    real         stop_time;
    int          line;
    int          captures;
    packet_t     answer;
    packet_t     packet;
    logic [31:0] status;

    // zero samples, so the pulses below are the only triggers
    sample_reset();
    case_lines = 0;
    smp_half   = 38.46;
    period     = 2.0 * smp_half;
    tx_gap_max = 0;
    rx_ready_percent = 100;
    captures   = 0;
    write_register(REG_EXCH_CFG, 32'h1, CODE_ACK, "race: WRITE EXCH_CFG");
    repeat (4) @(posedge smp_clk);
    sample_release();

    for (int attempt = 0; attempt < RACE_ATTEMPTS; attempt++) begin
      simple_command(TYPE_START, CODE_ACK, TYPE_START, "race: START");

      // first line whose STOP can leave within 5 ns after the lead
      @(hclk_drive);
      drive_time = $realtime;
      line       = smp_line + 8;
      lead       = attempt < 32 ? leads[attempt % 3] : -150.0;
      gap        = attempt < 32 ? gaps[(attempt / 3) % 2] : 0;
      do begin
        line++;
        trigger_edge = edge_time + real'(line - edge_line) * period;
        stop_time    = drive_time + HCLK_PERIOD * $ceil((trigger_edge + lead - drive_time) / HCLK_PERIOD);
      end while (stop_time - trigger_edge > lead + 5.0);

      pulse_line = line;
      while ($realtime < stop_time - 1.0)
        @(hclk_drive);
      packet_begin(TYPE_STOP);
      send(1'b0, 1'b1);
      repeat (gap)
        @(hclk_drive);
      packet_begin(TYPE_START);
      send(1'b0, 1'b1);

      // BUSY means the trigger was seen before STOP
      wait_answer(answer);
      check_status(answer, CODE_ACK, TYPE_STOP, "race: STOP");
      wait_answer(answer);
      if (answer.kind == TYPE_STATUS && answer.payload[7:0] == CODE_BUSY) begin
        captures++;
        wait_event(packet, 400000.0);
      end
      else begin
        check_status(answer, CODE_ACK, TYPE_START, "race: START after STOP");
        wait_line(smp_line + 12);
        read_register(REG_STATUS, status);
        if (status[3]) begin
          simple_command(TYPE_STOP, CODE_ACK, TYPE_STOP, "race: STOP while armed");
          continue;
        end
        captures++;
        wait_event(packet, 400000.0);
      end

      if (packet.kind != TYPE_RESULT)
        error($sformatf("race: expected RESULT, got %s", describe(packet)));
      else if (int'(packet.payload[31:0]) != line - 2) begin
        error($sformatf("race: RESULT has TRIG %0d, the only trigger is at line %0d", packet.payload[31:0],
                        line));
        break;
      end
    end
    $display("race: %0d attempts, %0d captures", RACE_ATTEMPTS, captures);
    tx_gap_max = 3;
    rx_ready_percent = 70;
  endtask

  // STOP and START back to back on an armed exchange, with the stop_start
  // case placed so that its first trigger pulse falls on a sample that the
  // port takes while the STOP reaches it. The exchange ended by STOP may take
  // that pulse before the STOP, and START is then refused with BUSY.
  // Otherwise the new exchange must take the second pulse, 36 samples later,
  // because it is armed only once the samples from before the STOP have left
  // the sample FIFO. Attempt k of the sweep moves the STOP's last byte
  // lead_first + k x lead_step sample periods (plus up to 5 ns) ahead of the
  // first pulse's rising edge. One more attempt comes first, with STOP a whole
  // period after that edge, to reach the BUSY outcome.
  localparam real EARLY_LEAD = -1.0;

  task automatic stop_start_races(input real half_ns, input real lead_first, input real lead_step,
                                  input int attempts);
    logic [25:0] source [$];
    real         period;
    real         drive_time;
    real         trigger_edge;
    real         stop_edge;
    real         lead;
    int          first;
    int          later;
    int          line;
    int          taken;
    bit          refused;
    int          refused_count;
    int          acked_count;
    int          wrong_count;
    string       what;
    packet_t     answer;
    packet_t     packet;
    logic [31:0] status;

    load_case("stop_start", races_path);
    first = trigger_line(0);
    later = trigger_line(1);
    if (first < 2 || later <= first)
      fatal("stop_start case: two triggers expected");
    for (int index = 0; index < case_lines; index++)
      source.push_back(samples[index]);
    for (int index = 0; index < MAX_LINES; index++)
      samples[index] = '0;
    case_lines = 0;

    sample_reset();
    pulse_line       = -1;
    smp_half         = half_ns;
    period           = 2.0 * half_ns;
    case_timeout     = period * real'(source.size()) + 300000.0;
    tx_gap_max       = 0;
    rx_ready_percent = 100;
    repeat (4) @(posedge smp_clk);
    write_register(REG_EXCH_CFG, cfg(0), CODE_ACK, "stop_start: WRITE EXCH_CFG");
    sample_release();
    wait_line(4);
    refused_count = 0;
    acked_count   = 0;
    wrong_count   = 0;

    for (int attempt = 0; attempt <= attempts; attempt++) begin
      lead = period * (attempt == 0 ? EARLY_LEAD : lead_first + real'(attempt - 1) * lead_step);
      what = $sformatf("stop_start: %0.2f ns smp_clk, attempt %0d", period, attempt);
      simple_command(TYPE_START, CODE_ACK, TYPE_START, {what, ": START"});

      // first pulse line whose STOP can move 0 to 5 ns earlier than the lead
      @(hclk_drive);
      drive_time = $realtime;
      line       = smp_line + 12;
      do begin
        line++;
        trigger_edge = edge_time + real'(line - edge_line) * period;
        stop_edge    = drive_time + 56.0 +
                       HCLK_PERIOD * $ceil((trigger_edge - lead - 5.0 - drive_time - 56.0) / HCLK_PERIOD);
      end while (trigger_edge - stop_edge < lead);

      // case lines placed from the first pulse on
      for (int index = smp_line + 1; index < line - first; index++)
        samples[index] = '0;
      foreach (source[index])
        samples[line - first + index] = source[index];
      case_lines = line - first + source.size();

      // STOP's bytes move 36 and 56 ns after this drive point, START's 40 ns
      // after them
      while ($realtime < stop_edge - 57.0)
        @(hclk_drive);
      packet_begin(TYPE_STOP);
      send(1'b0, 1'b1);
      packet_begin(TYPE_START);
      send(1'b0, 1'b1);
      wait_answer(answer);
      check_status(answer, CODE_ACK, TYPE_STOP, {what, ": STOP"});
      wait_answer(answer);
      refused = answer.kind == TYPE_STATUS && answer.payload[7:0] == CODE_BUSY;
      if (!refused)
        check_status(answer, CODE_ACK, TYPE_START, {what, ": START after STOP"});
      if (in_end_time + lead_used - 40.0 > stop_edge + 0.01 || in_end_time + lead_used - 40.0 < stop_edge - 0.01)
        fatal($sformatf("%s: START ended at %0.1f ns, not two cycles after the STOP", what, in_end_time));

      // an exchange still armed after the second pulse has missed it
      if (!refused) begin
        wait_line(line + later - first + 12);
        read_register(REG_STATUS, status);
        if (status[3]) begin
          wrong_count++;
          error($sformatf("%s: no trigger taken, STATUS %08h at line %0d", what, status, smp_line));
          simple_command(TYPE_STOP, CODE_ACK, TYPE_STOP, {what, ": STOP of the armed exchange"});
          continue;
        end
      end
      wait_event(packet, case_timeout);
      taken = int'(packet.payload[31:0]) + 2;
      $display("%s: STOP %0.1f ns before the pulse on line %0d, START %s, TRIG from line %0d", what,
               trigger_edge - stop_edge, line, refused ? "BUSY" : "ACK", taken);
      if (packet.kind == TYPE_RESULT && taken == line && refused) begin
        refused_count++;
        compare_result(packet, 0, line - 2);
      end
      else if (packet.kind == TYPE_RESULT && taken == line + later - first && !refused) begin
        acked_count++;
        compare_result(packet, 1, taken - 2);
      end
      else begin
        wrong_count++;
        error($sformatf("%s: START %s, then %s, the triggers are on lines %0d and %0d", what,
                        refused ? "BUSY" : "ACK", describe(packet), line, line + later - first));
      end
      expect_register(REG_STATUS, TWIDDLES_FULL, 32'h0001_FF0E, {what, ": STATUS after the RESULT"});
    end
    $display("stop_start %0.2f ns: %0d attempts, %0d BUSY with the first pulse, %0d ACK with the second, %0d other",
             period, attempts + 1, refused_count, acked_count, wrong_count);

    tx_gap_max       = 3;
    rx_ready_percent = 70;
  endtask

  // overrun at 25 MS/s, a normal exchange, then the workload case just
  // above the symbol time
  task automatic test_overrun();
    logic [31:0] cycles;
    real         half_ns;
    run_case("overrun");
    run_case("reset");

    // A symbol period of SYMBOL_CYCLES + 64 core cycles leaves the FFT free
    // in time, so no OVERRUN is allowed. Each up symbol then ends while the
    // peak run of the pair before it reads the accumulators, and the results
    // must still match.
    read_register(REG_SYMBOL_CYCLES, cycles);
    half_ns = real'(cycles + 64) * clk_period / 2048.0;
    $display("overrun: workload case with smp_clk half period %0.3f ns", half_ns);
    case_start("workload", '0, -1, half_ns);
    case_finish();
  endtask

  // refused, bad and plain commands, and every register
  task automatic test_refused();
    logic [31:0] value;
    logic [191:0] result;
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_register(REG_STATUS, TWIDDLES_FULL, 32'hFFFF_FFFF, "STATUS after the twiddle load");
    expect_register(REG_EXCH_CFG, 32'h1, 32'hFFFF_FFFF, "EXCH_CFG at reset");
    expect_register(REG_FREQ_EST, 32'h0, 32'hFFFF_FFFF, "FREQ_EST at reset");
    expect_register(REG_TIME_EST, 32'h0, 32'hFFFF_FFFF, "TIME_EST at reset");
    expect_register(REG_EXCH_COUNT, 32'h0, 32'hFFFF_FFFF, "EXCH_COUNT at reset");
    expect_register(REG_SYMBOL_CYCLES, 32'h0, 32'hFFFF_FFFF, "SYMBOL_CYCLES at reset");

    // unknown types
    packet_begin(8'h00);
    bad_command(8'h00, "type 00");
    packet_begin(8'h07);
    packet_byte(8'h02);
    packet_byte(8'h01);
    packet_byte(8'h04);
    bad_command(8'h07, "type 07");
    packet_begin(TYPE_STATUS);
    packet_byte(8'h00);
    packet_byte(8'h04);
    bad_command(TYPE_STATUS, "type 81");

    // wrong lengths
    packet_begin(TYPE_WRITE);
    packet_byte(REG_EXCH_CFG);
    packet_byte(8'h05);
    packet_byte(8'h00);
    packet_byte(8'h00);
    bad_command(TYPE_WRITE, "WRITE of length 4");
    packet_begin(TYPE_READ);
    bad_command(TYPE_READ, "READ of length 0");
    packet_begin(TYPE_READ);
    packet_byte(REG_ID);
    packet_byte(REG_ID);
    bad_command(TYPE_READ, "READ of length 2");
    packet_begin(TYPE_TWIDDLE);
    packet_byte(8'h00);
    packet_byte(8'h11);
    packet_byte(8'h22);
    packet_byte(8'h33);
    bad_command(TYPE_TWIDDLE, "TWIDDLE of length 4");
    packet_begin(TYPE_START);
    packet_byte(8'h00);
    bad_command(TYPE_START, "START of length 1");
    packet_begin(TYPE_BIST);
    packet_byte(8'h00);
    packet_byte(8'h00);
    bad_command(TYPE_BIST, "BIST of length 2");

    // bad addresses and twiddle indices
    write_register(REG_ID, 32'h0, CODE_BAD, "WRITE to ID");
    write_register(REG_STATUS, 32'h0, CODE_BAD, "WRITE to STATUS");
    write_register(REG_SYMBOL_CYCLES, 32'h0, CODE_BAD, "WRITE to SYMBOL_CYCLES");
    write_register(8'h07, 32'h0, CODE_BAD, "WRITE to 07");
    write_register(8'h82, 32'h0, CODE_BAD, "WRITE to 82");
    packet_begin(TYPE_READ);
    packet_byte(8'h07);
    command(CODE_BAD, TYPE_READ, "READ of 07");
    packet_begin(TYPE_READ);
    packet_byte(8'hFF);
    command(CODE_BAD, TYPE_READ, "READ of FF");
    packet_begin(TYPE_TWIDDLE);
    packet_byte(8'd5);
    packet_word(32'h0);
    command(CODE_BAD, TYPE_TWIDDLE, "TWIDDLE out of order");
    packet_begin(TYPE_TWIDDLE);
    packet_byte(8'd250);
    for (int j = 0; j < 8; j++)
      packet_word(32'h0);
    command(CODE_BAD, TYPE_TWIDDLE, "TWIDDLE past entry 255");
    expect_register(REG_STATUS, TWIDDLES_FULL, 32'hFFFF_FFFF, "STATUS after bad commands");

    // reload over a full table, which entry 0 restarts
    twiddle_packet(0, 20);
    expect_register(REG_STATUS, 32'd20 << 8, 32'h0001_FF01, "STATUS after a reload from entry 0");
    simple_command(TYPE_START, CODE_NO_TWIDDLE, TYPE_START, "START during a reload");
    for (int index = 20; index < 256; index += 59)
      twiddle_packet(index, index + 59 > 256 ? 256 - index : 59);
    expect_register(REG_STATUS, TWIDDLES_FULL, 32'hFFFF_FFFF, "STATUS after the reload");

    // zero pairs, unnamed bits and an idle STOP
    write_register(REG_EXCH_CFG, 32'h0000_0000, CODE_ACK, "WRITE EXCH_CFG with zero pairs");
    simple_command(TYPE_START, CODE_BAD, TYPE_START, "START with zero pairs");
    write_register(REG_EXCH_CFG, 32'hABCD_FFC3, CODE_ACK, "WRITE EXCH_CFG with unnamed bits");
    expect_register(REG_EXCH_CFG, 32'hABCD_0003, 32'hFFFF_FFFF, "EXCH_CFG unnamed bits");
    simple_command(TYPE_STOP, CODE_ACK, TYPE_STOP, "STOP with no exchange");
    expect_register(REG_STATUS, TWIDDLES_FULL, 32'hFFFF_FFFF, "STATUS after the idle STOP");

    // refused while the exchange captures
    case_start("reset");
    wait_line(capture_line(0) + 50);
    write_register(REG_EXCH_CFG, 32'h0010_0005, CODE_BUSY, "WRITE EXCH_CFG while running");
    packet_begin(TYPE_TWIDDLE);
    packet_byte(8'h00);
    packet_word(32'h0);
    command(CODE_BUSY, TYPE_TWIDDLE, "TWIDDLE while running");
    simple_command(TYPE_START, CODE_BUSY, TYPE_START, "START while running");
    simple_command(TYPE_BIST, CODE_BUSY, TYPE_BIST, "BIST while running");
    expect_register(REG_EXCH_CFG, cfg(0), 32'hFFFF_FFFF, "EXCH_CFG after refused commands");
    expect_register(REG_STATUS, TWIDDLES_FULL | 32'h2, 32'hFFFF_FFF7, "STATUS while running");
    case_finish();

    // registers after the exchange
    result = expected_payload(0);
    expect_register(REG_FREQ_EST, {{16{result[111]}}, result[111:96]}, 32'hFFFF_FFFF, "FREQ_EST after the exchange");
    expect_register(REG_TIME_EST, {{16{result[127]}}, result[127:112]}, 32'hFFFF_FFFF, "TIME_EST after the exchange");
    expect_register(REG_EXCH_COUNT, 32'h1, 32'hFFFF_FFFF, "EXCH_COUNT after the exchange");
    expect_register(REG_STATUS, TWIDDLES_FULL, 32'hFFFF_FFFF, "STATUS after the exchange");
    read_register(REG_SYMBOL_CYCLES, value);
    if (value == 0 || value > SYMBOL_LIMIT)
      error($sformatf("SYMBOL_CYCLES %0d is outside 1 to %0d", value, SYMBOL_LIMIT));
  endtask

  // five READs and a WRITE of EXCH_CFG, all answered
  task automatic answered_commands(input string what);
    logic [7:0] reads[5] = '{REG_ID, REG_STATUS, REG_EXCH_CFG, REG_EXCH_COUNT, REG_SYMBOL_CYCLES};
    packet_t    answer;
    foreach (reads[i]) begin
      packet_begin(TYPE_READ);
      packet_byte(reads[i]);
      send();
    end
    packet_begin(TYPE_WRITE);
    packet_byte(REG_EXCH_CFG);
    packet_word(32'hD8ED_002C);
    send();
    expect_read_data(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": READ ID"});
    repeat (4)
      wait_answer(answer);
    wait_answer(answer);
    check_status(answer, CODE_ACK, TYPE_WRITE, {what, ": WRITE EXCH_CFG"});
  endtask

  // rst_n after answered commands, with hclk stopped or as a pulse shorter
  // than an hclk period
  task automatic crossing_round(input int round, input bit stopped);
    string what;
    real   width;
    int    resets;
    what = $sformatf("reset_crossing: round %0d, %s", round, stopped ? "hclk stopped" : "short rst_n");
    answered_commands(what);

    if (stopped) begin
      hclk_clock_stop();
      #(random_ns(1000.0, 20000.0));
      core_reset_fall();
      width = random_ns(1000.0, 20000.0);
      #(width);
      rst_n = 1'b1;
      #(random_ns(1000.0, 20000.0));
      packet_begin(TYPE_READ);
      packet_byte(REG_EXCH_CFG);
      send(1'b0, 1'b1);
      packet_begin(TYPE_READ);
      packet_byte(REG_STATUS);
      send();
      hclk_clock_start();
      ready_deadline = hclk_resumed + READY_CYCLES * HCLK_PERIOD + 0.01;
    end
    else begin
      // The pulse lies between two sample points, because a sample point
      // with rst_n low expects the link pins low.
      width = random_ns(1.0, 15.0);
      @(hclk_drive);
      #(HCLK_PERIOD - 4.0 - lead_used + 0.1 + random_ns(0.0, HCLK_PERIOD - 0.2 - width));
      core_reset_fall();
      #(width);
      rst_n          = 1'b1;
      ready_deadline = $realtime + READY_CYCLES * HCLK_PERIOD + 0.01;
      packet_begin(TYPE_READ);
      packet_byte(REG_EXCH_CFG);
      send();
      packet_begin(TYPE_READ);
      packet_byte(REG_STATUS);
      send();
    end
    $display("%s: rst_n low for %0.3f ns", what, width);

    expect_read_data(REG_EXCH_CFG, 32'h1, 32'hFFFF_FFFF, {what, ": EXCH_CFG after rst_n"});
    expect_read_data(REG_STATUS, 32'h0, 32'h0001_FFFF, {what, ": STATUS after rst_n"});
    repeat (40) @(hclk_drive);
    resets = 0;
    foreach (events[i])
      if (events[i].kind == TYPE_STATUS && events[i].payload[15:0] == {8'h00, CODE_RESET})
        resets++;
      else
        error($sformatf("%s: unexpected event packet %s", what, describe(events[i])));
    events.delete();
    if (resets != 1)
      error($sformatf("%s: %0d STATUS RESET packets, expected one", what, resets));
    foreach (answers[i])
      error($sformatf("%s: answer left over: %s", what, describe(answers[i])));
    answers.delete();
  endtask

  // Core resets that hclk does not see run, after a finished exchange. The
  // short pulses are cheap and hit a narrow window, so they get more rounds.
  task automatic test_reset_crossing();
    for (int round = 0; round < 12; round++)
      crossing_round(round, round % 4 == 0);
  endtask

  // rst_n 0.3 to 1.8 ns before the edge that moves a byte of a TWIDDLE
  task automatic edge_cut_input(input int round);
    string what;
    int    position;
    real   lead;
    what     = $sformatf("reset_edge: round %0d, input link", round);
    position = $urandom_range(1, 250);
    lead     = random_ns(0.3, 1.8);
    packet_begin(TYPE_TWIDDLE);
    packet_byte(8'h00);
    for (int j = 0; j < 63; j++)
      packet_word(twiddle[j][31:0]);
    send();
    do
      @(hclk_drive);
    while (!(hin_valid && hin_ready === 1'b1 && in_state != 0 && in_count == position));
    #(HCLK_PERIOD - 4.0 - lead);
    $display("%s: rst_n falls %0.3f ns before byte %0d moves, pad %0.3f ns", what, lead, position, lead_used);
    core_reset_fall();
    repeat ($urandom_range(2, 8))
      @(hclk_drive);
    core_reset_release();
    expect_event(CODE_RESET, {what, ": after the cut TWIDDLE"});
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": READ ID after STATUS RESET"});
  endtask

  // rst_n 0.3 to 1.8 ns before the edge that moves one of bytes 1 to 5 of a
  // READ_DATA
  task automatic edge_cut_output(input int round);
    string what;
    int    position;
    real   lead;
    what     = $sformatf("reset_edge: round %0d, output link", round);
    position = $urandom_range(1, 5);
    lead     = random_ns(0.3, 1.8);
    packet_begin(TYPE_READ);
    packet_byte(REG_ID);
    send();
    do
      @(hclk_drive);
    while (!(hout_valid === 1'b1 && hout_ready && out_state != 0 && out_packet.kind == TYPE_READ_DATA &&
             (out_state == 1 ? 1 : out_count + 2) == position));
    #(HCLK_PERIOD - 4.0 - lead);
    $display("%s: rst_n falls %0.3f ns before byte %0d moves, pad %0.3f ns", what, lead, position, lead_used);
    core_reset_fall();
    repeat ($urandom_range(2, 8))
      @(hclk_drive);
    core_reset_release();
    expect_read_data(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": READ_DATA cut by rst_n"});
    expect_event(CODE_RESET, {what, ": after the READ_DATA"});
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": READ ID after STATUS RESET"});
  endtask

  // Core resets just ahead of a byte's edge, taken through the pad delay.
  // The link outputs fall at the third rising hclk edge after rst_n, or may
  // fall at the fourth when rst_n falls less than 4 ns before an edge, as it
  // always does here.
  task automatic test_reset_edge();
    tx_gap_max       = 0;
    rx_ready_percent = 100;
    window_check     = 1'b1;
    for (int round = 0; round < 8; round++) begin
      sample_lead = random_ns(PAD_FAST, PAD_SLOW);
      repeat (2)
        @(hclk_drive);
      if (round % 2 == 0)
        edge_cut_input(round);
      else
        edge_cut_output(round);
    end
    window_check     = 1'b0;
    sample_lead      = 1.0;
    tx_gap_max       = 3;
    rx_ready_percent = 70;
  endtask

  // The reset case runs with capture delay 0. Its samples are moved so that
  // the same lines are captured behind a trigger on the 12th rising edge
  // after the ACK of START, so the RESULT is the case's with RTD = TAU.
  // smp_clk stops after the falling edge that presents Q of the last sample,
  // and with pulse set smp_rst_n is pulsed while it is stopped.
  task automatic stopped_capture(input bit pulse);
    string        what;
    logic [191:0] result;
    logic [25:0]  source [$];
    int           shift;
    int           trigger;
    int           last_line;
    real          last_edge;
    real          limit;
    real          restart;
    packet_t      packet;

    what = pulse ? "sample_stop: smp_rst_n pulsed" : "sample_stop: smp_clk stopped";
    load_case("reset");
    result = expected_payload(0);
    if (result[63:32] !== 32'(delay_of(cfg(0)) * 64) + {{16{result[127]}}, result[127:112]})
      fatal("reset case: RTD is not capture delay x 64 + TAU");
    result[63:32] = {{16{result[127]}}, result[127:112]};
    for (int i = 0; i < 24; i++)
      expected[0][191 - 8*i -: 8] = result[8*i +: 8];
    for (int line = 0; line < case_lines; line++) begin
      samples[line][24] = 1'b0;
      source.push_back(samples[line]);
    end

    sample_reset();
    smp_half     = real'(cfg(2)) / 1000.0;
    case_timeout = 2.0 * smp_half * real'(case_lines) + 300000.0;
    if (smp_parked)
      smp_clock_start();
    repeat (4) @(posedge smp_clk);
    write_register(REG_EXCH_CFG, 32'h0000_0001, CODE_ACK, {what, ": WRITE EXCH_CFG"});
    sample_release();
    wait_line(2);
    simple_command(TYPE_START, CODE_ACK, TYPE_START, {what, ": START"});

    // capture moved behind the new trigger
    trigger    = smp_line + 11;
    shift      = capture_line(0) - trigger;
    case_lines = source.size() - shift;
    for (int line = smp_line + 1; line < case_lines; line++) begin
      samples[line]     = line + shift >= 0 ? source[line + shift] : '0;
      samples[line][24] = line >= trigger && line < trigger + 4;
    end

    last_line = trigger + 2047;
    wait (smp_line == last_line + 1);
    smp_run = 1'b0;
    wait (smp_parked);
    last_edge = $realtime;
    if (smp_line != last_line + 1)
      fatal($sformatf("%s: smp_clk stopped after line %0d, not %0d", what, smp_line - 1, last_line));
    $display("%s: trigger on line %0d, smp_clk stopped at %0.1f ns after Q of line %0d", what, trigger,
             last_edge, last_line);

    if (pulse) begin
      #(random_ns(200.0, 2000.0));
      $display("%s: smp_rst_n falls %0.1f ns after the last edge", what, $realtime - last_edge);
      sample_reset();
      #(random_ns(30.0, 1000.0));
      smp_rst_n = 1'b1;
    end

    // The last symbol takes at most SYMBOL_LIMIT core cycles and the peak run
    // 534 up to the RESULT, which then crosses the link in about 2 us.
    limit = last_edge + real'(SYMBOL_LIMIT + 1024) * clk_period + 5000.0;
    while (events.size() == 0 && $realtime < limit)
      @(hclk_drive);
    if (events.size() == 0) begin
      error($sformatf("%s: no RESULT within %0.1f us of the last sample", what, (limit - last_edge) / 1000.0));
      restart = $realtime;
      smp_clock_start();
      wait_event(packet, case_timeout);
      $display("%s: %s only %0.1f ns after smp_clk started again", what, describe(packet), $realtime - restart);
    end
    else begin
      packet = events.pop_front();
      $display("%s: %s %0.0f core cycles after the last sample", what, describe(packet),
               ($realtime - last_edge) / clk_period);
    end
    compare_result(packet, 0, trigger - 2);

    if (smp_parked)
      smp_clock_start();
    repeat (40) @(hclk_drive);
    foreach (events[i])
      error($sformatf("%s: unexpected event packet %s", what, describe(events[i])));
    events.delete();
    expect_register(REG_STATUS, TWIDDLES_FULL, 32'h0001_FF0E, {what, ": STATUS after the exchange"});
  endtask

  task automatic test_sample_stop();
    stopped_capture(1'b0);
    stopped_capture(1'b1);
  endtask

  // An answer offered with hout_ready low, so that its type byte has not
  // moved, and a command of which only the type byte has moved, both cut by
  // rst_n. The answer is a READ_DATA or the STATUS of a STOP, and the command
  // a WRITE of EXCH_CFG or a READ.
  task automatic held_round(input int round);
    string      what;
    logic [7:0] answer_kind;
    real        limit;
    what = $sformatf("reset_held: round %0d", round);

    // answer waiting at its type byte
    rx_ready_percent = 0;
    if (round % 2 == 0) begin
      answer_kind = TYPE_READ_DATA;
      packet_begin(TYPE_READ);
      packet_byte(REG_ID);
    end
    else begin
      answer_kind = TYPE_STATUS;
      packet_begin(TYPE_STOP);
    end
    send();
    limit = $realtime + 20000.0;
    while (hout_valid !== 1'b1) begin
      @(hclk_drive);
      if ($realtime > limit)
        fatal({what, ": answer not offered"});
    end

    // command stopped after its type byte
    if (round < 2) begin
      packet_begin(TYPE_WRITE);
      packet_byte(REG_EXCH_CFG);
      packet_word(32'h0008_0003);
    end
    else begin
      packet_begin(TYPE_READ);
      packet_byte(REG_STATUS);
    end
    tx_stop_at = 1;
    send();
    while (!tx_hold) begin
      @(hclk_drive);
      if ($realtime > limit)
        fatal({what, ": type byte of the command not taken"});
    end
    repeat ($urandom_range(3, 8))
      @(hclk_drive);
    if (out_state != 0 || hout_valid !== 1'b1 || hout_data !== answer_kind)
      fatal({what, ": the answer no longer waits at its type byte"});

    // rst_n is held past the fall of the link outputs, because the hold
    // check excuses a dropped byte only at a sample point that sees rst_n low
    core_reset_assert();
    repeat ($urandom_range(4, 10))
      @(hclk_drive);
    core_reset_release();

    // hout_ready rises and the command is finished once hin_ready is back
    while (hin_ready !== 1'b1)
      @(hclk_drive);
    tx_hold          = 1'b0;
    rx_ready_percent = 70;
    expect_event(CODE_RESET, {what, ": after the cut answer"});
    while (in_state != 0 || tx_queue.size() != 0)
      @(hclk_drive);
    expect_register(REG_EXCH_CFG, 32'h1, 32'hFFFF_FFFF, {what, ": EXCH_CFG after rst_n"});

    repeat (40)
      @(hclk_drive);
    foreach (events[i])
      error($sformatf("%s: unexpected event packet %s", what, describe(events[i])));
    events.delete();
    foreach (answers[i])
      error($sformatf("%s: answer left over: %s", what, describe(answers[i])));
    answers.delete();
  endtask

  // rst_n falls 7 ns after a rising hclk edge, so the link outputs fall at
  // the third edge
  task automatic test_reset_held();
    for (int round = 0; round < 4; round++)
      held_round(round);
    rx_ready_percent = 70;
  endtask

  // ==========================================================================
  // Watchdog and run selection
  // ==========================================================================
  real watchdog_ns = 2000000.0;

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    fatal($sformatf("watchdog after %0.0f ns", watchdog_ns));
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_path));
    case (test_name)
      "workload",
      "offset",
      "overrun":      watchdog_ns = 1500000.0;
      "reset_core":   watchdog_ns = 3000000.0;
      "reset_sample": watchdog_ns = 4000000.0;
      "partial":      watchdog_ns = 4000000.0;
      "trigger":      watchdog_ns = 18000000.0;
      default:        watchdog_ns = 1000000.0;
    endcase
    $display("run %s, clk period %0.3f ns, cases from %s", test_name, clk_period, cases_path);
    prologue();
    case (test_name)
      "workload":     test_load("workload");
      "partial":      test_load("partial");
      "idle":         test_idle();
      "reset_core": begin
        test_reset_core();
        test_reset_crossing();
        test_reset_edge();
        test_reset_held();
      end
      "reset_host":   test_reset_host();
      "reset_sample": begin
        test_reset_sample();
        test_sample_stop();
      end
      "bist":         test_bist();
`ifdef SRAM_FAULT
      "bist_fault":   test_bist_fault();
`endif
      "clipped": begin
        run_case("clipped");
        run_case("rotation");
      end
      "trigger":      test_trigger();
      "overrun":      test_overrun();
      "refused":      test_refused();
      "offset":       test_offset();
      default:        fatal($sformatf("unknown run '%s'", test_name));
    endcase
    finish_pass();
  end

endmodule
