// Logic that the output range adds to the routed netlist of release 1.0, with ports on the nets that it joins.
module cm_clip_eco (
  input  logic       clk,
  input  logic       rst,

  // RELEASE REGISTERS, BY THEIR INVERTED OUTPUTS
  input  logic       q_rptr_n,
  input  logic [3:0] entry0_op_n,
  input  logic [7:0] entry0_addr_n,
  input  logic [3:0] entry1_op_n,
  input  logic [7:0] entry1_addr_n,
  input  logic       cd_valid_n,
  input  logic       cd_pic_write_n,
  input  logic [4:0] cd_addr_n,
  input  logic [9:0] cd_data_low_n,         // cd_data_q[9:0]
  input  logic [9:0] cd_data_high_n,        // cd_data_q[25:16]
  input  logic       drained_n,             // u_agen.drained_q
  input  logic [9:0] h2_sample_n,           // u_hfilter.h2_data[9:0]

  // DECODE
  input  logic       head_pic_write,        // next state of cd_pic_write_q in release 1.0
  output logic       pic_write_next,

  // OUTPUT RANGE
  output logic [9:0] sample_clipped_n
);

  // DECODE
  // Release 1.0 drops a write to 0x09 at once. It now waits for the filters to drain, as a picture write does.
  logic [3:0] head_op;
  logic [7:0] head_addr;

  assign head_op = q_rptr_n ? ~entry0_op_n : ~entry1_op_n;
  assign head_addr = q_rptr_n ? ~entry0_addr_n : ~entry1_addr_n;
  assign pic_write_next = head_pic_write | ((head_op == 4'd2) & (head_addr == 8'h09));

  // CLIP
  logic       clip_write;
  logic [9:0] clip_low_q;
  logic [9:0] clip_high_q;

  assign clip_write = ~cd_valid_n & ~cd_pic_write_n & ~drained_n & (~cd_addr_n == 5'd9);

  always_ff @(posedge clk) begin
    if (rst) begin
      clip_low_q <= 10'd0;
      clip_high_q <= 10'd1023;
    end else if (clip_write) begin
      clip_low_q <= ~cd_data_low_n;
      clip_high_q <= ~cd_data_high_n;
    end
  end

  // LIMIT
  logic [9:0] sample;
  logic [9:0] sample_below_high;
  logic [9:0] sample_clipped;

  assign sample = ~h2_sample_n;
  assign sample_below_high = (sample > clip_high_q) ? clip_high_q : sample;
  assign sample_clipped = (sample_below_high < clip_low_q) ? clip_low_q : sample_below_high;
  assign sample_clipped_n = ~sample_clipped;

endmodule
