// Credit interface: slot FIFO to the fabric clock, restart credits and the epoch.
module cm_credit (
  input  logic       clk,
  input  logic       fclk_int,
  input  logic       fab_rst_c,
  input  logic       comp_rst_f,
  input  logic       fab_rst_f,
  input  logic       comp_rst_back_c,
  input  logic       fab_rst_back_f,

  // Directory (compute clock)
  input  logic       credit_valid,
  input  logic [3:0] credit_slot,
  output logic       credit_ready,

  // Fill framing (fabric clock)
  input  logic       restart_allowed,
  output logic       epoch,
  output logic       restart_credit,

  // Credit port (fabric clock)
  output logic       crd_valid,
  output logic [7:0] crd_data
);

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  // ==== COMPUTE CLOCK ====

  logic [4:0] write_pointer_q;
  logic [4:0] write_gray_q;
  logic [4:0] write_pointer_next;
  logic [4:0] read_gray_q;
  logic [4:0] read_gray_compute;
  logic [3:0] fifo_q [16];
  logic       push;

  assign write_pointer_next = write_pointer_q + 5'd1;
  // Compare a fresh Gray code of the pointer, not the Gray register: that register starts a
  // crossing bound, and an enable that reads it would keep its multiplexer instead of a clock gate.
  assign credit_ready = to_gray(write_pointer_q) != {~read_gray_compute[4:3], read_gray_compute[2:0]};
  assign push = credit_valid & credit_ready;

  cm_sync #(
    .WIDTH (5)
  ) u_read_sync (
    .clk      (clk),
    .async_in (read_gray_q),
    .sync_out (read_gray_compute)
  );

  // The write pointer clears only once the fabric side is in reset too: on
  // a fabric reset that reaches this clock, or on a compute reset that has
  // come back from the fabric clock.
  always_ff @(posedge clk) begin
    if (fab_rst_c | comp_rst_back_c) begin
      write_pointer_q <= 5'd0;
      write_gray_q <= 5'd0;
    end else if (push) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q <= to_gray(write_pointer_next);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (push & (write_pointer_q[3:0] == 4'(i))) begin
        fifo_q[i] <= credit_slot;
      end
    end
  end

  // ==== FABRIC CLOCK ====

  logic       fabric_reset;
  logic [4:0] read_pointer_q;
  logic [4:0] read_pointer_next;
  logic [4:0] write_gray_fabric;
  logic       slot_waiting;
  logic       restart_pending_q;
  logic [3:0] restart_slot_q;
  logic       epoch_q;
  logic       credit_valid_q;
  logic [7:0] credit_data_q;
  logic       send_restart;
  logic       send_slot;
  logic       first_restart;

  // The restart waits for the fill FIFO's write pointer, which clears on a
  // fabric reset only once that reset has come back from the compute clock.
  assign fabric_reset = fab_rst_f | comp_rst_f | fab_rst_back_f;
  assign read_pointer_next = read_pointer_q + 5'd1;
  assign slot_waiting = read_gray_q != write_gray_fabric;

  cm_sync #(
    .WIDTH (5)
  ) u_write_sync (
    .clk      (fclk_int),
    .async_in (write_gray_q),
    .sync_out (write_gray_fabric)
  );

  // RESTART
  // The restart credit is sent from here and never waits in the FIFO. After
  // a compute reset it waits for the fill side to drain the packets that
  // the fabric presents. The rest follow at once, because the fabric may
  // start a packet after the first. Slot credits wait behind the restart.
  assign send_restart = restart_pending_q & (restart_allowed | (restart_slot_q != 4'd0));
  assign send_slot = ~restart_pending_q & slot_waiting;
  assign first_restart = send_restart & (restart_slot_q == 4'd0);

  always_ff @(posedge fclk_int) begin
    if (fabric_reset) begin
      read_pointer_q <= 5'd0;
      read_gray_q <= 5'd0;
    end else if (send_slot) begin
      read_pointer_q <= read_pointer_next;
      read_gray_q <= to_gray(read_pointer_next);
    end
  end

  always_ff @(posedge fclk_int) begin
    if (fabric_reset) begin
      restart_pending_q <= 1'b1;
      restart_slot_q <= 4'd0;
      credit_valid_q <= 1'b0;
    end else begin
      credit_valid_q <= send_restart | send_slot;
      if (send_restart) begin
        restart_slot_q <= restart_slot_q + 4'd1;
        if (restart_slot_q == 4'd15) begin
          restart_pending_q <= 1'b0;
        end
      end
    end
  end

  // EPOCH
  // The epoch in force toggles in the cycle in which the restart credit is
  // on the port, and the register follows at the end of that cycle. A reset
  // that masks the credit in that cycle so leaves the epoch as the fabric
  // knows it. The epoch survives a compute reset. The fill side reads the
  // register, since it takes no beat in the cycle of the restart credit.
  logic epoch_now;

  assign epoch_now = epoch_q ^ restart_credit;

  always_ff @(posedge fclk_int) begin
    if (fab_rst_f) begin
      epoch_q <= 1'b0;
    end else if (restart_credit) begin
      epoch_q <= ~epoch_q;
    end
  end

  always_ff @(posedge fclk_int) begin
    if (send_restart) begin
      credit_data_q <= {first_restart, epoch_now ^ first_restart, 2'b00, restart_slot_q};
    end else if (send_slot) begin
      credit_data_q <= {1'b0, epoch_now, 2'b00, fifo_q[read_pointer_q[3:0]]};
    end
  end

  assign crd_valid = credit_valid_q & ~fabric_reset;
  assign crd_data = credit_data_q;
  assign epoch = epoch_q;
  assign restart_credit = crd_valid & credit_data_q[7];

endmodule
