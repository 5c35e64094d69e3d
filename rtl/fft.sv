// ----------------------------------------------------------------------------
// fft.sv   1,024-point radix-2 FFT over ping-pong buffer banks
// ----------------------------------------------------------------------------

module fft #(
  parameter int DATA_WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic [1:0]            src,
  input  logic [1:0]            work,
  input  logic [4:0]            sym_m,
  input  logic                  hold_last,
  output logic                  busy,

  input  logic                  mix_we,
  input  logic [1:0]            mix_buf,
  input  logic [9:0]            mix_addr,
  input  logic [31:0]           mix_wdata,

  input  logic                  tw_we,
  input  logic [7:0]            tw_addr,
  input  logic [31:0]           tw_wdata,

  output logic [5:0]            buf_en,
  output logic [5:0]            buf_we,
  output logic [5:0][8:0]       buf_addr,
  output logic [5:0][31:0]      buf_wdata,
  input  logic [5:0][31:0]      buf_rdata,

  output logic                  twd_en,
  output logic                  twd_we,
  output logic [7:0]            twd_addr,
  output logic [31:0]           twd_wdata,
  input  logic [31:0]           twd_rdata,

  output logic                  bin_valid,
  output logic [9:0]            bin_k,
  output logic [DATA_WIDTH-1:0] bin_re,
  output logic [DATA_WIDTH-1:0] bin_im,
  output logic [4:0]            bin_m,
  output logic                  bin_last
);

  localparam int DW      = DATA_WIDTH;
  localparam int PRODUCT = DW + 16;
  localparam int SUM     = DW + 18;

  // --------------------------------------------------------------------------
  // Butterfly addressing
  // --------------------------------------------------------------------------

  // Butterflies of a stage are issued twiddle-major, so a twiddle is fetched
  // once for all the butterflies that share it. Count c gives butterfly
  // b = rotl9(c, s), and word a = b with a zero inserted at bit s.
  function automatic logic [8:0] butterfly_row(input logic [8:0] count,
                                               input logic [3:0] stage,
                                               input logic [8:0] mask);
    logic [8:0] butterfly;
    butterfly     = (count << stage) | (count >> (4'd9 - stage));
    butterfly_row = (butterfly & ~mask) | ((butterfly & mask) >> 1);
  endfunction

  function automatic logic [8:0] reverse9(input logic [8:0] value);
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      reverse9[bit_index] = value[8 - bit_index];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    FLUSH
  } state_t;

  state_t     state;
  logic [3:0] stage;
  logic [8:0] stage_mask;
  logic       last_stage;
  logic [8:0] count;
  logic       skip;
  logic [1:0] read_buf;
  logic [1:0] write_buf;
  logic       issue;
  logic       pipe_empty;

  logic       valid_1;
  logic       valid_2;
  logic       valid_3;
  logic       valid_4;
  logic       valid_5;
  logic       valid_6;
  logic       valid_7;
  logic       bin_second;

  assign pipe_empty = !(valid_1 || valid_2 || valid_3 || valid_4 || valid_5 || valid_6 || valid_7);
  assign issue      = (state == RUN) && !skip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      busy       <= 1'b0;
      stage      <= 4'd0;
      stage_mask <= 9'd0;
      last_stage <= 1'b0;
      count      <= 9'd0;
      skip       <= 1'b0;
      read_buf   <= 2'd0;
      write_buf  <= 2'd0;
      bin_m      <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= RUN;
            busy       <= 1'b1;
            stage      <= 4'd0;
            stage_mask <= 9'd0;
            last_stage <= 1'b0;
            count      <= 9'd0;
            skip       <= 1'b0;
            read_buf   <= src;
            write_buf  <= work;
            bin_m      <= sym_m;
          end
        end

        RUN: begin
          // The last stage gives two bins a butterfly, so it issues every other cycle
          skip <= last_stage && !skip;
          if (issue) begin
            count <= count + 9'd1;
            if (count == 9'd511) begin
              state <= last_stage ? FLUSH : DRAIN;
            end
          end
        end

        DRAIN: begin
          if (pipe_empty && !(stage == 4'd8 && hold_last)) begin
            state      <= RUN;
            stage      <= stage + 4'd1;
            stage_mask <= {stage_mask[7:0], 1'b1};
            last_stage <= (stage == 4'd8);
            read_buf   <= write_buf;
            write_buf  <= read_buf;
          end
        end

        default: begin
          if (bin_last) begin
            state <= IDLE;
            busy  <= 1'b0;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Issue: read addresses and twiddle fetch
  // --------------------------------------------------------------------------

  logic [8:0] stage_span;
  logic [8:0] twiddle_select;
  logic [8:0] twiddle_index;
  logic       twiddle_fetch;
  logic       issue_parity;
  logic [8:0] issue_row_a;
  logic [8:0] issue_row_b;

  assign stage_span     = stage_mask & ~(stage_mask >> 1);
  assign twiddle_select = reverse9(stage_mask);
  assign twiddle_index  = count & twiddle_select;
  assign twiddle_fetch  = (count & ~twiddle_select) == 9'd0;
  assign issue_parity   = ^count;
  assign issue_row_a    = butterfly_row(count, stage, stage_mask);
  assign issue_row_b    = issue_row_a | stage_span;

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  logic [8:0] count_1;
  logic [8:0] count_2;
  logic [8:0] count_3;
  logic [8:0] count_4;
  logic [8:0] count_5;
  logic [8:0] count_6;
  logic [8:0] count_7;
  logic       parity_1;
  logic       parity_2;
  logic       parity_3;
  logic       fetch_1;
  logic       fetch_2;
  logic       fetch_3;
  logic       upper_1;
  logic       upper_2;
  logic       upper_3;
  logic       upper_4;
  logic       upper_5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
    end else begin
      valid_1 <= issue;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      count_1  <= count;
      parity_1 <= issue_parity;
      fetch_1  <= twiddle_fetch;
      upper_1  <= twiddle_index[8];
    end
    if (valid_1) begin
      count_2  <= count_1;
      parity_2 <= parity_1;
      fetch_2  <= fetch_1;
      upper_2  <= upper_1;
    end
    if (valid_2) begin
      count_3  <= count_2;
      parity_3 <= parity_2;
      fetch_3  <= fetch_2;
      upper_3  <= upper_2;
    end
    if (valid_3) begin
      count_4  <= count_3;
      upper_4  <= upper_3;
    end
    if (valid_4) begin
      count_5  <= count_4;
      upper_5  <= upper_4;
    end
    if (valid_5) begin
      count_6  <= count_5;
    end
    if (valid_6) begin
      count_7  <= count_6;
    end
  end

  // --------------------------------------------------------------------------
  // Operand capture
  // --------------------------------------------------------------------------

  logic [31:0]          read_word_0;
  logic [31:0]          read_word_1;
  logic [31:0]          word_a;
  logic [31:0]          word_b;
  logic signed [DW-1:0] a_re_4;
  logic signed [DW-1:0] a_im_4;
  logic signed [DW-1:0] b_re_4;
  logic signed [DW-1:0] b_im_4;
  logic signed [15:0]   twiddle_cos;
  logic signed [15:0]   twiddle_sin;

  always_comb begin
    case (read_buf)
      2'd1: begin
        read_word_0 = buf_rdata[2];
        read_word_1 = buf_rdata[3];
      end
      2'd2: begin
        read_word_0 = buf_rdata[4];
        read_word_1 = buf_rdata[5];
      end
      default: begin
        read_word_0 = buf_rdata[0];
        read_word_1 = buf_rdata[1];
      end
    endcase
  end

  assign word_a = parity_3 ? read_word_1 : read_word_0;
  assign word_b = parity_3 ? read_word_0 : read_word_1;

  always_ff @(posedge clk) begin
    if (valid_3) begin
      a_re_4 <= word_a[DW-1:0];
      a_im_4 <= word_a[16 +: DW];
      b_re_4 <= word_b[DW-1:0];
      b_im_4 <= word_b[16 +: DW];
    end
    if (valid_3 && fetch_3) begin
      twiddle_cos <= twd_rdata[15:0];
      twiddle_sin <= twd_rdata[31:16];
    end
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  logic signed [DW-1:0]      a_re_5;
  logic signed [DW-1:0]      a_im_5;
  logic signed [PRODUCT-1:0] re_cos_5;
  logic signed [PRODUCT-1:0] im_sin_5;
  logic signed [PRODUCT-1:0] re_sin_5;
  logic signed [PRODUCT-1:0] im_cos_5;

  always_ff @(posedge clk) begin
    if (valid_4) begin
      a_re_5   <= a_re_4;
      a_im_5   <= a_im_4;
      re_cos_5 <= b_re_4 * twiddle_cos;
      im_sin_5 <= b_im_4 * twiddle_sin;
      re_sin_5 <= b_re_4 * twiddle_sin;
      im_cos_5 <= b_im_4 * twiddle_cos;
    end
  end

  // --------------------------------------------------------------------------
  // Twiddled operand
  // --------------------------------------------------------------------------

  // With U = Br Tc + Bi Ts and V = Bi Tc - Br Ts, the product B W is (U, V)
  // below k = 256 and (V, -U) from there. The sign of -U is taken by swapping
  // X and Y in the next stage. A twiddle negated in front of the multipliers
  // would lengthen their path and overflow at -32768.
  logic signed [PRODUCT:0] sum_u;
  logic signed [PRODUCT:0] sum_v;
  logic signed [DW:0]      a_re_6;
  logic signed [DW:0]      a_im_6;
  logic signed [PRODUCT:0] p_re_6;
  logic signed [PRODUCT:0] p_im_6;
  logic                    negate_im_6;

  assign sum_u = re_cos_5 + im_sin_5;
  assign sum_v = im_cos_5 - re_sin_5;

  always_ff @(posedge clk) begin
    if (valid_5) begin
      a_re_6      <= a_re_5 + (DW+1)'(1);
      a_im_6      <= a_im_5 + (DW+1)'(1);
      p_re_6      <= upper_5 ? sum_v : sum_u;
      p_im_6      <= upper_5 ? sum_u : sum_v;
      negate_im_6 <= upper_5;
    end
  end

  // --------------------------------------------------------------------------
  // Rounded butterfly outputs
  // --------------------------------------------------------------------------

  // rnd(A 2^15 + P, 16) is formed as ((A + 1) 2^15 + P) >> 16, with A + 1
  // taken a stage early, so that each output needs one adder
  logic signed [SUM-1:0] x_re_sum;
  logic signed [SUM-1:0] y_re_sum;
  logic signed [SUM-1:0] plus_im_sum;
  logic signed [SUM-1:0] minus_im_sum;
  logic signed [SUM-1:0] x_im_sum;
  logic signed [SUM-1:0] y_im_sum;
  logic signed [DW-1:0]  x_re_7;
  logic signed [DW-1:0]  x_im_7;
  logic signed [DW-1:0]  y_re_7;
  logic signed [DW-1:0]  y_im_7;

  assign x_re_sum     = (SUM'(a_re_6) <<< 15) + SUM'(p_re_6);
  assign y_re_sum     = (SUM'(a_re_6) <<< 15) - SUM'(p_re_6);
  assign plus_im_sum  = (SUM'(a_im_6) <<< 15) + SUM'(p_im_6);
  assign minus_im_sum = (SUM'(a_im_6) <<< 15) - SUM'(p_im_6);
  assign x_im_sum     = negate_im_6 ? minus_im_sum : plus_im_sum;
  assign y_im_sum     = negate_im_6 ? plus_im_sum : minus_im_sum;

  always_ff @(posedge clk) begin
    if (valid_6) begin
      x_re_7 <= DW'(x_re_sum >>> 16);
      x_im_7 <= DW'(x_im_sum >>> 16);
      y_re_7 <= DW'(y_re_sum >>> 16);
      y_im_7 <= DW'(y_im_sum >>> 16);
    end
  end

  // --------------------------------------------------------------------------
  // Write-back addresses
  // --------------------------------------------------------------------------

  logic        write_parity;
  logic [8:0]  write_row_a;
  logic [8:0]  write_row_b;
  logic        write_valid;
  logic [31:0] word_x;
  logic [31:0] word_y;

  assign write_parity = ^count_7;
  assign write_row_a  = butterfly_row(count_7, stage, stage_mask);
  assign write_row_b  = write_row_a | stage_span;
  assign write_valid  = valid_7 && !last_stage;
  assign word_x       = {16'(x_im_7), 16'(x_re_7)};
  assign word_y       = {16'(y_im_7), 16'(y_re_7)};

  // --------------------------------------------------------------------------
  // Buffer bank ports
  // --------------------------------------------------------------------------

  logic [5:0] mix_hit;
  logic [5:0] read_hit;
  logic [5:0] write_hit;
  logic       mix_parity;

  assign mix_parity = ^mix_addr;

  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    localparam logic [1:0] BUFFER = 2'(bank / 2);
    localparam logic       SIDE   = 1'(bank % 2);

    assign mix_hit[bank]   = mix_we && mix_buf == BUFFER && mix_parity == SIDE;
    assign read_hit[bank]  = issue && read_buf == BUFFER;
    assign write_hit[bank] = write_valid && write_buf == BUFFER;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buf_en[bank]   <= 1'b0;
        buf_we[bank]   <= 1'b0;
        buf_addr[bank] <= 9'd0;
      end else begin
        buf_en[bank] <= mix_hit[bank] || read_hit[bank] || write_hit[bank];
        buf_we[bank] <= mix_hit[bank] || write_hit[bank];
        if (mix_hit[bank]) begin
          buf_addr[bank] <= mix_addr[9:1];
        end else if (read_hit[bank]) begin
          buf_addr[bank] <= (issue_parity == SIDE) ? issue_row_a : issue_row_b;
        end else if (write_hit[bank]) begin
          buf_addr[bank] <= (write_parity == SIDE) ? write_row_a : write_row_b;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (mix_hit[bank]) begin
        buf_wdata[bank] <= mix_wdata;
      end else if (write_hit[bank]) begin
        buf_wdata[bank] <= (write_parity == SIDE) ? word_x : word_y;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Twiddle port
  // --------------------------------------------------------------------------

  logic twiddle_read;

  assign twiddle_read = issue && twiddle_fetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twd_en   <= 1'b0;
      twd_we   <= 1'b0;
      twd_addr <= 8'd0;
    end else begin
      twd_en <= tw_we || twiddle_read;
      twd_we <= tw_we;
      if (tw_we) begin
        twd_addr <= tw_addr;
      end else if (twiddle_read) begin
        twd_addr <= twiddle_index[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tw_we) begin
      twd_wdata <= tw_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Bin stream
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid  <= 1'b0;
      bin_last   <= 1'b0;
      bin_second <= 1'b0;
    end else begin
      bin_valid  <= (valid_7 && last_stage) || bin_second;
      bin_last   <= bin_second && count_7 == 9'd511;
      bin_second <= valid_7 && last_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_7 && last_stage) begin
      bin_k  <= {1'b0, count_7};
      bin_re <= x_re_7;
      bin_im <= x_im_7;
    end else if (bin_second) begin
      bin_k  <= {1'b1, count_7};
      bin_re <= y_re_7;
      bin_im <= y_im_7;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // verilator lint_off SYNCASYNCNET
  a_start_idle: assert property (@(posedge clk) disable iff (!rst_n)
    start |-> !busy && state == IDLE);

  a_start_buffers: assert property (@(posedge clk) disable iff (!rst_n)
    start |-> src != work && src != 2'd3 && work != 2'd3);

  a_twiddle_load_idle: assert property (@(posedge clk) disable iff (!rst_n)
    tw_we |-> !busy && !start);

  a_mixer_bank_free: assert property (@(posedge clk) disable iff (!rst_n)
    (mix_hit & (read_hit | write_hit)) == 6'd0);

  a_mixer_buffer: assert property (@(posedge clk) disable iff (!rst_n)
    mix_we |-> mix_buf != 2'd3 && !(busy && (mix_buf == read_buf || mix_buf == write_buf)));

  a_bank_read_used: assert property (@(posedge clk) disable iff (!rst_n)
    (buf_en & ~buf_we & ~(6'b11 << {read_buf, 1'b0})) == 6'd0);

  a_twiddle_read_used: assert property (@(posedge clk) disable iff (!rst_n)
    twd_en && !twd_we |-> busy);

  a_operand_sign: assert property (@(posedge clk) disable iff (!rst_n)
    valid_3 |-> word_a[15:DW-1] inside {'0, '1} && word_a[31:DW+15] inside {'0, '1}
             && word_b[15:DW-1] inside {'0, '1} && word_b[31:DW+15] inside {'0, '1});

  a_no_wrap: assert property (@(posedge clk) disable iff (!rst_n)
    valid_6 |-> x_re_sum[SUM-1:DW+15] inside {'0, '1} && y_re_sum[SUM-1:DW+15] inside {'0, '1}
             && x_im_sum[SUM-1:DW+15] inside {'0, '1} && y_im_sum[SUM-1:DW+15] inside {'0, '1});
  // verilator lint_on SYNCASYNCNET

endmodule
