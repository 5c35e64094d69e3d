// ----------------------------------------------------------------------------
// pkt_ctrl.sv   command parser, registers and packet builder
// ----------------------------------------------------------------------------

module pkt_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_empty,
  input  logic [8:0]  in_data,
  output logic        in_pop,
  input  logic        out_full,
  output logic [8:0]  out_data,
  output logic        out_push,
  input  logic        link_rst,

  output logic        cmd_start,
  output logic        cmd_stop,
  output logic        cmd_bist,
  output logic [31:0] exch_cfg,
  input  logic        exch_running,
  input  logic        bist_running,
  input  logic        armed,

  input  logic        ev_result,
  input  logic [31:0] res_trig,
  input  logic [15:0] res_delay,
  input  logic [15:0] p_up,
  input  logic [15:0] p_dn,
  input  logic [15:0] freq,
  input  logic [15:0] tau,
  input  logic [31:0] mag_up,
  input  logic [31:0] mag_dn,
  input  logic        ev_overrun,
  input  logic        ev_aborted,
  input  logic        ev_bist_done,
  input  logic [3:0]  bist_fail_id,
  input  logic [15:0] symbol_cycles,

  output logic        tw_we,
  output logic [7:0]  tw_addr,
  output logic [31:0] tw_wdata,
  output logic        busy
);

  // Packet types
  localparam logic [7:0] TYPE_WRITE     = 8'h01;
  localparam logic [7:0] TYPE_READ      = 8'h02;
  localparam logic [7:0] TYPE_TWIDDLE   = 8'h03;
  localparam logic [7:0] TYPE_START     = 8'h04;
  localparam logic [7:0] TYPE_STOP      = 8'h05;
  localparam logic [7:0] TYPE_BIST      = 8'h06;
  localparam logic [7:0] TYPE_STATUS    = 8'h81;
  localparam logic [7:0] TYPE_READ_DATA = 8'h82;
  localparam logic [7:0] TYPE_RESULT    = 8'h83;

  // Status codes
  localparam logic [7:0] CODE_ACK        = 8'h00;
  localparam logic [7:0] CODE_RESET      = 8'h01;
  localparam logic [7:0] CODE_BUSY       = 8'h02;
  localparam logic [7:0] CODE_NO_TWIDDLE = 8'h03;
  localparam logic [7:0] CODE_BAD        = 8'h04;
  localparam logic [7:0] CODE_OVERRUN    = 8'h05;
  localparam logic [7:0] CODE_BIST_DONE  = 8'h06;
  localparam logic [7:0] CODE_ABORTED    = 8'h07;

  // Register addresses
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_STATUS        = 8'h01;
  localparam logic [7:0] REG_EXCH_CFG      = 8'h02;
  localparam logic [7:0] REG_FREQ_EST      = 8'h03;
  localparam logic [7:0] REG_TIME_EST      = 8'h04;
  localparam logic [7:0] REG_EXCH_COUNT    = 8'h05;
  localparam logic [7:0] REG_SYMBOL_CYCLES = 8'h06;

  localparam logic [31:0] CHIP_ID = 32'h544F_4631;

  typedef enum logic [1:0] {
    FRAME_TYPE,
    FRAME_LENGTH,
    FRAME_PAYLOAD
  } frame_t;

  typedef enum logic [2:0] {
    KIND_RESET,
    KIND_RESULT,
    KIND_OVERRUN,
    KIND_ABORTED,
    KIND_ANSWER
  } kind_t;

  // ==========================================================================
  // Clock hold
  // ==========================================================================

  // This unit runs on a gated clock whose enable is a register of
  // (busy | in FIFO not empty | event due), while both byte FIFOs keep their
  // pointers on the free-running clock. The first two terms are registered
  // here, and a FIFO is only popped or pushed when they were true, because
  // the gate is then known to pass this edge.
  logic clock_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clock_held <= 1'b0;
    else
      clock_held <= busy || !in_empty;
  end

  // ==========================================================================
  // Byte capture
  // ==========================================================================

  logic       byte_valid;
  logic       byte_first;
  logic [7:0] byte_data;
  logic       parser_ready;
  logic       take;

  assign take   = byte_valid && parser_ready && !link_rst;
  assign in_pop = clock_held && !in_empty && !link_rst && (!byte_valid || take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      byte_valid <= 1'b0;
    else if (link_rst)
      byte_valid <= 1'b0;
    else if (in_pop)
      byte_valid <= 1'b1;
    else if (take)
      byte_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (in_pop) begin
      byte_first <= in_data[8];
      byte_data  <= in_data[7:0];
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [3:0]  cfg_pairs;
  logic        cfg_continuous;
  logic        cfg_keep;
  logic [15:0] cfg_delay;
  logic        tw_valid;
  logic [8:0]  tw_pointer;
  logic        bist_passed;
  logic        bist_failed;
  logic        result_lost;
  logic [31:0] exch_count;
  logic        result_pending;
  logic        engaged;
  logic [31:0] status_word;

  assign exch_cfg = {cfg_delay, 10'd0, cfg_keep, cfg_continuous, cfg_pairs};

  assign status_word = {15'd0, tw_pointer, 1'b0, result_lost, bist_failed, bist_passed,
                        armed, bist_running, exch_running, tw_valid};

  // Refusal with BUSY
  assign engaged = exch_running || bist_running || result_pending;

  // ==========================================================================
  // Parser
  // ==========================================================================

  frame_t      frame;
  logic [7:0]  cmd_type;
  logic [5:0]  entry_count;
  logic [7:0]  remaining;
  logic [7:0]  position;
  logic        length_bad;
  logic [7:0]  address;
  logic [23:0] shift_word;
  logic [31:0] word;
  logic        twiddle_accept;
  logic [7:0]  twiddle_code;
  logic        answer_valid;
  logic        bist_wait;

  assign word = {byte_data, shift_word};

  // The parser waits at a type byte until the previous answer has left, so
  // answers keep the order of the commands, and an accepted BIST holds it
  // until BIST_DONE is queued.
  assign parser_ready = (frame != FRAME_TYPE && !byte_first) || (!answer_valid && !bist_wait);

  // Byte roles
  logic at_type;
  logic at_length;
  logic at_payload;
  logic at_last;

  assign at_type    = take && byte_first;
  assign at_length  = take && !byte_first && frame == FRAME_LENGTH;
  assign at_payload = take && !byte_first && frame == FRAME_PAYLOAD;
  assign at_last    = (at_length && byte_data == 8'd0) || (at_payload && remaining == 8'd1);

  // Length check
  logic length_ok;

  always_comb begin
    case (cmd_type)
      TYPE_WRITE:   length_ok = (byte_data == 8'd5);
      TYPE_READ:    length_ok = (byte_data == 8'd1);
      TYPE_TWIDDLE: length_ok = (byte_data[1:0] == 2'b01) && (byte_data != 8'd1);
      TYPE_START:   length_ok = (byte_data == 8'd0);
      TYPE_STOP:    length_ok = (byte_data == 8'd0);
      TYPE_BIST:    length_ok = (byte_data == 8'd0);
      default:      length_ok = 1'b0;
    endcase
  end

  // Twiddle packet check, on its index byte
  logic [8:0] twiddle_end;
  logic       twiddle_index_ok;
  logic       twiddle_decide;
  logic       entry_done;

  assign twiddle_end      = {1'b0, byte_data} + {3'd0, entry_count};
  assign twiddle_index_ok = (byte_data == 8'd0 || {1'b0, byte_data} == tw_pointer)
                         && twiddle_end <= 9'd256;
  assign twiddle_decide   = at_payload && position == 8'd0 && cmd_type == TYPE_TWIDDLE;
  assign entry_done       = at_payload && cmd_type == TYPE_TWIDDLE && twiddle_accept
                         && position != 8'd0 && position[1:0] == 2'b00;

  // Register read
  logic [7:0]  read_address;
  logic [31:0] read_value;
  logic        read_known;

  assign read_address = (position == 8'd0) ? byte_data : address;

  always_comb begin
    read_known = 1'b1;
    case (read_address)
      REG_ID:            read_value = CHIP_ID;
      REG_STATUS:        read_value = status_word;
      REG_EXCH_CFG:      read_value = exch_cfg;
      REG_FREQ_EST:      read_value = {{16{freq[15]}}, freq};
      REG_TIME_EST:      read_value = {{16{tau[15]}}, tau};
      REG_EXCH_COUNT:    read_value = exch_count;
      REG_SYMBOL_CYCLES: read_value = {16'd0, symbol_cycles};
      default: begin
        read_value = '0;
        read_known = 1'b0;
      end
    endcase
  end

  // Command outcome on its last byte
  logic [7:0] outcome_code;
  logic       outcome_read;
  logic       outcome_silent;
  logic       do_write;
  logic       do_start;
  logic       do_stop;
  logic       do_bist;

  logic bad_length_now;

  assign bad_length_now = at_length ? !length_ok : length_bad;

  always_comb begin
    outcome_code   = CODE_BAD;
    outcome_read   = 1'b0;
    outcome_silent = 1'b0;
    do_write       = 1'b0;
    do_start       = 1'b0;
    do_stop        = 1'b0;
    do_bist        = 1'b0;

    if (!bad_length_now) begin
      case (cmd_type)
        TYPE_WRITE: begin
          if (address != REG_EXCH_CFG)
            outcome_code = CODE_BAD;
          else if (engaged)
            outcome_code = CODE_BUSY;
          else begin
            outcome_code = CODE_ACK;
            do_write     = 1'b1;
          end
        end
        TYPE_READ: begin
          outcome_read = read_known;
        end
        TYPE_TWIDDLE: begin
          outcome_code = twiddle_code;
        end
        TYPE_START: begin
          if (engaged)
            outcome_code = CODE_BUSY;
          else if (!tw_valid)
            outcome_code = CODE_NO_TWIDDLE;
          else if (cfg_pairs == 4'd0)
            outcome_code = CODE_BAD;
          else begin
            outcome_code = CODE_ACK;
            do_start     = 1'b1;
          end
        end
        TYPE_STOP: begin
          outcome_code = CODE_ACK;
          do_stop      = 1'b1;
        end
        TYPE_BIST: begin
          if (engaged)
            outcome_code = CODE_BUSY;
          else begin
            outcome_silent = 1'b1;
            do_bist        = 1'b1;
          end
        end
        default: begin
          outcome_code = CODE_BAD;
        end
      endcase
    end
  end

  // Parser state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame          <= FRAME_TYPE;
      cmd_type       <= '0;
      entry_count    <= '0;
      remaining      <= '0;
      position       <= '0;
      length_bad     <= 1'b0;
      twiddle_accept <= 1'b0;
      twiddle_code   <= CODE_BAD;
    end else if (link_rst) begin
      frame          <= FRAME_TYPE;
      twiddle_accept <= 1'b0;
    end else if (at_type) begin
      frame          <= FRAME_LENGTH;
      cmd_type       <= byte_data;
      twiddle_accept <= 1'b0;
      twiddle_code   <= CODE_BAD;
    end else if (at_length) begin
      frame      <= (byte_data == 8'd0) ? FRAME_TYPE : FRAME_PAYLOAD;
      entry_count <= byte_data[7:2];
      remaining  <= byte_data;
      position   <= '0;
      length_bad <= !length_ok;
    end else if (at_payload) begin
      remaining <= remaining - 8'd1;
      position  <= position + 8'd1;
      if (remaining == 8'd1)
        frame <= FRAME_TYPE;
      if (twiddle_decide) begin
        twiddle_accept <= !length_bad && !engaged && twiddle_index_ok;
        if (length_bad)
          twiddle_code <= CODE_BAD;
        else if (engaged)
          twiddle_code <= CODE_BUSY;
        else if (!twiddle_index_ok)
          twiddle_code <= CODE_BAD;
        else
          twiddle_code <= CODE_ACK;
      end
    end
  end

  // Payload fields
  always_ff @(posedge clk) begin
    if (at_payload) begin
      if (position == 8'd0)
        address <= byte_data;
      shift_word <= word[31:8];
    end
  end

  // ==========================================================================
  // Actions
  // ==========================================================================

  logic       answer_read;
  logic [7:0] answer_code;
  logic [7:0] answer_detail;
  logic [7:0] answer_address;
  logic [31:0] answer_data;
  logic       answer_done;

  // Command pulses and EXCH_CFG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_start      <= 1'b0;
      cmd_stop       <= 1'b0;
      cmd_bist       <= 1'b0;
      cfg_pairs      <= 4'd1;
      cfg_continuous <= 1'b0;
      cfg_keep       <= 1'b0;
      cfg_delay      <= '0;
    end else begin
      cmd_start <= at_last && do_start;
      cmd_stop  <= at_last && do_stop;
      cmd_bist  <= at_last && do_bist;
      if (at_last && do_write) begin
        cfg_pairs      <= word[3:0];
        cfg_continuous <= word[4];
        cfg_keep       <= word[5];
        cfg_delay      <= word[31:16];
      end
    end
  end

  // Twiddle load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tw_we      <= 1'b0;
      tw_valid   <= 1'b0;
      tw_pointer <= '0;
    end else begin
      tw_we <= entry_done;
      if (at_last && do_bist) begin
        tw_valid   <= 1'b0;
        tw_pointer <= '0;
      end else if (twiddle_decide && !length_bad && !engaged && twiddle_index_ok && byte_data == 8'd0) begin
        tw_valid   <= 1'b0;
        tw_pointer <= '0;
      end else if (entry_done) begin
        tw_pointer <= tw_pointer + 9'd1;
        if (tw_pointer == 9'd255)
          tw_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_done) begin
      tw_addr  <= tw_pointer[7:0];
      tw_wdata <= word;
    end
  end

  // Answer slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      bist_wait    <= 1'b0;
    end else if (link_rst) begin
      answer_valid <= 1'b0;
      bist_wait    <= 1'b0;
    end else begin
      if (answer_done)
        answer_valid <= 1'b0;
      if (at_last && !outcome_silent)
        answer_valid <= 1'b1;
      if (at_last && do_bist)
        bist_wait <= 1'b1;
      if (bist_wait && ev_bist_done) begin
        bist_wait    <= 1'b0;
        answer_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (at_last) begin
      answer_read    <= outcome_read;
      answer_code    <= outcome_code;
      answer_detail  <= cmd_type;
      answer_address <= read_address;
      answer_data    <= read_value;
    end else if (bist_wait && ev_bist_done) begin
      answer_read   <= 1'b0;
      answer_code   <= CODE_BIST_DONE;
      answer_detail <= {4'd0, bist_fail_id};
    end
  end

  // BIST outcome bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_passed <= 1'b0;
      bist_failed <= 1'b0;
    end else if (ev_bist_done) begin
      bist_passed <= (bist_fail_id == 4'd0);
      bist_failed <= (bist_fail_id != 4'd0);
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  logic        reset_pending;
  logic        overrun_pending;
  logic        aborted_pending;
  logic        reset_done;
  logic        result_done;
  logic        overrun_done;
  logic        aborted_done;
  logic [31:0] result_trig;
  logic [15:0] result_delay;
  logic [15:0] result_p_up;
  logic [15:0] result_p_dn;
  logic [15:0] result_freq;
  logic [15:0] result_tau;
  logic [31:0] result_mag_up;
  logic [31:0] result_mag_dn;
  logic        result_take;

  assign result_take = ev_result && !link_rst && !result_pending;

  // The reset status survives a host link reset, so that it still leads the
  // output after both resets are released together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_pending   <= 1'b1;
      result_pending  <= 1'b0;
      overrun_pending <= 1'b0;
      aborted_pending <= 1'b0;
      result_lost     <= 1'b0;
      exch_count      <= '0;
    end else if (link_rst) begin
      result_pending  <= 1'b0;
      overrun_pending <= 1'b0;
      aborted_pending <= 1'b0;
    end else begin
      if (reset_done)
        reset_pending <= 1'b0;
      if (result_done)
        result_pending <= 1'b0;
      if (overrun_done)
        overrun_pending <= 1'b0;
      if (aborted_done)
        aborted_pending <= 1'b0;
      if (ev_overrun)
        overrun_pending <= 1'b1;
      if (ev_aborted)
        aborted_pending <= 1'b1;
      if (ev_result && result_pending)
        result_lost <= 1'b1;
      if (result_take) begin
        result_pending <= 1'b1;
        exch_count     <= exch_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_take) begin
      result_trig   <= res_trig;
      result_delay  <= res_delay;
      result_p_up   <= p_up;
      result_p_dn   <= p_dn;
      result_freq   <= freq;
      result_tau    <= tau;
      result_mag_up <= mag_up;
      result_mag_dn <= mag_dn;
    end
  end

  // ==========================================================================
  // Packet builder
  // ==========================================================================

  logic        build_active;
  kind_t       build_kind;
  logic [4:0]  build_index;
  logic [4:0]  build_last;
  logic        build_start;
  kind_t       start_kind;
  kind_t       byte_kind;
  logic [4:0]  byte_index;
  logic [31:0] result_rtd;
  logic [255:0] image;
  logic [7:0]  image_byte;
  logic        last_byte;

  assign result_rtd = {10'd0, result_delay, 6'd0} + {{16{result_tau[15]}}, result_tau};

  // Events go ahead of answers, so that a stream of commands cannot hold them
  always_comb begin
    if (reset_pending)
      start_kind = KIND_RESET;
    else if (result_pending)
      start_kind = KIND_RESULT;
    else if (overrun_pending)
      start_kind = KIND_OVERRUN;
    else if (aborted_pending)
      start_kind = KIND_ABORTED;
    else
      start_kind = KIND_ANSWER;
  end

  assign build_start = !build_active && !link_rst
                    && (reset_pending || result_pending || overrun_pending
                        || aborted_pending || answer_valid);

  always_comb begin
    case (build_kind)
      KIND_RESULT: build_last = 5'd25;
      KIND_ANSWER: build_last = answer_read ? 5'd6 : 5'd3;
      default:     build_last = 5'd3;
    endcase
  end

  assign last_byte = (build_index == build_last);

  // Byte image of the packet to emit next
  assign byte_kind  = build_active ? build_kind : start_kind;
  assign byte_index = build_active ? build_index + 5'd1 : 5'd0;

  always_comb begin
    image = '0;
    case (byte_kind)
      KIND_RESET:   image[31:0] = {8'd0, CODE_RESET, 8'd2, TYPE_STATUS};
      KIND_OVERRUN: image[31:0] = {8'd0, CODE_OVERRUN, 8'd2, TYPE_STATUS};
      KIND_ABORTED: image[31:0] = {8'd0, CODE_ABORTED, 8'd2, TYPE_STATUS};
      KIND_RESULT:  image[207:0] = {result_mag_dn, result_mag_up, result_tau, result_freq,
                             result_p_dn, result_p_up, result_rtd, result_trig,
                             8'd24, TYPE_RESULT};
      default: begin
        if (answer_read)
          image[55:0] = {answer_data, answer_address, 8'd5, TYPE_READ_DATA};
        else
          image[31:0] = {answer_detail, answer_code, 8'd2, TYPE_STATUS};
      end
    endcase
  end

  assign image_byte = image[8 * byte_index +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_active <= 1'b0;
      build_kind   <= KIND_RESET;
      build_index  <= '0;
      out_data     <= '0;
    end else if (link_rst) begin
      build_active <= 1'b0;
    end else if (build_start) begin
      build_active <= 1'b1;
      build_kind   <= start_kind;
      build_index  <= '0;
      out_data     <= {1'b1, image_byte};
    end else if (out_push) begin
      if (last_byte) begin
        build_active <= 1'b0;
      end else begin
        build_index <= byte_index;
        out_data    <= {1'b0, image_byte};
      end
    end
  end

  assign out_push = build_active && clock_held && !out_full && !link_rst;

  assign reset_done   = out_push && last_byte && build_kind == KIND_RESET;
  assign result_done  = out_push && last_byte && build_kind == KIND_RESULT;
  assign overrun_done = out_push && last_byte && build_kind == KIND_OVERRUN;
  assign aborted_done = out_push && last_byte && build_kind == KIND_ABORTED;
  assign answer_done  = out_push && last_byte && build_kind == KIND_ANSWER;

  // ==========================================================================
  // Clock request
  // ==========================================================================

  // Only work of this unit holds the gate open. Event pulses need no term
  // here, because the sequencer opens the gate in the cycle of each pulse.
  // A link reset opens it for the frame and BIST wait, which it must clear.
  assign busy = byte_valid || answer_valid
             || reset_pending || result_pending || overrun_pending || aborted_pending
             || build_active || cmd_start || cmd_stop || cmd_bist || tw_we
             || (link_rst && (frame != FRAME_TYPE || bist_wait));

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // verilator lint_off SYNCASYNCNET
  a_twiddle_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    tw_we |-> !exch_running && !bist_running);

  a_start_checked: assert property (@(posedge clk) disable iff (!rst_n)
    cmd_start |-> tw_valid && cfg_pairs != 4'd0);

  a_one_answer: assert property (@(posedge clk) disable iff (!rst_n)
    at_last |-> !answer_valid && !bist_wait);

  a_pointer_range: assert property (@(posedge clk) disable iff (!rst_n)
    tw_pointer <= 9'd256);
  // verilator lint_on SYNCASYNCNET

endmodule
