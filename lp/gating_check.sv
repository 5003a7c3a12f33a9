// Checks of the load enables that let synthesis gate the clocks of counters, pointers and flag vectors.

// ENABLE AND HOLD
// The enable must equal its condition on every edge at which the condition is known, and the register must hold
// its value across every edge at which the enable was low.
module cm_load_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             load,
  input logic             condition,
  input logic [WIDTH-1:0] value
);

  logic             sampled = 1'b0;
  logic             load_last;
  logic [WIDTH-1:0] value_last;

  always @(posedge clk) begin
    if (!$isunknown(condition)) begin
      assert (load === condition)
        else $fatal(1, "%m: load enable %b, its condition %b", load, condition);
    end
    if (sampled && load_last === 1'b0) begin
      assert (value === value_last)
        else $fatal(1, "%m: register changed from %h to %h with its load enable low", value_last, value);
    end
    sampled <= 1'b1;
    load_last <= load;
    value_last <= value;
  end

endmodule

// COEFFICIENT TABLES
module cm_coeff_gating_check (
  input logic        clk,
  input logic        rst,
  input logic        coef_write,
  input logic        coef_axis,
  input logic        vert_written_load,
  input logic        horz_written_load,
  input logic [31:0] vert_written,
  input logic [31:0] horz_written
);

  cm_load_check #(.WIDTH(32)) u_vert_written (
    .clk       (clk),
    .load      (vert_written_load),
    .condition (rst | (coef_write & ~coef_axis)),
    .value     (vert_written)
  );

  cm_load_check #(.WIDTH(32)) u_horz_written (
    .clk       (clk),
    .load      (horz_written_load),
    .condition (rst | (coef_write & coef_axis)),
    .value     (horz_written)
  );

endmodule

// TILE DIRECTORY
module cm_tiledir_gating_check (
  input logic        clk,
  input logic        comp_rst_c,
  input logic        fab_rst_c,
  input logic        retire,
  input logic        fill_done,
  input logic        fill_abort,
  input logic        credit_valid,
  input logic        credit_ready,
  input logic        valid_load,
  input logic        pending_load,
  input logic        retired_load,
  input logic [15:0] valid_q,
  input logic [15:0] pending_q,
  input logic [15:0] retired_q
);

  logic clear;
  logic retired_any;

  assign clear = comp_rst_c | fab_rst_c;
  assign retired_any = |retired_q;

  cm_load_check #(.WIDTH(16)) u_valid (
    .clk       (clk),
    .load      (valid_load),
    .condition (clear | retired_any | fill_done),
    .value     (valid_q)
  );

  cm_load_check #(.WIDTH(16)) u_pending (
    .clk       (clk),
    .load      (pending_load),
    .condition (clear | retired_any | fill_done | fill_abort | (credit_valid & credit_ready)),
    .value     (pending_q)
  );

  cm_load_check #(.WIDTH(16)) u_retired (
    .clk       (clk),
    .load      (retired_load),
    .condition (clear | retire | retired_any),
    .value     (retired_q)
  );

endmodule

// BANK SCHEDULER
module cm_banksched_gating_check (
  input logic       clk,
  input logic       comp_rst_c,
  input logic       fab_rst_c,
  input logic       tc_valid_q,
  input logic       fill_valid,
  input logic       window_load,
  input logic       ba_load,
  input logic       ba_victim_load,
  input logic       br_read_load,
  input logic       br_victim_load,
  input logic       window_valid_q [6][2],
  input logic       older_q [6],
  input logic [7:0] ba_enable_q,
  input logic [7:0] ba_write_q,
  input logic [5:0] ba_read_q,
  input logic [5:0] ba_victim_q,
  input logic [5:0] br_read_q,
  input logic [5:0] br_victim_q
);

  logic [17:0] window_state;

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      window_state[3*g +: 3] = {older_q[g], window_valid_q[g][1], window_valid_q[g][0]};
    end
  end

  cm_load_check #(.WIDTH(18)) u_window (
    .clk       (clk),
    .load      (window_load),
    .condition (comp_rst_c | fab_rst_c | tc_valid_q),
    .value     (window_state)
  );

  cm_load_check #(.WIDTH(22)) u_ba (
    .clk       (clk),
    .load      (ba_load),
    .condition (comp_rst_c | tc_valid_q | fill_valid | (|ba_enable_q)),
    .value     ({ba_enable_q, ba_write_q, ba_read_q})
  );

  cm_load_check #(.WIDTH(6)) u_ba_victim (
    .clk       (clk),
    .load      (ba_victim_load),
    .condition (tc_valid_q),
    .value     (ba_victim_q)
  );

  cm_load_check #(.WIDTH(6)) u_br_read (
    .clk       (clk),
    .load      (br_read_load),
    .condition (comp_rst_c | (|ba_read_q) | (|br_read_q)),
    .value     (br_read_q)
  );

  cm_load_check #(.WIDTH(6)) u_br_victim (
    .clk       (clk),
    .load      (br_victim_load),
    .condition (|ba_read_q),
    .value     (br_victim_q)
  );

endmodule

// FILL INTERFACE
module cm_fill_gating_check (
  input logic       clk,
  input logic       fclk_int,
  input logic       comp_rst_c,
  input logic       fab_rst_c,
  input logic       comp_rst_f,
  input logic       fab_rst_f,
  input logic       fab_rst_back_f,
  input logic       in_valid_q,
  input logic       push,
  input logic       pop,
  input logic       fill_valid,
  input logic       beat_load,
  input logic       write_load,
  input logic       read_load,
  input logic       count_load,
  input logic       wait_load,
  input logic [5:0] beat_q,
  input logic       discard_q,
  input logic [3:0] write_pointer_q,
  input logic [3:0] write_gray_q,
  input logic [3:0] read_pointer_q,
  input logic [3:0] read_gray_q,
  input logic [5:0] count_q,
  input logic [3:0] wait_q
);

  logic compute_reset;

  assign compute_reset = comp_rst_c | fab_rst_c;

  // Fabric clock
  cm_load_check #(.WIDTH(7)) u_beat (
    .clk       (fclk_int),
    .load      (beat_load),
    .condition (fab_rst_f | in_valid_q),
    .value     ({discard_q, beat_q})
  );

  cm_load_check #(.WIDTH(8)) u_write (
    .clk       (fclk_int),
    .load      (write_load),
    .condition (comp_rst_f | fab_rst_back_f | push),
    .value     ({write_gray_q, write_pointer_q})
  );

  // Compute clock
  cm_load_check #(.WIDTH(8)) u_read (
    .clk       (clk),
    .load      (read_load),
    .condition (compute_reset | pop),
    .value     ({read_gray_q, read_pointer_q})
  );

  cm_load_check #(.WIDTH(6)) u_count (
    .clk       (clk),
    .load      (count_load),
    .condition (compute_reset | pop),
    .value     (count_q)
  );

  cm_load_check #(.WIDTH(4)) u_wait (
    .clk       (clk),
    .load      (wait_load),
    .condition (compute_reset | fill_valid | (|wait_q)),
    .value     (wait_q)
  );

endmodule

// CREDIT INTERFACE
module cm_credit_gating_check (
  input logic       clk,
  input logic       fclk_int,
  input logic       fab_rst_c,
  input logic       comp_rst_back_c,
  input logic       fab_rst_f,
  input logic       comp_rst_f,
  input logic       fab_rst_back_f,
  input logic       push,
  input logic       send_slot,
  input logic       send_restart,
  input logic       write_load,
  input logic       read_load,
  input logic       restart_load,
  input logic       credit_load,
  input logic [4:0] write_pointer_q,
  input logic [4:0] write_gray_q,
  input logic [4:0] read_pointer_q,
  input logic [4:0] read_gray_q,
  input logic [3:0] restart_slot_q,
  input logic       restart_pending_q,
  input logic [7:0] credit_data_q
);

  logic fabric_reset;

  assign fabric_reset = fab_rst_f | comp_rst_f | fab_rst_back_f;

  // Compute clock
  cm_load_check #(.WIDTH(10)) u_write (
    .clk       (clk),
    .load      (write_load),
    .condition (fab_rst_c | comp_rst_back_c | push),
    .value     ({write_gray_q, write_pointer_q})
  );

  // Fabric clock
  cm_load_check #(.WIDTH(10)) u_read (
    .clk       (fclk_int),
    .load      (read_load),
    .condition (fabric_reset | send_slot),
    .value     ({read_gray_q, read_pointer_q})
  );

  cm_load_check #(.WIDTH(5)) u_restart (
    .clk       (fclk_int),
    .load      (restart_load),
    .condition (fabric_reset | send_restart),
    .value     ({restart_pending_q, restart_slot_q})
  );

  cm_load_check #(.WIDTH(8)) u_credit_data (
    .clk       (fclk_int),
    .load      (credit_load),
    .condition (send_restart | send_slot),
    .value     (credit_data_q)
  );

endmodule

// ADDRESS GENERATOR
module cm_agen_gating_check (
  input logic       clk,
  input logic       rst,
  input logic       issue,
  input logic       oq_push,
  input logic       oq_pop,
  input logic       occ_load,
  input logic       infl_load,
  input logic [4:0] occ_q,
  input logic [4:0] infl_q
);

  cm_load_check #(.WIDTH(5)) u_occupancy (
    .clk       (clk),
    .load      (occ_load),
    .condition (rst | issue | oq_pop),
    .value     (occ_q)
  );

  cm_load_check #(.WIDTH(5)) u_in_flight (
    .clk       (clk),
    .load      (infl_load),
    .condition (rst | issue | oq_push),
    .value     (infl_q)
  );

endmodule

// BINDS
bind cm_coeff cm_coeff_gating_check u_gating_check (
  .clk               (clk),
  .rst               (rst),
  .coef_write        (coef_write),
  .coef_axis         (coef_axis),
  .vert_written_load (vert_written_load),
  .horz_written_load (horz_written_load),
  .vert_written      (vert_written),
  .horz_written      (horz_written)
);

bind cm_tiledir cm_tiledir_gating_check u_gating_check (
  .clk          (clk),
  .comp_rst_c   (comp_rst_c),
  .fab_rst_c    (fab_rst_c),
  .retire       (retire),
  .fill_done    (fill_done),
  .fill_abort   (fill_abort),
  .credit_valid (credit_valid),
  .credit_ready (credit_ready),
  .valid_load   (valid_load),
  .pending_load (pending_load),
  .retired_load (retired_load),
  .valid_q      (valid_q),
  .pending_q    (pending_q),
  .retired_q    (retired_q)
);

bind cm_banksched cm_banksched_gating_check u_gating_check (
  .clk            (clk),
  .comp_rst_c     (comp_rst_c),
  .fab_rst_c      (fab_rst_c),
  .tc_valid_q     (tc_valid_q),
  .fill_valid     (fill_valid),
  .window_load    (window_load),
  .ba_load        (ba_load),
  .ba_victim_load (ba_victim_load),
  .br_read_load   (br_read_load),
  .br_victim_load (br_victim_load),
  .window_valid_q (window_valid_q),
  .older_q        (older_q),
  .ba_enable_q    (ba_enable_q),
  .ba_write_q     (ba_write_q),
  .ba_read_q      (ba_read_q),
  .ba_victim_q    (ba_victim_q),
  .br_read_q      (br_read_q),
  .br_victim_q    (br_victim_q)
);

bind cm_fill cm_fill_gating_check u_gating_check (
  .clk             (clk),
  .fclk_int        (fclk_int),
  .comp_rst_c      (comp_rst_c),
  .fab_rst_c       (fab_rst_c),
  .comp_rst_f      (comp_rst_f),
  .fab_rst_f       (fab_rst_f),
  .fab_rst_back_f  (fab_rst_back_f),
  .in_valid_q      (in_valid_q),
  .push            (push),
  .pop             (pop),
  .fill_valid      (fill_valid),
  .beat_load       (beat_load),
  .write_load      (write_load),
  .read_load       (read_load),
  .count_load      (count_load),
  .wait_load       (wait_load),
  .beat_q          (beat_q),
  .discard_q       (discard_q),
  .write_pointer_q (write_pointer_q),
  .write_gray_q    (write_gray_q),
  .read_pointer_q  (read_pointer_q),
  .read_gray_q     (read_gray_q),
  .count_q         (count_q),
  .wait_q          (wait_q)
);

bind cm_credit cm_credit_gating_check u_gating_check (
  .clk               (clk),
  .fclk_int          (fclk_int),
  .fab_rst_c         (fab_rst_c),
  .comp_rst_back_c   (comp_rst_back_c),
  .fab_rst_f         (fab_rst_f),
  .comp_rst_f        (comp_rst_f),
  .fab_rst_back_f    (fab_rst_back_f),
  .push              (push),
  .send_slot         (send_slot),
  .send_restart      (send_restart),
  .write_load        (write_load),
  .read_load         (read_load),
  .restart_load      (restart_load),
  .credit_load       (credit_load),
  .write_pointer_q   (write_pointer_q),
  .write_gray_q      (write_gray_q),
  .read_pointer_q    (read_pointer_q),
  .read_gray_q       (read_gray_q),
  .restart_slot_q    (restart_slot_q),
  .restart_pending_q (restart_pending_q),
  .credit_data_q     (credit_data_q)
);

bind cm_agen cm_agen_gating_check u_gating_check (
  .clk       (clk),
  .rst       (rst),
  .issue     (issue),
  .oq_push   (oq_push),
  .oq_pop    (oq_pop),
  .occ_load  (occ_load),
  .infl_load (infl_load),
  .occ_q     (occ_q),
  .infl_q    (infl_q)
);
