// ----------------------------------------------------------------------------
// gusty_core.sv   core units, memories, clock gates and crossings
// ----------------------------------------------------------------------------

module gusty_core #(
  parameter int DATA_WIDTH = 14
) (
  input  logic        clk,
  input  logic        hclk,
  input  logic        smp_clk,
  input  logic        rst_n,
  input  logic        hrst_n,
  input  logic        smp_rst_n,
  input  logic        test_mode,
  // The scan ports are joined when the chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [11:0] smp_data,
  input  logic        smp_trig,
  input  logic [7:0]  hin_data,
  input  logic        hin_valid,
  output logic        hin_ready,
  output logic [7:0]  hout_data,
  output logic        hout_valid,
  input  logic        hout_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  localparam int DW = DATA_WIDTH;

  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;

  // The link and sample resets are also data to the core's synchronizers
  // verilator lint_off SYNCASYNCNET
  logic link_rst_n;
  logic sample_rst_n;
  // verilator lint_on SYNCASYNCNET

  reset_sync u_rst_clk (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_rst_hclk (
    .clk       (hclk),
    .rst_in_n  (hrst_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n)
  );

  reset_sync u_rst_smp_clk (
    .clk       (smp_clk),
    .rst_in_n  (smp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (sample_rst_n)
  );

  // Core reset into the link and sample domains
  // A reset_sync in each domain holds the core reset until that domain's own
  // clock has run two edges, so a pulse shorter than its period or one given
  // while its clock is stopped is still seen there.
  logic core_alive_hclk;
  logic core_alive_smp;

  reset_sync u_rst_core_hclk (
    .clk       (hclk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_alive_hclk)
  );

  reset_sync u_rst_core_smp (
    .clk       (smp_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_alive_smp)
  );

  // Reset state of the other domains
  // The link and sample domains take the core reset through a second
  // synchronizer, so their logic and the host pins see it only at their own
  // clock edges.
  logic core_up_hclk;
  logic core_up_smp;

  sync_2ff u_sync_core_up_hclk (
    .clk   (hclk),
    .rst_n (link_rst_n),
    .d     (core_alive_hclk),
    .q     (core_up_hclk)
  );

  sync_2ff u_sync_core_up_smp (
    .clk   (smp_clk),
    .rst_n (sample_rst_n),
    .d     (core_alive_smp),
    .q     (core_up_smp)
  );

  // Far FIFO sides cleared
  // Each flop falls with the core reset or its own domain's reset, and rises
  // at the first edge at which its FIFO sides are held in reset. The core
  // sides wait for it, so they never restart against a stale pointer.
  logic link_clear_rst_n;
  logic sample_clear_rst_n;
  logic link_cleared;
  logic sample_cleared;

  assign link_clear_rst_n   = link_rst_n && core_alive_hclk;
  assign sample_clear_rst_n = sample_rst_n && core_alive_smp;

  always_ff @(posedge hclk or negedge link_clear_rst_n) begin
    if (!link_clear_rst_n)
      link_cleared <= 1'b0;
    else if (!core_up_hclk)
      link_cleared <= 1'b1;
  end

  always_ff @(posedge smp_clk or negedge sample_clear_rst_n) begin
    if (!sample_clear_rst_n)
      sample_cleared <= 1'b0;
    else if (!core_up_smp)
      sample_cleared <= 1'b1;
  end

  // The core counts the link as in reset until its FIFO sides are cleared
  logic link_up_clk;
  logic sample_up_clk;
  logic sample_fifo_up_clk;

  sync_2ff u_sync_link_up_clk (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (link_cleared),
    .q     (link_up_clk)
  );

  sync_2ff u_sync_sample_up_clk (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (sample_rst_n),
    .q     (sample_up_clk)
  );

  sync_2ff u_sync_sample_fifo_up_clk (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (sample_cleared),
    .q     (sample_fifo_up_clk)
  );

  // Crossing FIFO resets
  // A FIFO side is held in reset while its own domain is, and while the other
  // domain's reset has not been cleared from the far side. The other
  // domain's state comes from a scan flop, so test mode takes it out to keep
  // shifting from resetting the pointers.
  logic fifo_core_rst_n;
  logic fifo_link_rst_n;
  logic fifo_sample_clk_rst_n;
  logic fifo_sample_smp_rst_n;

  assign fifo_core_rst_n       = core_rst_n && (test_mode || link_up_clk);
  assign fifo_link_rst_n       = link_rst_n && (test_mode || core_up_hclk);
  assign fifo_sample_clk_rst_n = core_rst_n && (test_mode || sample_fifo_up_clk);
  assign fifo_sample_smp_rst_n = sample_rst_n && (test_mode || core_up_smp);

  // ==========================================================================
  // Unit clock gates
  // ==========================================================================

  logic en_mixer;
  logic en_fft;
  logic en_rotator;
  logic en_accum;
  logic en_peak;
  logic en_mbist;
  logic en_pkt;
  logic en_bufs;
  logic en_accs;
  logic en_twiddle;
  logic en_seq_data;
  logic en_seq_ctrl;
  logic en_seq_rec;
  logic smp_on;
  logic smp_on_smp;
  logic out_gate_en;
  logic in_gate_en;

  logic clk_mixer;
  logic clk_fft;
  logic clk_rotator;
  logic clk_accum;
  logic clk_peak;
  logic clk_mbist;
  logic clk_pkt;
  logic clk_bufs;
  logic clk_accs;
  logic clk_twiddle;
  logic clk_seq_data;
  logic clk_seq_ctrl;
  logic clk_seq_rec;
  logic smp_clk_gated;
  logic hclk_gated;
  logic hclk_link_in;

  clock_gate u_cg_mixer     (.clk(clk),     .en(en_mixer),    .test_en(test_mode), .gclk(clk_mixer));
  clock_gate u_cg_fft       (.clk(clk),     .en(en_fft),      .test_en(test_mode), .gclk(clk_fft));
  clock_gate u_cg_rotator   (.clk(clk),     .en(en_rotator),  .test_en(test_mode), .gclk(clk_rotator));
  clock_gate u_cg_accum     (.clk(clk),     .en(en_accum),    .test_en(test_mode), .gclk(clk_accum));
  clock_gate u_cg_peak      (.clk(clk),     .en(en_peak),     .test_en(test_mode), .gclk(clk_peak));
  clock_gate u_cg_mbist     (.clk(clk),     .en(en_mbist),    .test_en(test_mode), .gclk(clk_mbist));
  clock_gate u_cg_pkt_ctrl  (.clk(clk),     .en(en_pkt),      .test_en(test_mode), .gclk(clk_pkt));
  clock_gate u_cg_bufs      (.clk(clk),     .en(en_bufs),     .test_en(test_mode), .gclk(clk_bufs));
  clock_gate u_cg_accs      (.clk(clk),     .en(en_accs),     .test_en(test_mode), .gclk(clk_accs));
  clock_gate u_cg_twiddle   (.clk(clk),     .en(en_twiddle),  .test_en(test_mode), .gclk(clk_twiddle));
  clock_gate u_cg_seq_data  (.clk(clk),     .en(en_seq_data), .test_en(test_mode), .gclk(clk_seq_data));
  clock_gate u_cg_seq_ctrl  (.clk(clk),     .en(en_seq_ctrl), .test_en(test_mode), .gclk(clk_seq_ctrl));
  clock_gate u_cg_seq_rec   (.clk(clk),     .en(en_seq_rec),  .test_en(test_mode), .gclk(clk_seq_rec));

  // The sample port enable comes from the sequencer on clk
  sync_2ff u_sync_smp_on (
    .clk   (smp_clk),
    .rst_n (sample_rst_n),
    .d     (smp_on),
    .q     (smp_on_smp)
  );

  // The port's own enable, seen back on clk, tells the sequencer when the
  // port has stopped
  logic smp_on_seen;

  sync_2ff u_sync_smp_on_clk (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (smp_on_smp),
    .q     (smp_on_seen)
  );

  clock_gate u_cg_smp_port  (.clk(smp_clk), .en(smp_on_smp),  .test_en(test_mode), .gclk(smp_clk_gated));
  clock_gate u_cg_link_if   (.clk(hclk),    .en(out_gate_en), .test_en(test_mode), .gclk(hclk_gated));
  clock_gate u_cg_link_in   (.clk(hclk),    .en(in_gate_en),  .test_en(test_mode), .gclk(hclk_link_in));

  // ==========================================================================
  // Sample port and sample FIFO
  // ==========================================================================

  logic        sample_w_full;
  logic        sample_w_en;
  logic [56:0] sample_w_data;
  logic        smp_empty;
  logic        smp_pop;
  logic [56:0] smp_word;

  smp_port u_smp_port (
    .smp_clk       (smp_clk),
    .smp_clk_gated (smp_clk_gated),
    .rst_n         (sample_rst_n),
    .on            (smp_on_smp),
    .smp_data      (smp_data),
    .smp_trig      (smp_trig),
    .w_full        (sample_w_full),
    .w_en          (sample_w_en),
    .w_data        (sample_w_data)
  );

  async_fifo #(
    .WIDTH         (57),
    .DEPTH_LOG2    (2),
    .WRITE_FALLING (1'b1)
  ) u_sample_fifo (
    .wclk       (smp_clk),
    .wclk_store (smp_clk_gated),
    .wrst_n     (fifo_sample_smp_rst_n),
    .w_en       (sample_w_en),
    .w_data     (sample_w_data),
    .w_full     (sample_w_full),
    .rclk       (clk),
    .rrst_n     (fifo_sample_clk_rst_n),
    .r_en       (smp_pop),
    .r_data     (smp_word),
    .r_empty    (smp_empty)
  );

  // ==========================================================================
  // Host link and byte FIFOs
  // ==========================================================================

  logic       in_w_full;
  logic       in_w_en;
  logic [8:0] in_w_data;
  logic       in_empty;
  logic       in_pop;
  logic [8:0] in_data;

  logic       out_full;
  logic       out_push;
  logic [8:0] out_data;
  logic       out_r_empty;
  logic       out_r_en;
  logic [8:0] out_r_data;

  link_if u_link_if (
    .hclk        (hclk),
    .hclk_in     (hclk_link_in),
    .hclk_gated  (hclk_gated),
    .rst_n       (link_rst_n),
    .core_rst    (!core_up_hclk),
    .hin_data    (hin_data),
    .hin_valid   (hin_valid),
    .hin_ready   (hin_ready),
    .hout_data   (hout_data),
    .hout_valid  (hout_valid),
    .hout_ready  (hout_ready),
    .w_full      (in_w_full),
    .w_en        (in_w_en),
    .w_data      (in_w_data),
    .r_empty     (out_r_empty),
    .r_en        (out_r_en),
    .r_data      (out_r_data),
    .in_gate_en  (in_gate_en),
    .out_gate_en (out_gate_en)
  );

  // The input framer runs on the free hclk, so the input FIFO storage has a
  // gate of its own that passes exactly the edges that write it
  logic hclk_in_store;

  clock_gate u_cg_in_fifo (.clk(hclk), .en(in_w_en), .test_en(test_mode), .gclk(hclk_in_store));

  async_fifo #(
    .WIDTH      (9),
    .DEPTH_LOG2 (3)
  ) u_in_fifo (
    .wclk       (hclk),
    .wclk_store (hclk_in_store),
    .wrst_n     (fifo_link_rst_n),
    .w_en       (in_w_en),
    .w_data     (in_w_data),
    .w_full     (in_w_full),
    .rclk       (clk),
    .rrst_n     (fifo_core_rst_n),
    .r_en       (in_pop),
    .r_data     (in_data),
    .r_empty    (in_empty)
  );

  async_fifo #(
    .WIDTH      (9),
    .DEPTH_LOG2 (3)
  ) u_out_fifo (
    .wclk       (clk),
    .wclk_store (clk_pkt),
    .wrst_n     (fifo_core_rst_n),
    .w_en       (out_push),
    .w_data     (out_data),
    .w_full     (out_full),
    .rclk       (hclk),
    .rrst_n     (fifo_link_rst_n),
    .r_en       (out_r_en),
    .r_data     (out_r_data),
    .r_empty    (out_r_empty)
  );

  // ==========================================================================
  // Packet controller
  // ==========================================================================

  logic        cmd_start;
  logic        cmd_stop;
  logic        cmd_bist;
  logic [31:0] exch_cfg;
  logic        exch_running;
  logic        bist_running;
  logic        armed;
  logic        pkt_busy;

  logic        ev_result;
  logic [31:0] res_trig;
  logic [15:0] res_delay;
  logic        ev_overrun;
  logic        ev_aborted;
  logic        ev_bist_done;
  logic [3:0]  bist_fail_id;
  logic [15:0] symbol_cycles;

  logic [15:0] p_up;
  logic [15:0] p_dn;
  logic [15:0] freq;
  logic [15:0] tau;
  logic [31:0] mag_up;
  logic [31:0] mag_dn;

  logic        tw_we;
  logic [7:0]  tw_addr;
  logic [31:0] tw_wdata;

  pkt_ctrl u_pkt_ctrl (
    .clk           (clk_pkt),
    .rst_n         (core_rst_n),
    .in_empty      (in_empty),
    .in_data       (in_data),
    .in_pop        (in_pop),
    .out_full      (out_full),
    .out_data      (out_data),
    .out_push      (out_push),
    .link_rst      (!link_up_clk),
    .cmd_start     (cmd_start),
    .cmd_stop      (cmd_stop),
    .cmd_bist      (cmd_bist),
    .exch_cfg      (exch_cfg),
    .exch_running  (exch_running),
    .bist_running  (bist_running),
    .armed         (armed),
    .ev_result     (ev_result),
    .res_trig      (res_trig),
    .res_delay     (res_delay),
    .p_up          (p_up),
    .p_dn          (p_dn),
    .freq          (freq),
    .tau           (tau),
    .mag_up        (mag_up),
    .mag_dn        (mag_dn),
    .ev_overrun    (ev_overrun),
    .ev_aborted    (ev_aborted),
    .ev_bist_done  (ev_bist_done),
    .bist_fail_id  (bist_fail_id),
    .symbol_cycles (symbol_cycles),
    .tw_we         (tw_we),
    .tw_addr       (tw_addr),
    .tw_wdata      (tw_wdata),
    .busy          (pkt_busy)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        in_valid;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic [9:0]  in_n;
  logic        in_up;
  logic [1:0]  in_buf;
  logic        mix_we;
  logic [1:0]  mix_buf;
  logic [9:0]  mix_addr;
  logic [31:0] mix_wdata;
  logic        mix_last;

  logic        fft_start;
  logic [1:0]  fft_src;
  logic [1:0]  fft_work;
  logic [4:0]  fft_sym_m;
  logic        fft_hold_last;
  logic        fft_busy;

  logic        acc_done;
  logic        peak_start;
  logic        peak_clear;
  logic        peak_busy;
  logic        peak_done;

  logic        bist_start;
  logic        bist_done;
  logic [3:0]  bist_fail_id_in;

  seq u_seq (
    .clk             (clk),
    .clk_ctrl        (clk_seq_ctrl),
    .clk_record      (clk_seq_rec),
    .clk_data        (clk_seq_data),
    .rst_n           (core_rst_n),
    .smp_empty       (smp_empty),
    .smp_word        (smp_word),
    .smp_pop         (smp_pop),
    .smp_rst         (!sample_up_clk),
    .smp_on_seen     (smp_on_seen),
    .cmd_start       (cmd_start),
    .cmd_stop        (cmd_stop),
    .cmd_bist        (cmd_bist),
    .exch_cfg        (exch_cfg),
    .exch_running    (exch_running),
    .bist_running    (bist_running),
    .armed           (armed),
    .in_valid        (in_valid),
    .in_i            (in_i),
    .in_q            (in_q),
    .in_n            (in_n),
    .in_up           (in_up),
    .in_buf          (in_buf),
    .mix_last        (mix_last),
    .fft_start       (fft_start),
    .fft_src         (fft_src),
    .fft_work        (fft_work),
    .fft_sym_m       (fft_sym_m),
    .fft_hold_last   (fft_hold_last),
    .fft_busy        (fft_busy),
    .acc_done        (acc_done),
    .peak_start      (peak_start),
    .peak_clear      (peak_clear),
    .peak_busy       (peak_busy),
    .peak_done       (peak_done),
    .ev_result       (ev_result),
    .res_trig        (res_trig),
    .res_delay       (res_delay),
    .ev_overrun      (ev_overrun),
    .ev_aborted      (ev_aborted),
    .ev_bist_done    (ev_bist_done),
    .bist_fail_id    (bist_fail_id),
    .symbol_cycles   (symbol_cycles),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail_id_in (bist_fail_id_in),
    .en_mixer        (en_mixer),
    .en_fft          (en_fft),
    .en_rotator      (en_rotator),
    .en_accum        (en_accum),
    .en_peak         (en_peak),
    .en_mbist        (en_mbist),
    .en_pkt          (en_pkt),
    .en_bufs         (en_bufs),
    .en_accs         (en_accs),
    .en_twiddle      (en_twiddle),
    .en_data         (en_seq_data),
    .en_ctrl         (en_seq_ctrl),
    .en_record       (en_seq_rec),
    .smp_on          (smp_on),
    .pkt_busy        (pkt_busy),
    .in_nonempty     (!in_empty)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================

  mixer #(
    .DATA_WIDTH (DW)
  ) u_mixer (
    .clk       (clk_mixer),
    .rst_n     (core_rst_n),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_n      (in_n),
    .in_up     (in_up),
    .in_buf    (in_buf),
    .out_we    (mix_we),
    .out_buf   (mix_buf),
    .out_addr  (mix_addr),
    .out_wdata (mix_wdata),
    .out_last  (mix_last)
  );

  logic [5:0]       buf_en;
  logic [5:0]       buf_we;
  logic [5:0][8:0]  buf_addr;
  logic [5:0][31:0] buf_wdata;
  logic [5:0][31:0] buf_rdata;

  logic             twd_en;
  logic             twd_we;
  logic [7:0]       twd_addr;
  logic [31:0]      twd_wdata;
  logic [31:0]      twd_rdata;

  logic             bin_valid;
  logic [9:0]       bin_k;
  logic [DW-1:0]    bin_re;
  logic [DW-1:0]    bin_im;
  logic [4:0]       bin_m;
  logic             bin_last;

  fft #(
    .DATA_WIDTH (DW)
  ) u_fft (
    .clk       (clk_fft),
    .rst_n     (core_rst_n),
    .start     (fft_start),
    .src       (fft_src),
    .work      (fft_work),
    .sym_m     (fft_sym_m),
    .hold_last (fft_hold_last),
    .busy      (fft_busy),
    .mix_we    (mix_we),
    .mix_buf   (mix_buf),
    .mix_addr  (mix_addr),
    .mix_wdata (mix_wdata),
    .tw_we     (tw_we),
    .tw_addr   (tw_addr),
    .tw_wdata  (tw_wdata),
    .buf_en    (buf_en),
    .buf_we    (buf_we),
    .buf_addr  (buf_addr),
    .buf_wdata (buf_wdata),
    .buf_rdata (buf_rdata),
    .twd_en    (twd_en),
    .twd_we    (twd_we),
    .twd_addr  (twd_addr),
    .twd_wdata (twd_wdata),
    .twd_rdata (twd_rdata),
    .bin_valid (bin_valid),
    .bin_k     (bin_k),
    .bin_re    (bin_re),
    .bin_im    (bin_im),
    .bin_m     (bin_m),
    .bin_last  (bin_last)
  );

  logic [15:0]   est_f;
  logic [15:0]   est_t;
  logic          rot_valid;
  logic [9:0]    rot_k;
  logic [DW-1:0] rot_re;
  logic [DW-1:0] rot_im;
  logic          rot_up;
  logic          rot_first;
  logic          rot_last;

  rotator #(
    .DATA_WIDTH (DW)
  ) u_rotator (
    .clk       (clk_rotator),
    .rst_n     (core_rst_n),
    .bin_valid (bin_valid),
    .bin_k     (bin_k),
    .bin_re    (bin_re),
    .bin_im    (bin_im),
    .bin_m     (bin_m),
    .bin_last  (bin_last),
    .est_f     (est_f),
    .est_t     (est_t),
    .rot_valid (rot_valid),
    .rot_k     (rot_k),
    .rot_re    (rot_re),
    .rot_im    (rot_im),
    .rot_up    (rot_up),
    .rot_first (rot_first),
    .rot_last  (rot_last)
  );

  logic             pk_rd;
  logic [8:0]       pk_row;
  logic             pk_valid;
  logic [63:0]      pk_up0;
  logic [63:0]      pk_up1;
  logic [63:0]      pk_dn0;
  logic [63:0]      pk_dn1;

  logic [3:0]       acc_en;
  logic [3:0]       acc_we;
  logic [3:0][8:0]  acc_addr;
  logic [3:0][63:0] acc_wdata;
  logic [3:0][63:0] acc_rdata;

  accum #(
    .DATA_WIDTH (DW)
  ) u_accum (
    .clk       (clk_accum),
    .rst_n     (core_rst_n),
    .rot_valid (rot_valid),
    .rot_k     (rot_k),
    .rot_re    (rot_re),
    .rot_im    (rot_im),
    .rot_up    (rot_up),
    .rot_first (rot_first),
    .rot_last  (rot_last),
    .pk_rd     (pk_rd),
    .pk_row    (pk_row),
    .pk_valid  (pk_valid),
    .pk_up0    (pk_up0),
    .pk_up1    (pk_up1),
    .pk_dn0    (pk_dn0),
    .pk_dn1    (pk_dn1),
    .acc_done  (acc_done),
    .acc_en    (acc_en),
    .acc_we    (acc_we),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_rdata (acc_rdata)
  );

  peak u_peak (
    .clk      (clk_peak),
    .rst_n    (core_rst_n),
    .start    (peak_start),
    .clear    (peak_clear),
    .pk_rd    (pk_rd),
    .pk_row   (pk_row),
    .pk_valid (pk_valid),
    .pk_up0   (pk_up0),
    .pk_up1   (pk_up1),
    .pk_dn0   (pk_dn0),
    .pk_dn1   (pk_dn1),
    .busy     (peak_busy),
    .done     (peak_done),
    .p_up     (p_up),
    .p_dn     (p_dn),
    .freq     (freq),
    .tau      (tau),
    .mag_up   (mag_up),
    .mag_dn   (mag_dn),
    .est_f    (est_f),
    .est_t    (est_t)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic [10:0] bist_en;
  logic [10:0] bist_men;
  logic [10:0] bist_wen;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;

  mbist u_mbist (
    .clk       (clk_mbist),
    .rst_n     (core_rst_n),
    .start     (bist_start),
    .done      (bist_done),
    .fail_id   (bist_fail_id_in),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .buf_rdata (buf_rdata),
    .acc_rdata (acc_rdata),
    .twd_rdata (twd_rdata)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  // BIST numbers the memories 0 to 10 in the order below
  sram_512x32 u_buf0_b0 (
    .clk       (clk_bufs),
    .en        (buf_en[0]),
    .we        (buf_we[0]),
    .addr      (buf_addr[0]),
    .wdata     (buf_wdata[0]),
    .rdata     (buf_rdata[0]),
    .bist_en   (bist_en[0]),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen[0]),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  sram_512x32 u_buf0_b1 (
    .clk       (clk_bufs),
    .en        (buf_en[1]),
    .we        (buf_we[1]),
    .addr      (buf_addr[1]),
    .wdata     (buf_wdata[1]),
    .rdata     (buf_rdata[1]),
    .bist_en   (bist_en[1]),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen[1]),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  sram_512x32 u_buf1_b0 (
    .clk       (clk_bufs),
    .en        (buf_en[2]),
    .we        (buf_we[2]),
    .addr      (buf_addr[2]),
    .wdata     (buf_wdata[2]),
    .rdata     (buf_rdata[2]),
    .bist_en   (bist_en[2]),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen[2]),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  sram_512x32 u_buf1_b1 (
    .clk       (clk_bufs),
    .en        (buf_en[3]),
    .we        (buf_we[3]),
    .addr      (buf_addr[3]),
    .wdata     (buf_wdata[3]),
    .rdata     (buf_rdata[3]),
    .bist_en   (bist_en[3]),
    .bist_men  (bist_men[3]),
    .bist_wen  (bist_wen[3]),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  sram_512x32 u_buf2_b0 (
    .clk       (clk_bufs),
    .en        (buf_en[4]),
    .we        (buf_we[4]),
    .addr      (buf_addr[4]),
    .wdata     (buf_wdata[4]),
    .rdata     (buf_rdata[4]),
    .bist_en   (bist_en[4]),
    .bist_men  (bist_men[4]),
    .bist_wen  (bist_wen[4]),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  sram_512x32 u_buf2_b1 (
    .clk       (clk_bufs),
    .en        (buf_en[5]),
    .we        (buf_we[5]),
    .addr      (buf_addr[5]),
    .wdata     (buf_wdata[5]),
    .rdata     (buf_rdata[5]),
    .bist_en   (bist_en[5]),
    .bist_men  (bist_men[5]),
    .bist_wen  (bist_wen[5]),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  sram_512x64 u_acc_up_b0 (
    .clk       (clk_accs),
    .en        (acc_en[0]),
    .we        (acc_we[0]),
    .addr      (acc_addr[0]),
    .wdata     (acc_wdata[0]),
    .rdata     (acc_rdata[0]),
    .bist_en   (bist_en[6]),
    .bist_men  (bist_men[6]),
    .bist_wen  (bist_wen[6]),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_512x64 u_acc_up_b1 (
    .clk       (clk_accs),
    .en        (acc_en[1]),
    .we        (acc_we[1]),
    .addr      (acc_addr[1]),
    .wdata     (acc_wdata[1]),
    .rdata     (acc_rdata[1]),
    .bist_en   (bist_en[7]),
    .bist_men  (bist_men[7]),
    .bist_wen  (bist_wen[7]),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_512x64 u_acc_dn_b0 (
    .clk       (clk_accs),
    .en        (acc_en[2]),
    .we        (acc_we[2]),
    .addr      (acc_addr[2]),
    .wdata     (acc_wdata[2]),
    .rdata     (acc_rdata[2]),
    .bist_en   (bist_en[8]),
    .bist_men  (bist_men[8]),
    .bist_wen  (bist_wen[8]),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_512x64 u_acc_dn_b1 (
    .clk       (clk_accs),
    .en        (acc_en[3]),
    .we        (acc_we[3]),
    .addr      (acc_addr[3]),
    .wdata     (acc_wdata[3]),
    .rdata     (acc_rdata[3]),
    .bist_en   (bist_en[9]),
    .bist_men  (bist_men[9]),
    .bist_wen  (bist_wen[9]),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_256x32 u_twiddle (
    .clk       (clk_twiddle),
    .en        (twd_en),
    .we        (twd_we),
    .addr      (twd_addr),
    .wdata     (twd_wdata),
    .rdata     (twd_rdata),
    .bist_en   (bist_en[10]),
    .bist_men  (bist_men[10]),
    .bist_wen  (bist_wen[10]),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din[31:0])
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Every strobe into a gated unit and every memory access must fall in a
  // cycle whose clock edge the gate passes
  // verilator lint_off SYNCASYNCNET
  a_mixer_clocked: assert property (@(posedge clk) disable iff (!core_rst_n)
    in_valid || mix_we |-> en_mixer);

  a_fft_clocked: assert property (@(posedge clk) disable iff (!core_rst_n)
    fft_start || fft_busy || mix_we || tw_we || buf_en != '0 || twd_en |-> en_fft);

  a_rotator_clocked: assert property (@(posedge clk) disable iff (!core_rst_n)
    bin_valid || rot_valid |-> en_rotator);

  a_accum_clocked: assert property (@(posedge clk) disable iff (!core_rst_n)
    rot_valid || acc_done || pk_rd || pk_valid || acc_en != '0 |-> en_accum);

  a_peak_clocked: assert property (@(posedge clk) disable iff (!core_rst_n)
    peak_start || peak_clear || peak_busy || peak_done |-> en_peak);

  a_mbist_clocked: assert property (@(posedge clk) disable iff (!core_rst_n)
    bist_start || bist_done || bist_en != '0 |-> en_mbist);

  a_pkt_clocked: assert property (@(posedge clk) disable iff (!core_rst_n)
    ev_result || ev_overrun || ev_aborted || ev_bist_done || out_push || in_pop |-> en_pkt);

  a_buffers_clocked: assert property (@(posedge clk) disable iff (!core_rst_n)
    buf_en != '0 || bist_men[5:0] != '0 |-> en_bufs);

  a_accumulators_clocked: assert property (@(posedge clk) disable iff (!core_rst_n)
    acc_en != '0 || bist_men[9:6] != '0 |-> en_accs);

  a_twiddle_clocked: assert property (@(posedge clk) disable iff (!core_rst_n)
    twd_en || bist_men[10] |-> en_twiddle);

  // A functional access during BIST would be dropped by the macro's own mux
  a_no_access_in_bist: assert property (@(posedge clk) disable iff (!core_rst_n)
    bist_en != '0 |-> buf_en == '0 && acc_en == '0 && !twd_en);
  // verilator lint_on SYNCASYNCNET

endmodule
