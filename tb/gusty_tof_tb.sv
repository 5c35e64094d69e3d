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

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // scan_clk is held low: every run is in functional mode.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  initial forever #(smp_half) smp_clk = ~smp_clk;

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

  task automatic load_case(input string name);
    string folder;
    folder    = {cases_path, "/", name};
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

  initial begin : sample_driver
    logic [25:0] word;
    forever begin
      @(negedge smp_clk);
      #1;
      word     = (smp_stream && smp_line < case_lines) ? samples[smp_line] : '0;
      smp_data = word[23:12];
      smp_trig = word[24] || (smp_stream && smp_line == pulse_line);
      @(posedge smp_clk);
      if (smp_stream) begin
        if (smp_line == watch_line)
          watch_time = $realtime + smp_half;
        edge_line = smp_line;
        edge_time = $realtime;
        smp_line++;
      end
      #1;
      smp_data = word[11:0];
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

  initial begin : host_link
    #(HCLK_PERIOD / 2.0 - 1.0);
    forever begin
      link_sample();
      #5;
      link_drive();
      #(HCLK_PERIOD - 5.0);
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
      if (!rst_n || !hrst_n) begin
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
  // Resets
  // ==========================================================================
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

  task automatic compare_result(input packet_t packet, input int index);
    logic [191:0] want;
    logic [191:0] got;
    want = expected_payload(index);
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

  // hrst_n alone while both directions are in mid-packet, during a capture
  task automatic test_reset_host();
    case_start("reset");
    wait_line(capture_line(0) + 100);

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

  // BIST_DONE with a pass, after at least the 10 x 512 accesses of March C-
  task automatic run_bist(input string what);
    packet_t answer;
    real     cycles;
    packet_begin(TYPE_BIST);
    send();
    wait_answer(answer, 800000.0);
    check_status(answer, CODE_BIST_DONE, 8'h00, what);
    cycles = ($realtime - in_end_time) / clk_period;
    $display("%s: BIST_DONE %0.0f core cycles after the command", what, cycles);
    if (cycles < real'(BIST_CYCLES))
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
      "overrun",
      "reset_sample": watchdog_ns = 1500000.0;
      "partial":      watchdog_ns = 4000000.0;
      default:        watchdog_ns = 1000000.0;
    endcase
    $display("run %s, clk period %0.3f ns, cases from %s", test_name, clk_period, cases_path);
    prologue();
    case (test_name)
      "workload":     test_load("workload");
      "partial":      test_load("partial");
      "idle":         test_idle();
      "reset_core":   test_reset_core();
      "reset_host":   test_reset_host();
      "reset_sample": test_reset_sample();
      "bist":         test_bist();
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
