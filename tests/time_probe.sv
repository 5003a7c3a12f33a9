// Where a simulator places the bench's reset delays, and how it reads the time.
module time_probe;

  timeunit 1ns;
  timeprecision 1ps;

  real    now;
  longint product;
  longint copied;

  initial begin
    #0.4444;
    now = $realtime;
    product = longint'($realtime * 1000.0);
    copied = longint'(now * 1000.0);
    $display("probe: after #0.4444 the time is %0t ps, $realtime * 1000 reads %0d, a copy * 1000 reads %0d",
             $realtime, product, copied);
    #0.001;
    $display("probe: after #0.001 the time is %0t ps", $realtime);
    #0.003;
    $display("probe: after #0.003 the time is %0t ps", $realtime);
    #1.2345;
    now = $realtime;
    product = longint'($realtime * 1000.0);
    copied = longint'(now * 1000.0);
    $display("probe: after #1.2345 the time is %0t ps, $realtime * 1000 reads %0d, a copy * 1000 reads %0d",
             $realtime, product, copied);
    $finish;
  end

endmodule
