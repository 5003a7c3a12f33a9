// Log of every transfer at the ports of carmanah_mas, one line each, for cycle-by-cycle comparison of two RTLs.
module cm_port_log (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fclk,
  input  logic         frst_n,
  input  logic         cmd_valid,
  input  logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  input  logic         fill_tvalid,
  input  logic         fill_tready,
  input  logic [127:0] fill_tdata,
  input  logic         fill_tlast,
  input  logic         crd_valid,
  input  logic [7:0]   crd_data,
  input  logic         out_valid,
  input  logic         out_ready,
  input  logic [15:0]  out_data,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  int     log_file;
  longint clk_cycle = 0;                 // rising edges of clk before this one
  longint fclk_cycle = 0;
  longint transfers = 0;

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Port, clock, cycle and data are compared. The time after @ only orders the report.
  function automatic void put(string port, string clock, longint count, string data);
    $fdisplay(log_file, "%s %s %0d %s @%0d", port, clock, count, data, now_ps());
  endfunction

  // OPEN
  // A run without a log name stops at once, so that it can never be compared as empty.
  initial begin
    string name;
    if (!$value$plusargs("port_log=%s", name))
      $fatal(1, "cm_port_log: no +port_log=FILE");
    log_file = $fopen(name, "w");
    if (log_file == 0)
      $fatal(1, "cm_port_log: cannot open %s", name);
  end

  // COMPUTE CLOCK PORTS
  // In scan test the fabric side runs on clk, so its ports are sampled there.
  always @(posedge clk) begin
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      put("cmd", "clk", clk_cycle, $sformatf("%h", cmd_data));
      transfers++;
    end
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      put("out", "clk", clk_cycle, $sformatf("%h", out_data));
      transfers++;
    end
    if (test_mode === 1'b1) begin
      if (fill_tvalid === 1'b1 && fill_tready === 1'b1) begin
        put("fill", "clk", clk_cycle, $sformatf("%b %h", fill_tlast, fill_tdata));
        transfers++;
      end
      if (crd_valid === 1'b1) begin
        put("crd", "clk", clk_cycle, $sformatf("%h", crd_data));
        transfers++;
      end
    end
    clk_cycle++;
  end

  // FABRIC CLOCK PORTS
  always @(posedge fclk) begin
    if (test_mode !== 1'b1) begin
      if (fill_tvalid === 1'b1 && fill_tready === 1'b1) begin
        put("fill", "fclk", fclk_cycle, $sformatf("%b %h", fill_tlast, fill_tdata));
        transfers++;
      end
      if (crd_valid === 1'b1) begin
        put("crd", "fclk", fclk_cycle, $sformatf("%h", crd_data));
        transfers++;
      end
    end
    fclk_cycle++;
  end

  // RESETS AND TEST PINS
  // A change is stamped with the edges of its clock seen so far.
  always @(rst_n) put("rst_n", "clk", clk_cycle, $sformatf("%b", rst_n));
  always @(frst_n) put("frst_n", "fclk", fclk_cycle, $sformatf("%b", frst_n));
  always @(test_mode) put("test_mode", "clk", clk_cycle, $sformatf("%b", test_mode));
  always @(scan_en) put("scan_en", "clk", clk_cycle, $sformatf("%b", scan_en));
  always @(scan_out) put("scan_out", "clk", clk_cycle, $sformatf("%h", scan_out));

  // CLOSE
  // The end line tells a finished log from a cut one.
  final begin
    $fdisplay(log_file, "end clk %0d fclk %0d transfers %0d @%0d", clk_cycle, fclk_cycle, transfers, now_ps());
    $fclose(log_file);
  end

endmodule

bind carmanah_mas cm_port_log u_port_log (.*);
