// ----------------------------------------------------------------------------
// accum.sv   read-add-write into the up and down accumulator banks
// ----------------------------------------------------------------------------

module accum #(
  parameter int DATA_WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  rot_valid,
  input  logic [9:0]            rot_k,
  input  logic [DATA_WIDTH-1:0] rot_re,
  input  logic [DATA_WIDTH-1:0] rot_im,
  input  logic                  rot_up,
  input  logic                  rot_first,
  input  logic                  rot_last,

  input  logic                  pk_rd,
  input  logic [8:0]            pk_row,
  output logic                  pk_valid,
  output logic [63:0]           pk_up0,
  output logic [63:0]           pk_up1,
  output logic [63:0]           pk_dn0,
  output logic [63:0]           pk_dn1,

  output logic                  acc_done,

  output logic [3:0]            acc_en,
  output logic [3:0]            acc_we,
  output logic [3:0][8:0]       acc_addr,
  output logic [3:0][63:0]      acc_wdata,
  input  logic [3:0][63:0]      acc_rdata
);

  // --------------------------------------------------------------------------
  // Bin pipeline
  // --------------------------------------------------------------------------

  // Bank index 0 up_b0, 1 up_b1, 2 dn_b0, 3 dn_b1. A bin entering in cycle t
  // is read in t+1, its word returns in t+3 and the sum is written in t+4.
  logic [1:0] bank;

  assign bank = {~rot_up, rot_k[9]};

  logic [3:1]            stage_valid;
  logic [3:1]            stage_first;
  logic [3:1]            stage_last;
  logic [1:0]            stage_bank [1:3];
  logic [8:0]            stage_row  [1:3];
  logic [DATA_WIDTH-1:0] stage_re   [1:3];
  logic [DATA_WIDTH-1:0] stage_im   [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last  <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], rot_valid};
      stage_last  <= {stage_last[2:1], rot_valid & rot_last};
    end
  end

  always_ff @(posedge clk) begin
    stage_first   <= {stage_first[2:1], rot_first};
    stage_bank[1] <= bank;
    stage_row[1]  <= rot_k[8:0];
    stage_re[1]   <= rot_re;
    stage_im[1]   <= rot_im;
    for (int s = 2; s <= 3; s++) begin
      stage_bank[s] <= stage_bank[s-1];
      stage_row[s]  <= stage_row[s-1];
      stage_re[s]   <= stage_re[s-1];
      stage_im[s]   <= stage_im[s-1];
    end
  end

  // --------------------------------------------------------------------------
  // Add
  // --------------------------------------------------------------------------

  // The first pair writes the bin alone, so its bank is never read
  logic [63:0]        stored;
  logic signed [31:0] stored_re;
  logic signed [31:0] stored_im;
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;

  assign stored    = acc_rdata[stage_bank[3]];
  assign stored_re = stage_first[3] ? 32'sd0 : $signed(stored[31:0]);
  assign stored_im = stage_first[3] ? 32'sd0 : $signed(stored[63:32]);
  assign sum_re    = stored_re + 32'($signed(stage_re[3]));
  assign sum_im    = stored_im + 32'($signed(stage_im[3]));

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------

  logic [3:0]      read_request;
  logic [3:0]      write_request;
  logic [3:0]      enable;
  logic [3:0]      write_enable;
  logic [3:0][8:0] address;
  logic [63:0]     write_data;
  logic            done;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_request[b]  = rot_valid && !rot_first && bank == 2'(b);
      write_request[b] = stage_valid[3] && stage_bank[3] == 2'(b);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable       <= '0;
      write_enable <= '0;
      done         <= 1'b0;
    end else begin
      enable       <= read_request | write_request;
      write_enable <= write_request;
      done         <= stage_valid[3] & stage_last[3];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (read_request[b]) begin
        address[b] <= rot_k[8:0];
      end else if (write_request[b]) begin
        address[b] <= stage_row[3];
      end
    end
    if (stage_valid[3]) begin
      write_data <= {sum_im, sum_re};
    end
  end

  // The peak unit reads only while no bins are in flight, and its row and
  // read strobe come from its own registers, so one mux level is added here
  // to meet the two-cycle read latency of its port.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      acc_en[b]    = enable[b] | pk_rd;
      acc_we[b]    = write_enable[b];
      acc_addr[b]  = pk_rd ? pk_row : address[b];
      acc_wdata[b] = write_data;
    end
  end

  assign acc_done = done;

  // --------------------------------------------------------------------------
  // Peak read port
  // --------------------------------------------------------------------------

  logic [1:0] peak_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_pending <= '0;
    end else begin
      peak_pending <= {peak_pending[0], pk_rd};
    end
  end

  assign pk_valid = peak_pending[1];
  assign pk_up0   = acc_rdata[0];
  assign pk_up1   = acc_rdata[1];
  assign pk_dn0   = acc_rdata[2];
  assign pk_dn1   = acc_rdata[3];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // verilator lint_off SYNCASYNCNET
  logic [3:0] bank_read;
  logic [3:0] bank_write;

  assign bank_read  = enable & ~write_enable;
  assign bank_write = enable & write_enable;

  for (genvar b = 0; b < 4; b++) begin : g_bank_check

    a_single_access: assert property (@(posedge clk) disable iff (!rst_n)
      !(read_request[b] && write_request[b]));

    a_read_alternates: assert property (@(posedge clk) disable iff (!rst_n)
      bank_read[b] |=> !bank_read[b]);

    a_write_alternates: assert property (@(posedge clk) disable iff (!rst_n)
      bank_write[b] |=> !bank_write[b]);

    a_update_in_time: assert property (@(posedge clk) disable iff (!rst_n)
      $past(rst_n && bank_read[b], 3) |-> bank_write[b] && address[b] == $past(address[b], 3));

    a_read_used: assert property (@(posedge clk) disable iff (!rst_n)
      $past(rst_n && bank_read[b], 2) |-> stage_valid[3] && !stage_first[3] && stage_bank[3] == 2'(b));

  end

  a_peak_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    pk_rd |-> !rot_valid && stage_valid == '0 && enable == '0);

  a_sum_real_range: assert property (@(posedge clk) disable iff (!rst_n)
    stage_valid[3] |-> 33'(stored_re) + 33'($signed(stage_re[3])) == 33'(sum_re));

  a_sum_imaginary_range: assert property (@(posedge clk) disable iff (!rst_n)
    stage_valid[3] |-> 33'(stored_im) + 33'($signed(stage_im[3])) == 33'(sum_im));
  // verilator lint_on SYNCASYNCNET

endmodule
