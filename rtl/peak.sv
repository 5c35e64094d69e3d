// ----------------------------------------------------------------------------
// peak.sv   accumulator peak search, interpolation and estimates
// ----------------------------------------------------------------------------

module peak (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        clear,

  output logic        pk_rd,
  output logic [8:0]  pk_row,
  input  logic        pk_valid,
  input  logic [63:0] pk_up0,
  input  logic [63:0] pk_up1,
  input  logic [63:0] pk_dn0,
  input  logic [63:0] pk_dn1,

  output logic        busy,
  output logic        done,
  output logic [15:0] p_up,
  output logic [15:0] p_dn,
  output logic [15:0] freq,
  output logic [15:0] tau,
  output logic [31:0] mag_up,
  output logic [31:0] mag_dn,
  output logic [15:0] est_f,
  output logic [15:0] est_t
);

  localparam int MAG_WIDTH       = 33;
  localparam int DIVISOR_WIDTH   = MAG_WIDTH + 1;
  localparam int REMAINDER_WIDTH = MAG_WIDTH + 2;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    DRAIN,
    PREPARE,
    DIVIDE,
    PLACE
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Row reads
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_rd  <= 1'b0;
      pk_row <= '0;
    end else if (state == IDLE && start) begin
      pk_rd  <= 1'b1;
      pk_row <= '0;
    end else if (state == SCAN) begin
      pk_rd  <= pk_row != 9'd511;
      pk_row <= pk_row + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Magnitudes
  // --------------------------------------------------------------------------

  // Bank index 0 up_b0, 1 up_b1, 2 dn_b0, 3 dn_b1
  function automatic logic [MAG_WIDTH-1:0] magnitude(input logic [63:0] word);
    logic [31:0] real_part;
    logic [31:0] imaginary_part;
    real_part      = word[31:0] ^ {32{word[31]}};
    imaginary_part = word[63:32] ^ {32{word[63]}};
    magnitude      = MAG_WIDTH'(real_part) + MAG_WIDTH'(imaginary_part)
                   + MAG_WIDTH'(word[31]) + MAG_WIDTH'(word[63]);
  endfunction

  logic [3:0][63:0]     word;
  logic                 mag_valid;
  logic [8:0]           mag_row;
  logic [MAG_WIDTH-1:0] mag          [4];
  logic [MAG_WIDTH-1:0] mag_previous [4];
  logic [MAG_WIDTH-1:0] mag_first    [4];

  assign word = {pk_dn1, pk_dn0, pk_up1, pk_up0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
      mag_row   <= '0;
    end else begin
      mag_valid <= pk_valid;
      if (state == IDLE) begin
        mag_row <= '0;
      end else if (mag_valid) begin
        mag_row <= mag_row + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      mag[b] <= magnitude(word[b]);
      if (mag_valid) begin
        mag_previous[b] <= mag[b];
      end
      if (mag_valid && mag_row == 9'd0) begin
        mag_first[b] <= mag[b];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Peak and neighbours per accumulator
  // --------------------------------------------------------------------------

  // A row holds bin r in b0 and bin r + 512 in b1, so b1 wins a row only when
  // strictly larger, and a b0 bin equal to a b1 peak of an earlier row
  // replaces it. The neighbours of rows 0 and 511 wrap into the other bank,
  // into its last row (read in the same cycle) or its first row.
  logic [1:0]           row_upper;
  logic [MAG_WIDTH-1:0] row_peak  [2];
  logic [1:0]           take;
  logic [MAG_WIDTH-1:0] best      [2];
  logic [8:0]           best_row  [2];
  logic [1:0]           best_upper;
  logic [MAG_WIDTH-1:0] left      [2];
  logic [MAG_WIDTH-1:0] right     [2];
  logic [1:0]           right_due;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      row_upper[a] = mag[2*a+1] > mag[2*a];
      row_peak[a]  = row_upper[a] ? mag[2*a+1] : mag[2*a];
      take[a]      = mag_row == 9'd0
                  || row_peak[a] > best[a]
                  || row_peak[a] == best[a] && !row_upper[a] && best_upper[a];
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      if (mag_valid) begin
        if (take[a]) begin
          best[a]       <= row_peak[a];
          best_row[a]   <= mag_row;
          best_upper[a] <= row_upper[a];
          left[a]       <= mag_previous[{a[0], row_upper[a]}];
          if (mag_row == 9'd511) begin
            right[a]     <= mag_first[{a[0], ~row_upper[a]}];
            right_due[a] <= 1'b0;
          end else begin
            right_due[a] <= 1'b1;
          end
        end else begin
          if (right_due[a]) begin
            right[a]     <= mag[{a[0], best_upper[a]}];
            right_due[a] <= 1'b0;
          end
          if (mag_row == 9'd511 && best_row[a] == 9'd0) begin
            left[a] <= mag[{a[0], ~best_upper[a]}];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Interpolation
  // --------------------------------------------------------------------------

  logic                       side;
  logic [MAG_WIDTH-1:0]       centre;
  logic [MAG_WIDTH-1:0]       left_mag;
  logic [MAG_WIDTH-1:0]       right_mag;
  logic [MAG_WIDTH-1:0]       larger;
  logic [9:0]                 peak_bin;
  logic [2:0]                 step;
  logic                       negative;
  logic                       level;
  logic [9:0]                 bin;
  logic [DIVISOR_WIDTH-1:0]   divisor;
  logic [REMAINDER_WIDTH-1:0] remainder;
  logic [REMAINDER_WIDTH:0]   difference;
  logic [5:0]                 quotient;
  logic [15:0]                fraction;
  logic [15:0]                position;
  logic [15:0]                position_up;
  logic [15:0]                frequency;
  logic [15:0]                timing;

  assign centre     = best[side];
  assign left_mag   = left[side];
  assign right_mag  = right[side];
  assign larger     = left_mag > right_mag ? left_mag : right_mag;
  assign peak_bin   = {best_upper[side], best_row[side]};
  assign difference = {1'b0, remainder} - (REMAINDER_WIDTH + 1)'(divisor);

  // The neighbours never exceed the centre, so the quotient stays within 32
  // and needs no limit
  assign fraction = level    ? 16'd0
                  : negative ? -16'(quotient)
                  :            16'(quotient);
  assign position = {bin, 6'd0} + fraction;

  // Both sums take 17 bits before the halving
  assign frequency = 16'(($signed({position_up[15], position_up}) + $signed({position[15], position})) >>> 1);
  assign timing    = 16'(($signed({position[15], position}) - $signed({position_up[15], position_up})) >>> 1);

  always_ff @(posedge clk) begin
    case (state)
      DRAIN: begin
        side <= 1'b0;
      end
      PREPARE: begin
        negative  <= left_mag > right_mag;
        level     <= left_mag == right_mag;
        remainder <= REMAINDER_WIDTH'({larger, 1'b0});
        divisor   <= DIVISOR_WIDTH'(centre) + DIVISOR_WIDTH'(larger);
        bin       <= peak_bin;
        quotient  <= '0;
        step      <= '0;
      end
      DIVIDE: begin
        quotient <= {quotient[4:0], ~difference[REMAINDER_WIDTH]};
        if (difference[REMAINDER_WIDTH]) begin
          remainder <= remainder << 1;
        end else begin
          remainder <= difference[REMAINDER_WIDTH-1:0] << 1;
        end
        step <= step + 3'd1;
      end
      PLACE: begin
        position_up <= position;
        side        <= 1'b1;
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (pk_row == 9'd511) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (mag_valid && mag_row == 9'd511) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (step == 3'd5) begin
            state <= PLACE;
          end
        end
        PLACE: begin
          state <= side ? IDLE : PREPARE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // --------------------------------------------------------------------------
  // Results and estimates
  // --------------------------------------------------------------------------

  logic load;

  assign load = state == PLACE && side;

  function automatic logic [31:0] saturate(input logic [MAG_WIDTH-1:0] value);
    saturate = value[32] ? 32'hFFFF_FFFF : value[31:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done   <= 1'b0;
      p_up   <= '0;
      p_dn   <= '0;
      mag_up <= '0;
      mag_dn <= '0;
    end else begin
      done <= load;
      if (load) begin
        p_up   <= position_up;
        p_dn   <= position;
        mag_up <= saturate(best[0]);
        mag_dn <= saturate(best[1]);
      end
    end
  end

  // Clear has priority over a load in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
      tau  <= '0;
    end else if (clear) begin
      freq <= '0;
      tau  <= '0;
    end else if (load) begin
      freq <= frequency;
      tau  <= timing;
    end
  end

  assign est_f = {freq[5:0], 10'd0};
  assign est_t = tau;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // verilator lint_off SYNCASYNCNET
  a_start_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    start |-> !busy);

  a_data_while_scanning: assert property (@(posedge clk) disable iff (!rst_n)
    pk_valid |-> state == SCAN || state == DRAIN);

  a_fraction_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    state == DIVIDE && step == 3'd0 |-> remainder <= REMAINDER_WIDTH'(divisor));
  // verilator lint_on SYNCASYNCNET

endmodule
