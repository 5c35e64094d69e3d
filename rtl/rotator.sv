// ----------------------------------------------------------------------------
// rotator.sv   per-bin drift rotation of the FFT output
// ----------------------------------------------------------------------------

module rotator #(
  parameter int DATA_WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  bin_valid,
  input  logic [9:0]            bin_k,
  input  logic [DATA_WIDTH-1:0] bin_re,
  input  logic [DATA_WIDTH-1:0] bin_im,
  input  logic [4:0]            bin_m,
  input  logic                  bin_last,

  input  logic [15:0]           est_f,
  input  logic [15:0]           est_t,

  output logic                  rot_valid,
  output logic [9:0]            rot_k,
  output logic [DATA_WIDTH-1:0] rot_re,
  output logic [DATA_WIDTH-1:0] rot_im,
  output logic                  rot_up,
  output logic                  rot_first,
  output logic                  rot_last
);

  localparam int PRODUCT_WIDTH = DATA_WIDTH + 16;
  localparam int SUM_WIDTH     = DATA_WIDTH + 17;

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  // Stages: 1 input, 2 phase, 3 sine and cosine, 4 products, 5 output
  logic [4:1] valid;
  logic [4:1] last;
  logic [4:1] up;
  logic [4:1] first;
  logic [9:0] index [1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      last  <= '0;
    end else begin
      valid <= {valid[3:1], bin_valid};
      last  <= {last[3:1], bin_valid & bin_last};
    end
  end

  always_ff @(posedge clk) begin
    up       <= {up[3:1], ~bin_m[0]};
    first    <= {first[3:1], bin_m < 5'd2};
    index[1] <= bin_k;
    index[2] <= index[1];
    index[3] <= index[2];
    index[4] <= index[3];
  end

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic [DATA_WIDTH-1:0] in_re;
  logic [DATA_WIDTH-1:0] in_im;
  logic [3:0]            in_pair;

  always_ff @(posedge clk) begin
    in_re   <= bin_re;
    in_im   <= bin_im;
    in_pair <= bin_m[4:1];
  end

  // --------------------------------------------------------------------------
  // Phase ramp
  // --------------------------------------------------------------------------

  // T is taken with the first bin of an exchange and held to its end, while
  // F is read for every symbol
  logic [15:0] exchange_t;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exchange_t <= '0;
    end else if (bin_valid && bin_m == 5'd0 && bin_k == 10'd0) begin
      exchange_t <= est_t;
    end
  end

  // psi = (2 floor(m/2) F + k T) mod 65536, so both products keep only 16 bits
  logic [15:0]           phase;
  logic [DATA_WIDTH-1:0] phase_re;
  logic [DATA_WIDTH-1:0] phase_im;

  always_ff @(posedge clk) begin
    phase    <= 16'({in_pair, 1'b0} * est_f) + 16'(index[1] * exchange_t);
    phase_re <= in_re;
    phase_im <= in_im;
  end

  // --------------------------------------------------------------------------
  // Sine and cosine
  // --------------------------------------------------------------------------

  logic [15:0]           cosine;
  logic [15:0]           sine;
  logic [DATA_WIDTH-1:0] table_re;
  logic [DATA_WIDTH-1:0] table_im;

  sincos u_sincos (
    .clk   (clk),
    .phase (phase),
    .cos   (cosine),
    .sin   (sine)
  );

  always_ff @(posedge clk) begin
    table_re <= phase_re;
    table_im <= phase_im;
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  logic signed [PRODUCT_WIDTH-1:0] re_cos;
  logic signed [PRODUCT_WIDTH-1:0] im_sin;
  logic signed [PRODUCT_WIDTH-1:0] im_cos;
  logic signed [PRODUCT_WIDTH-1:0] re_sin;

  always_ff @(posedge clk) begin
    re_cos <= $signed(table_re) * $signed(cosine);
    im_sin <= $signed(table_im) * $signed(sine);
    im_cos <= $signed(table_im) * $signed(cosine);
    re_sin <= $signed(table_re) * $signed(sine);
  end

  // --------------------------------------------------------------------------
  // Sums with rounding
  // --------------------------------------------------------------------------

  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;
  logic [DATA_WIDTH+1:0]       round_re;
  logic [DATA_WIDTH+1:0]       round_im;

  assign sum_re   = SUM_WIDTH'(re_cos) + SUM_WIDTH'(im_sin) + SUM_WIDTH'(1 << 14);
  assign sum_im   = SUM_WIDTH'(im_cos) - SUM_WIDTH'(re_sin) + SUM_WIDTH'(1 << 14);
  assign round_re = (DATA_WIDTH + 2)'(sum_re >>> 15);
  assign round_im = (DATA_WIDTH + 2)'(sum_im >>> 15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_valid <= 1'b0;
      rot_last  <= 1'b0;
    end else begin
      rot_valid <= valid[4];
      rot_last  <= last[4];
    end
  end

  always_ff @(posedge clk) begin
    rot_k     <= index[4];
    rot_up    <= up[4];
    rot_first <= first[4];
    rot_re    <= round_re[DATA_WIDTH-1:0];
    rot_im    <= round_im[DATA_WIDTH-1:0];
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // verilator lint_off SYNCASYNCNET
  // The phase is formed one cycle after the bin enters, so F must hold while
  // a bin sits in the input stage
  a_frequency_stable: assert property (@(posedge clk) disable iff (!rst_n)
    valid[1] |-> $stable(est_f));

  a_real_range: assert property (@(posedge clk) disable iff (!rst_n)
    valid[4] |-> round_re[DATA_WIDTH+1:DATA_WIDTH-1] inside {'0, '1});

  a_imaginary_range: assert property (@(posedge clk) disable iff (!rst_n)
    valid[4] |-> round_im[DATA_WIDTH+1:DATA_WIDTH-1] inside {'0, '1});
  // verilator lint_on SYNCASYNCNET

endmodule
