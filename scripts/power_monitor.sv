// Measured window and activity trace of the gate-level power runs
module power_monitor;

  timeunit 1ns;
  timeprecision 1ps;

  import "DPI-C" function void power_trace(input int open);

  // Window of the coming pix_clk edge: vector line t is sampled at edge t
  bit measured = 1'b0;
  bit tracing = 1'b0;
  longint window_cycles = 0;

  always @(negedge tcon_od_tb.pix_clk) begin
    measured = tcon_od_tb.loaded && tcon_od_tb.pix_cycle + 1 < tcon_od_tb.cycles &&
               tcon_od_tb.stimulus[tcon_od_tb.pix_cycle + 1][56];
  end

  always @(posedge tcon_od_tb.pix_clk) begin
    if (measured && !tracing) begin
      $display("POWER window_start_ns %0.3f", $realtime);
      power_trace(1);
    end
    if (!measured && tracing) begin
      $display("POWER window_end_ns %0.3f", $realtime);
      power_trace(0);
    end
    tracing = measured;
    if (measured) begin
      window_cycles++;
    end
  end

  final begin
    $display("POWER window_cycles %0d", window_cycles);
  end

endmodule

bind tcon_od_tb power_monitor u_power_monitor ();
