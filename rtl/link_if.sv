// ----------------------------------------------------------------------------
// link_if.sv   host link pads and packet framers
// ----------------------------------------------------------------------------

module link_if (
  input  logic       hclk,
  input  logic       hclk_in,
  input  logic       hclk_gated,
  input  logic       rst_n,
  input  logic       core_rst,

  input  logic [7:0] hin_data,
  input  logic       hin_valid,
  output logic       hin_ready,
  output logic [7:0] hout_data,
  output logic       hout_valid,
  input  logic       hout_ready,

  input  logic       w_full,
  output logic       w_en,
  output logic [8:0] w_data,

  input  logic       r_empty,
  output logic       r_en,
  input  logic [8:0] r_data,

  output logic       in_gate_en,
  output logic       out_gate_en
);

  localparam int BUFFER_BYTES = 26;
  localparam int SKID_LOG2    = 2;

  typedef enum logic [1:0] {
    FRAME_TYPE,
    FRAME_LENGTH,
    FRAME_PAYLOAD
  } frame_t;

  // ==========================================================================
  // Input direction
  // ==========================================================================

  // Pad registers (ungated)
  logic [7:0] in_byte;
  logic       in_valid;
  logic       ready_offered;
  logic       in_moved;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid      <= 1'b0;
      ready_offered <= 1'b0;
    end else begin
      in_valid      <= hin_valid;
      ready_offered <= hin_ready;
    end
  end

  always_ff @(posedge hclk) begin
    in_byte <= hin_data;
  end

  assign in_moved = in_valid && ready_offered;

  // Framer
  frame_t     frame;
  frame_t     frame_next;
  logic [7:0] in_remaining;
  logic [7:0] in_remaining_next;
  logic       discard;
  logic       discard_next;
  logic       forward;

  always_comb begin
    frame_next        = frame;
    in_remaining_next = in_remaining;
    if (in_moved) begin
      case (frame)
        FRAME_TYPE: begin
          frame_next = FRAME_LENGTH;
        end
        FRAME_LENGTH: begin
          in_remaining_next = in_byte;
          frame_next        = (in_byte == 8'd0) ? FRAME_TYPE : FRAME_PAYLOAD;
        end
        default: begin
          in_remaining_next = in_remaining - 8'd1;
          frame_next        = (in_remaining == 8'd1) ? FRAME_TYPE : FRAME_PAYLOAD;
        end
      endcase
    end
  end

  // Core reset seen
  // The reset is seen two edges after it reaches the first synchronizer
  // stage, which is after it came. A packet whose type byte moved at this
  // edge or the one before started after the reset and is kept. An older
  // open packet was cut, so it is dropped up to its last byte, because the
  // packet controller restarts at a type byte. This keeps a command sent
  // as hclk starts again after a core reset given while it was stopped.
  logic core_rst_before;
  logic type_forwarded;
  logic type_before;
  logic reset_seen;
  logic young;

  assign reset_seen     = core_rst && !core_rst_before;
  assign type_forwarded = forward && frame == FRAME_TYPE;
  assign young          = (in_moved && frame == FRAME_TYPE) || type_before;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      core_rst_before <= 1'b1;
      type_before     <= 1'b0;
    end else begin
      core_rst_before <= core_rst;
      type_before     <= type_forwarded;
    end
  end

  always_comb begin
    if (reset_seen)
      discard_next = (frame_next != FRAME_TYPE) && !young;
    else if (frame_next == FRAME_TYPE)
      discard_next = 1'b0;
    else
      discard_next = discard;
  end

  assign forward = in_moved && !discard && !(reset_seen && !young);

  always_ff @(posedge hclk_in or negedge rst_n) begin
    if (!rst_n) begin
      frame        <= FRAME_TYPE;
      in_remaining <= '0;
      discard      <= 1'b0;
    end else begin
      frame        <= frame_next;
      in_remaining <= in_remaining_next;
      discard      <= discard_next;
    end
  end

  // Skid buffer in front of the byte FIFO
  logic [8:0]         skid [1 << SKID_LOG2];
  logic [SKID_LOG2:0] skid_write;
  logic [SKID_LOG2:0] skid_read;
  logic [SKID_LOG2:0] skid_count;
  logic [SKID_LOG2:0] skid_count_next;
  logic               skid_pop;

  assign skid_count      = skid_write - skid_read;
  assign skid_pop        = (skid_count != '0) && !w_full && !core_rst;
  assign skid_count_next = skid_count + (SKID_LOG2 + 1)'(forward) - (SKID_LOG2 + 1)'(skid_pop);

  always_ff @(posedge hclk_in or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= '0;
      skid_read  <= '0;
    end else if (reset_seen) begin
      // only the young packet's type byte, written at the last edge, is kept
      skid_write <= skid_write + (SKID_LOG2 + 1)'(forward);
      skid_read  <= skid_write - (SKID_LOG2 + 1)'(type_before);
    end else begin
      skid_write <= skid_write + (SKID_LOG2 + 1)'(forward);
      skid_read  <= skid_read + (SKID_LOG2 + 1)'(skid_pop);
    end
  end

  always_ff @(posedge hclk_in) begin
    if (forward)
      skid[skid_write[SKID_LOG2-1:0]] <= {frame == FRAME_TYPE, in_byte};
  end

  assign w_en   = skid_pop;
  assign w_data = skid[skid_read[SKID_LOG2-1:0]];

  // The framer and skid buffer change only with a byte on the pins, a core
  // reset or a byte still held, so their gate is closed between packets
  assign in_gate_en = !rst_n || in_moved || core_rst || skid_count != '0;

  // Ready
  // A byte may already be on its way at the next edge (hin_ready high now),
  // and one more can move at the edge after, so both need a free entry.
  logic ready_next;

  assign ready_next = !core_rst
                   && (skid_count_next + (SKID_LOG2 + 1)'(hin_ready) < (SKID_LOG2 + 1)'(1 << SKID_LOG2));

  // A core reset reaches the pin flops only through ready_next and offer, at
  // an edge of hclk, so a byte moves for the host exactly when it is counted
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n)
      hin_ready <= 1'b0;
    else
      hin_ready <= ready_next;
  end

  // ==========================================================================
  // Output direction (buffer on the gated clock)
  // ==========================================================================

  logic [7:0] buffer [BUFFER_BYTES];
  logic [4:0] held;
  logic       sending;
  logic       started;
  logic       complete;
  logic       copy_pop;
  logic       out_moved;
  logic       offer;

  assign complete  = !sending && (held >= 5'd2) && ({3'd0, held - 5'd2} == buffer[1]);
  assign copy_pop  = out_gate_en && !r_empty && !core_rst && !sending && !complete;
  // hout_ready is used straight from its pad and not through a register,
  // because the byte shown after an edge depends on whether the current one
  // moved at that edge.
  assign out_moved = hout_valid && hout_ready;
  assign offer     = sending && !core_rst;

  assign r_en = copy_pop;

  // Copy and send state
  always_ff @(posedge hclk_gated or negedge rst_n) begin
    if (!rst_n) begin
      held    <= '0;
      sending <= 1'b0;
      started <= 1'b0;
    end else if (core_rst && !started && !out_moved) begin
      held    <= '0;
      sending <= 1'b0;
    end else if (sending) begin
      if (out_moved) begin
        held    <= held - 5'd1;
        started <= 1'b1;
        if (held == 5'd1) begin
          sending <= 1'b0;
          started <= 1'b0;
        end
      end
    end else if (complete) begin
      sending <= 1'b1;
    end else if (copy_pop) begin
      if (r_data[8])
        held <= 5'd1;
      else if (held != '0)
        held <= held + 5'd1;
    end
  end

  // Buffer writes and shifts
  // A type byte always restarts the copy. The buffer is reset because its
  // front byte drives hout_data while nothing is offered.
  always_ff @(posedge hclk_gated or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < BUFFER_BYTES; index++)
        buffer[index] <= '0;
    end else if (sending && out_moved) begin
      for (int index = 0; index < BUFFER_BYTES - 1; index++)
        buffer[index] <= buffer[index + 1];
    end else if (copy_pop) begin
      if (r_data[8])
        buffer[0] <= r_data[7:0];
      else if (held != '0 && held < 5'(BUFFER_BYTES))
        buffer[held] <= r_data[7:0];
    end
  end

  // Output pad registers (ungated)
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      hout_valid <= 1'b0;
      hout_data  <= '0;
    end else if (out_moved) begin
      hout_valid <= offer && (held != 5'd1);
      hout_data  <= buffer[1];
    end else if (!hout_valid) begin
      hout_valid <= offer && (held != '0);
      hout_data  <= buffer[0];
    end else if (!offer) begin
      hout_valid <= 1'b0;
    end
  end

  // Gate enable
  // The gate is open during reset, so that the copy state also takes its
  // reset at a clock edge when the reset is already low at power-up.
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n)
      out_gate_en <= 1'b1;
    else
      out_gate_en <= !r_empty || (held != '0) || sending;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // verilator lint_off SYNCASYNCNET
  a_packet_fits: assert property (@(posedge hclk) disable iff (!rst_n)
    (held >= 5'd2 && !sending) |-> buffer[1] <= 8'(BUFFER_BYTES - 2));

  a_input_gate_open: assert property (@(posedge hclk) disable iff (!rst_n)
    in_moved || forward || skid_pop || frame_next != frame || in_remaining_next != in_remaining
    || discard_next != discard || reset_seen |-> in_gate_en);

  a_skid_room: assert property (@(posedge hclk) disable iff (!rst_n)
    forward |-> skid_count < (SKID_LOG2 + 1)'(1 << SKID_LOG2) || skid_pop);

  a_send_gated: assert property (@(posedge hclk) disable iff (!rst_n)
    (sending || copy_pop) |-> out_gate_en);

  a_valid_while_sending: assert property (@(posedge hclk) disable iff (!rst_n)
    hout_valid |-> sending);
  // verilator lint_on SYNCASYNCNET

endmodule
