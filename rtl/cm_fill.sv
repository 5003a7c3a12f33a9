// Fill interface: packet framing in the fabric clock, beat FIFO and bank write requests in the compute clock.
module cm_fill (
  input  logic         clk,
  input  logic         fclk_int,
  input  logic         comp_rst_c,
  input  logic         fab_rst_c,
  input  logic         comp_rst_f,
  input  logic         fab_rst_f,
  input  logic         fab_rst_back_f,

  // Fill stream (fabric clock)
  input  logic         fill_tvalid,
  output logic         fill_tready,
  input  logic [127:0] fill_tdata,
  input  logic         fill_tlast,

  // Credit interface (fabric clock)
  input  logic         epoch,
  input  logic         restart_credit,
  output logic         restart_allowed,

  // Directory
  input  logic [15:0]  slot_valid,
  output logic         fill_done,
  output logic [3:0]   fill_done_slot,
  output logic [6:0]   fill_done_tx,
  output logic [6:0]   fill_done_ty,
  output logic [7:0]   fill_done_retire,
  output logic         fill_abort,
  output logic [3:0]   fill_abort_slot,

  // Bank writes
  output logic         fill_valid,
  output logic [2:0]   fill_bank,
  output logic [7:0]   fill_address,
  output logic [63:0]  fill_data,
  output logic         fill_urgent,
  input  logic         fill_grant
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // ==== FABRIC CLOCK ====

  logic fabric_reset;

  assign fabric_reset = fab_rst_f | comp_rst_f;

  // PORT REGISTER
  // The fill inputs arrive late in the fabric cycle, so every beat is
  // registered before its contents are judged. The beat register loads
  // whenever fill_tready is high, which keeps its enable on a flop, and
  // fill_tready rises only after a cycle with fill_tvalid high, so that the
  // register is not clocked while the fabric is quiet.
  logic         ready_q;
  logic         accept;
  logic         in_valid_q;
  logic         in_end_q;
  logic [127:0] in_data_q;
  logic         boundary_q;             // the last beat taken ended a packet

  assign fill_tready = ready_q & ~fabric_reset;
  assign accept = fill_tvalid & fill_tready;

  always_ff @(posedge fclk_int) begin
    if (fab_rst_f) begin
      in_valid_q <= 1'b0;
      boundary_q <= 1'b1;
    end else begin
      in_valid_q <= accept;
      if (accept) begin
        boundary_q <= fill_tlast;
      end
    end
  end

  always_ff @(posedge fclk_int) begin
    if (ready_q) begin
      in_end_q <= fill_tlast;
      in_data_q <= fill_tdata;
    end
  end

  // FRAMING
  // Framing is cleared by the fabric reset only, so that after a compute
  // reset alone the rest of a packet in progress is still recognized and
  // dropped up to its fill_tlast.
  logic [5:0] beat_q;                   // 0 header, 1 to 48 data, 49 past the last data beat
  logic       discard_q;                // dropping beats up to fill_tlast
  logic       open_q;                   // restart credit has been sent
  logic [5:0] beat_d;
  logic       discard_d;
  logic       push;
  logic       open_d;

  always_comb begin
    beat_d = beat_q;
    discard_d = discard_q;
    push = 1'b0;
    if (in_valid_q) begin
      if (~open_q | discard_q) begin
        beat_d = 6'd0;
        discard_d = ~in_end_q;
      end else if (beat_q == 6'd0) begin
        if (in_data_q[32] != epoch) begin
          discard_d = ~in_end_q;
        end else begin
          push = 1'b1;
          beat_d = in_end_q ? 6'd0 : 6'd1;
        end
      end else if (beat_q == 6'd49) begin
        push = in_end_q;
        beat_d = in_end_q ? 6'd0 : 6'd49;
      end else begin
        push = 1'b1;
        if (in_end_q) begin
          beat_d = 6'd0;
        end else if (beat_q == 6'd48) begin
          beat_d = 6'd49;
        end else begin
          beat_d = beat_q + 6'd1;
        end
      end
    end
  end

  assign open_d = open_q | restart_credit;

  always_ff @(posedge fclk_int) begin
    if (fab_rst_f) begin
      beat_q <= 6'd0;
      discard_q <= 1'b0;
    end else begin
      beat_q <= beat_d;
      discard_q <= discard_d;
    end
  end

  // DRAIN AFTER A COMPUTE RESET
  // After a compute reset alone, every beat is taken and dropped: the rest
  // of a packet in progress and then every packet presented at a packet
  // boundary. The restart credit goes in the first cycle in which
  // fill_tvalid is low at a boundary. After a fabric reset the fabric holds
  // no packet and no credit until the restart, so a compute reset in that
  // time needs no drain. That also holds when both resets end together,
  // since the compute reset reaches this clock two cycles later.
  logic drain_q;
  logic drain_end;
  logic credited_q;                     // a restart credit was sent since the fabric reset

  assign drain_end = drain_q & boundary_q & ~fill_tvalid;
  assign restart_allowed = ~drain_q | (boundary_q & ~fill_tvalid);

  always_ff @(posedge fclk_int) begin
    if (fab_rst_f) begin
      credited_q <= 1'b0;
    end else if (restart_credit) begin
      credited_q <= 1'b1;
    end
  end

  always_ff @(posedge fclk_int) begin
    if (fab_rst_f) begin
      drain_q <= 1'b0;
    end else if (comp_rst_f) begin
      drain_q <= credited_q;
    end else if (drain_end) begin
      drain_q <= 1'b0;
    end
  end

  // FIFO WRITE SIDE
  // The write pointer clears only once the compute side is in reset too:
  // on a compute reset that reaches this clock, or on a fabric reset that
  // has come back from the compute clock.
  logic [3:0]   write_pointer_q;
  logic [3:0]   write_gray_q;
  logic [3:0]   write_pointer_next;
  logic [128:0] fifo_q [8];             // {end of packet, beat}
  logic [3:0]   read_gray_q;
  logic [3:0]   read_gray_fabric;
  logic [3:0]   held;
  logic [4:0]   held_after;

  assign write_pointer_next = write_pointer_q + 4'd1;

  always_ff @(posedge fclk_int) begin
    if (comp_rst_f | fab_rst_back_f) begin
      write_pointer_q <= 4'd0;
      write_gray_q <= 4'd0;
    end else if (push) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q <= to_gray(write_pointer_next);
    end
  end

  always_ff @(posedge fclk_int) begin
    for (int i = 0; i < 8; i++) begin
      if (push & (write_pointer_q[2:0] == 3'(i))) begin
        fifo_q[i] <= {in_end_q, in_data_q};
      end
    end
  end

  cm_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk      (fclk_int),
    .async_in (read_gray_q),
    .sync_out (read_gray_fabric)
  );

  // READY
  // A beat taken now may be pushed two edges later, so ready for the next
  // cycle needs room for the beat register and one more beat. While
  // draining, ready falls only with the restart. Both choices are made
  // ahead of fill_tvalid, which arrives late.
  logic ready_d;
  logic ready_open;
  logic ready_if_accept;
  logic ready_if_idle;

  assign held = write_pointer_q - from_gray(read_gray_fabric);
  assign held_after = {1'b0, held} + {4'd0, in_valid_q};
  assign ready_if_accept = held_after <= 5'd6;
  assign ready_if_idle = held_after <= 5'd7;
  assign ready_open = open_d & (accept ? ready_if_accept : ready_if_idle);
  assign ready_d = drain_q ? ~drain_end : ready_open & fill_tvalid;

  always_ff @(posedge fclk_int) begin
    if (fab_rst_f) begin
      open_q <= 1'b0;
      ready_q <= 1'b0;
    end else if (comp_rst_f) begin
      open_q <= 1'b0;
      ready_q <= credited_q;
    end else begin
      open_q <= open_d;
      ready_q <= ready_d;
    end
  end

  // ==== COMPUTE CLOCK ====

  logic compute_reset;

  assign compute_reset = comp_rst_c | fab_rst_c;

  // FIFO READ SIDE
  logic [3:0]   read_pointer_q;
  logic [3:0]   read_pointer_next;
  logic [3:0]   write_gray_compute;
  logic         head_valid;
  logic [128:0] head;
  logic         head_end;
  logic         pop;

  cm_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk      (clk),
    .async_in (write_gray_q),
    .sync_out (write_gray_compute)
  );

  // Compare a fresh Gray code of the pointer, not the Gray register: that register starts a
  // crossing bound, and an enable that reads it would keep its multiplexer instead of a clock gate.
  assign head_valid = to_gray(read_pointer_q) != write_gray_compute;
  assign head = fifo_q[read_pointer_q[2:0]];
  assign head_end = head[128];
  assign read_pointer_next = read_pointer_q + 4'd1;

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      read_pointer_q <= 4'd0;
      read_gray_q <= 4'd0;
    end else if (pop) begin
      read_pointer_q <= read_pointer_next;
      read_gray_q <= to_gray(read_pointer_next);
    end
  end

  // PACKET STATE
  logic [5:0] count_q;                  // 0 header, 1 to 48 data, 49 past the last data beat
  logic       half_q;                   // upper word of the beat
  logic       drop_q;                   // header named a valid slot
  logic [3:0] slot_q;
  logic [6:0] tx_q;
  logic [6:0] ty_q;
  logic [7:0] retire_q;
  logic [3:0] wait_q;
  logic       done_q;
  logic       abort_q;
  logic [3:0] abort_slot_q;

  logic       at_header;
  logic       final_beat;
  logic       overrun;
  logic       bad_end;
  logic       write_beat;
  logic       granted;
  logic       header_taken;
  logic       header_slot_valid;
  logic       abort_d;
  logic [3:0] abort_slot_d;
  logic       done_d;
  logic [5:0] count_d;                  // count after a pop

  // Every data beat up to beat 48 is written, also the last beat of a
  // packet that ends early or late: such a packet leaves its slot invalid,
  // so the words do no harm, and the write request needs no look at the
  // beat's end flag, which comes through the crossing.
  assign at_header = count_q == 6'd0;
  assign final_beat = count_q == 6'd48;
  assign overrun = count_q == 6'd49;
  assign bad_end = head_end & ~final_beat;
  assign write_beat = ~at_header & ~overrun;
  assign fill_valid = head_valid & write_beat & ~drop_q;
  assign granted = fill_valid & fill_grant;

  // The grant comes late from TC, so it only picks between pops prepared
  // without it.
  logic pop_now;
  logic pop_on_grant;

  assign pop_now = head_valid & (~write_beat | drop_q);
  assign pop_on_grant = fill_valid & half_q;
  assign pop = pop_now | (pop_on_grant & fill_grant);
  assign header_taken = pop_now & at_header & ~head_end;

  // The slot of a fill that completed in the last cycle is not valid in
  // the directory yet, but counts as valid here.
  assign header_slot_valid = slot_valid[head[3:0]] | (done_q & (slot_q == head[3:0]));

  // A packet ended early returns its credit, unless its slot was valid.
  assign abort_d = pop & bad_end & (at_header ? ~header_slot_valid : ~drop_q);
  assign abort_slot_d = at_header ? head[3:0] : slot_q;
  assign done_d = pop & final_beat & head_end & ~drop_q;

  always_comb begin
    if (bad_end) begin
      count_d = 6'd0;
    end else if (at_header) begin
      count_d = 6'd1;
    end else if (overrun | (final_beat & ~head_end)) begin
      count_d = 6'd49;
    end else if (final_beat) begin
      count_d = 6'd0;
    end else begin
      count_d = count_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      count_q <= 6'd0;
      half_q <= 1'b0;
      drop_q <= 1'b0;
      wait_q <= 4'd0;
      done_q <= 1'b0;
      abort_q <= 1'b0;
    end else begin
      if (pop) begin
        count_q <= count_d;
      end
      done_q <= done_d;
      abort_q <= abort_d;
      if (granted) begin
        half_q <= ~half_q;
      end
      if (header_taken) begin
        drop_q <= header_slot_valid;
      end
      if (fill_valid & ~fill_grant) begin
        wait_q <= wait_q + {3'd0, ~wait_q[3]};
      end else if (|wait_q) begin
        wait_q <= 4'd0;
      end
    end
  end

  // Loaded with every header, also one that ends its packet, so that the
  // end flag from the crossing stays off the enable. The next header
  // reloads them before they are read.
  always_ff @(posedge clk) begin
    if (head_valid & at_header) begin
      slot_q <= head[3:0];
      tx_q <= head[14:8];
      ty_q <= head[22:16];
      retire_q <= head[31:24];
    end
  end

  // Loaded with every beat, so that the end flag of the beat, which comes
  // through the crossing, stays off the enable.
  always_ff @(posedge clk) begin
    if (head_valid) begin
      abort_slot_q <= abort_slot_d;
    end
  end

  // BANK WORD
  // Data beat 2l + h of a field carries line l, words 2h and 2h + 1.
  logic [5:0] beat_index;
  logic [2:0] line;
  logic [1:0] word;

  assign beat_index = count_q - 6'd1;
  assign line = beat_index[3:1];
  assign word = {beat_index[0], half_q};

  always_comb begin
    if (beat_index[5:4] == 2'd0) begin
      fill_bank = {1'b0, line[1:0]};
      fill_address = {1'b0, slot_q, line[2], word};
    end else begin
      fill_bank = {1'b1, beat_index[5], line[0]};
      fill_address = {slot_q, line[2:1], word};
    end
  end

  assign fill_data = half_q ? head[127:64] : head[63:0];
  assign fill_urgent = wait_q[3];

  assign fill_done = done_q;
  assign fill_done_slot = slot_q;
  assign fill_done_tx = tx_q;
  assign fill_done_ty = ty_q;
  assign fill_done_retire = retire_q;
  assign fill_abort = abort_q;
  assign fill_abort_slot = abort_slot_q;

endmodule
