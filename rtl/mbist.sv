// ----------------------------------------------------------------------------
// mbist.sv   March C- over all memories through their BIST ports
// ----------------------------------------------------------------------------

module mbist (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  output logic             done,
  output logic [3:0]       fail_id,

  output logic [10:0]      bist_en,
  output logic [10:0]      bist_men,
  output logic [10:0]      bist_wen,
  output logic [8:0]       bist_addr,
  output logic [63:0]      bist_din,

  input  logic [5:0][31:0] buf_rdata,
  input  logic [3:0][63:0] acc_rdata,
  input  logic [31:0]      twd_rdata
);

  localparam int MEMORIES = 11;
  localparam int TWIDDLE  = 10;

  // --------------------------------------------------------------------------
  // March elements
  // --------------------------------------------------------------------------

  // Element 0 writes 0, elements 1 to 4 read then write (1 and 2 up, 3 and 4
  // down), element 5 reads 0. Each access is one cycle.
  logic       running;
  logic       select;
  logic [2:0] element;
  logic [8:0] count;
  logic       write_phase;
  logic       element_end;
  logic       read_write;

  assign read_write  = (element != 3'd0) && (element != 3'd5);
  assign element_end = (count == 9'd511) && (write_phase || !read_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      element     <= 3'd0;
      count       <= 9'd0;
      write_phase <= 1'b0;
    end else if (!running) begin
      if (start && !select) begin
        running     <= 1'b1;
        element     <= 3'd0;
        count       <= 9'd0;
        write_phase <= 1'b0;
      end
    end else begin
      write_phase <= read_write && !write_phase;
      if (write_phase || !read_write) begin
        count <= count + 9'd1;
      end
      if (element_end) begin
        element <= element + 3'd1;
        running <= element != 3'd5;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Access registers
  // --------------------------------------------------------------------------

  logic       access_write;
  logic       access_read;
  logic [8:0] access_address;
  logic       write_value;
  logic       read_value;
  logic       descending;

  assign access_write   = (element == 3'd0) || (read_write && write_phase);
  assign access_read    = !access_write;
  assign descending     = (element == 3'd3) || (element == 3'd4);
  assign access_address = descending ? ~count : count;
  assign write_value    = element[0];
  assign read_value     = (element == 3'd2) || (element == 3'd4);

  logic access_men;
  logic access_twiddle;
  logic access_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_men     <= 1'b0;
      access_twiddle <= 1'b0;
      select         <= 1'b0;
      access_one     <= 1'b0;
      bist_addr      <= 9'd0;
    end else begin
      access_men     <= running;
      access_twiddle <= running && !access_address[8];
      if (running) begin
        bist_addr  <= access_address;
        access_one <= write_value;
      end
      if (start && !running) begin
        select <= 1'b1;
      end else if (done) begin
        select <= 1'b0;
      end
    end
  end

  logic wen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wen <= 1'b0;
    end else begin
      wen <= running && access_write;
    end
  end

  assign bist_en  = {MEMORIES{select}};
  assign bist_men = {access_twiddle, {(MEMORIES - 1){access_men}}};
  assign bist_wen = {MEMORIES{wen}};
  assign bist_din = {64{access_one}};

  // --------------------------------------------------------------------------
  // Read check
  // --------------------------------------------------------------------------

  // The wrapper returns read data two cycles after the access register, so
  // the expected value and the twiddle range travel along.
  logic [2:0] check;
  logic [2:0] expect_one;
  logic [2:0] check_twiddle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check         <= 3'd0;
      expect_one    <= 3'd0;
      check_twiddle <= 3'd0;
    end else begin
      check         <= {check[1:0], running && access_read};
      expect_one    <= {expect_one[1:0], read_value};
      check_twiddle <= {check_twiddle[1:0], !access_address[8]};
    end
  end

  logic [MEMORIES-1:0] mismatch;
  logic [MEMORIES-1:0] compare;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      compare[b] = buf_rdata[b] != {32{expect_one[2]}};
    end
    for (int b = 0; b < 4; b++) begin
      compare[6 + b] = acc_rdata[b] != {64{expect_one[2]}};
    end
    compare[TWIDDLE] = check_twiddle[2] && (twd_rdata != {32{expect_one[2]}});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else if (check[2]) begin
      mismatch <= compare;
    end else begin
      mismatch <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  // The lowest memory number of the first failing read is kept
  logic [3:0] first_failing;

  always_comb begin
    first_failing = 4'd0;
    for (int b = MEMORIES - 1; b >= 0; b--) begin
      if (mismatch[b]) begin
        first_failing = 4'(b + 1);
      end
    end
  end

  logic drained;

  assign drained = select && !running && !access_men && check == 3'd0 && mismatch == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_id <= 4'd0;
      done    <= 1'b0;
    end else begin
      done <= drained && !done;
      if (start && !running && !select) begin
        fail_id <= 4'd0;
      end else if (fail_id == 4'd0) begin
        fail_id <= first_failing;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // verilator lint_off SYNCASYNCNET
  a_start_once: assert property (@(posedge clk) disable iff (!rst_n)
    start |-> !select);

  a_twiddle_range: assert property (@(posedge clk) disable iff (!rst_n)
    bist_men[TWIDDLE] |-> !bist_addr[8]);

  a_access_selected: assert property (@(posedge clk) disable iff (!rst_n)
    bist_men != '0 |-> select);
  // verilator lint_on SYNCASYNCNET

endmodule
