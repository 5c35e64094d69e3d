// ----------------------------------------------------------------------------
// async_fifo.sv   dual-clock FIFO with Gray-coded pointers
// ----------------------------------------------------------------------------

module async_fifo #(
  parameter int WIDTH         = 8,
  parameter int DEPTH_LOG2    = 2,
  parameter bit WRITE_FALLING = 1'b0
) (
  input  logic             wclk,
  input  logic             wclk_store,
  input  logic             wrst_n,
  input  logic             w_en,
  input  logic [WIDTH-1:0] w_data,
  output logic             w_full,

  input  logic             rclk,
  input  logic             rrst_n,
  input  logic             r_en,
  output logic [WIDTH-1:0] r_data,
  output logic             r_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [PW-1:0] wbin;
  logic [PW-1:0] wgray;
  logic [PW-1:0] rbin;
  logic [PW-1:0] rgray;
  logic [PW-1:0] wgray_in_r;
  logic [PW-1:0] rgray_in_w;

  logic          push;
  logic          pop;
  logic [PW-1:0] wbin_next;
  logic [PW-1:0] rbin_next;

  // Write side
  // A writer on the falling edge of its clock keeps its pointers, storage and
  // read pointer synchronizer on that edge.
  logic wclk_edge;
  logic wclk_store_edge;

  assign wclk_edge       = WRITE_FALLING ? !wclk : wclk;
  assign wclk_store_edge = WRITE_FALLING ? !wclk_store : wclk_store;

  assign push      = w_en && !w_full;
  assign wbin_next = wbin + PW'(push);

  always_ff @(posedge wclk_edge or negedge wrst_n) begin
    if (!wrst_n) begin
      wbin  <= '0;
      wgray <= '0;
    end else begin
      wbin  <= wbin_next;
      wgray <= wbin_next ^ (wbin_next >> 1);
    end
  end

  always_ff @(posedge wclk_store_edge) begin
    if (push)
      storage[wbin[DEPTH_LOG2-1:0]] <= w_data;
  end

  assign w_full = (wgray == (rgray_in_w ^ {2'b11, {(PW-2){1'b0}}}));

  // Read side
  assign pop       = r_en && !r_empty;
  assign rbin_next = rbin + PW'(pop);

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      rbin  <= '0;
      rgray <= '0;
    end else begin
      rbin  <= rbin_next;
      rgray <= rbin_next ^ (rbin_next >> 1);
    end
  end

  assign r_empty = (rgray == wgray_in_r);
  assign r_data  = storage[rbin[DEPTH_LOG2-1:0]];

  // Pointer crossings
  sync_2ff #(.WIDTH(PW)) u_sync_wptr (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (wgray),
    .q     (wgray_in_r)
  );

  sync_2ff #(.WIDTH(PW)) u_sync_rptr (
    .clk   (wclk_edge),
    .rst_n (wrst_n),
    .d     (rgray),
    .q     (rgray_in_w)
  );

endmodule
