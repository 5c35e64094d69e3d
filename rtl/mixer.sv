// ----------------------------------------------------------------------------
// mixer.sv   dechirp of captured samples into a buffer
// ----------------------------------------------------------------------------

module mixer #(
  parameter int DATA_WIDTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [9:0]  in_n,
  input  logic        in_up,
  input  logic [1:0]  in_buf,
  output logic        out_we,
  output logic [1:0]  out_buf,
  output logic [9:0]  out_addr,
  output logic [31:0] out_wdata,
  output logic        out_last
);

  localparam int DW      = DATA_WIDTH;
  localparam int SHIFT   = 28 - DW;
  localparam int SUM_MSB = 28;

  // --------------------------------------------------------------------------
  // Phase generator
  // --------------------------------------------------------------------------

  logic [15:0] chirp_phase;
  logic [15:0] chirp_step;
  logic [15:0] sample_phase;
  logic [15:0] sample_step;
  logic        first_sample;

  assign first_sample = (in_n == 10'd0);
  assign sample_phase = first_sample ? 16'd0 : chirp_phase;
  assign sample_step  = first_sample ? 16'd32800 : chirp_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chirp_phase <= 16'd0;
      chirp_step  <= 16'd32800;
    end else if (in_valid) begin
      chirp_phase <= sample_phase + sample_step;
      chirp_step  <= sample_step + 16'd64;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: mixer phase
  // --------------------------------------------------------------------------

  logic               valid_1;
  logic [15:0]        theta_1;
  logic signed [11:0] i_1;
  logic signed [11:0] q_1;
  logic [9:0]         n_1;
  logic [1:0]         buf_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      theta_1 <= in_up ? 16'd0 - sample_phase : sample_phase;
      i_1     <= in_i;
      q_1     <= in_q;
      n_1     <= in_n;
      buf_1   <= in_buf;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: sine and cosine
  // --------------------------------------------------------------------------

  logic               valid_2;
  logic signed [15:0] cos_2;
  logic signed [15:0] sin_2;
  logic signed [11:0] i_2;
  logic signed [11:0] q_2;
  logic [9:0]         n_2;
  logic [1:0]         buf_2;

  sincos u_sincos (
    .clk   (clk),
    .phase (theta_1),
    .cos   (cos_2),
    .sin   (sin_2)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      i_2   <= i_1;
      q_2   <= q_1;
      n_2   <= n_1;
      buf_2 <= buf_1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: products
  // --------------------------------------------------------------------------

  logic               valid_3;
  logic signed [27:0] i_cos_3;
  logic signed [27:0] q_sin_3;
  logic signed [27:0] i_sin_3;
  logic signed [27:0] q_cos_3;
  logic [9:0]         n_3;
  logic [1:0]         buf_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      i_cos_3 <= i_2 * cos_2;
      q_sin_3 <= q_2 * sin_2;
      i_sin_3 <= i_2 * sin_2;
      q_cos_3 <= q_2 * cos_2;
      n_3     <= n_2;
      buf_3   <= buf_2;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: rounded sums and buffer write
  // --------------------------------------------------------------------------

  logic signed [SUM_MSB:0] sum_re;
  logic signed [SUM_MSB:0] sum_im;
  logic signed [DW-1:0]    y_re;
  logic signed [DW-1:0]    y_im;

  assign sum_re = i_cos_3 - q_sin_3 + (29'sd1 <<< (SHIFT - 1));
  assign sum_im = i_sin_3 + q_cos_3 + (29'sd1 <<< (SHIFT - 1));
  assign y_re   = DW'(sum_re >>> SHIFT);
  assign y_im   = DW'(sum_im >>> SHIFT);

  function automatic logic [9:0] bitrev10(input logic [9:0] value);
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      bitrev10[bit_index] = value[9 - bit_index];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_we   <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_we   <= valid_3;
      out_last <= valid_3 && (n_3 == 10'd1023);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_3) begin
      out_buf   <= buf_3;
      out_addr  <= bitrev10(n_3);
      out_wdata <= {16'(y_im), 16'(y_re)};
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The phase accumulators need every symbol in sample order
  // verilator lint_off SYNCASYNCNET
  a_sample_order: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid && !first_sample |-> in_n == n_1 + 10'd1);

  a_no_wrap: assert property (@(posedge clk) disable iff (!rst_n)
    valid_3 |-> sum_re[SUM_MSB:SHIFT + DW - 1] inside {'0, '1}
             && sum_im[SUM_MSB:SHIFT + DW - 1] inside {'0, '1});
  // verilator lint_on SYNCASYNCNET

endmodule
