// Top-level testbench of me_transform with its switching activity recorded from time zero to a stop point.
`timescale 1ns/1ps

module idle_power_tb;

  me_transform_tb bench ();

  // ACTIVITY
  // The simulator counts SAIF durations from time zero whenever the file
  // is opened, so every run records from zero and a window is the
  // difference of two runs that stop at its two ends.
  initial begin
    string activity_file;
    if (!$value$plusargs("activity=%s", activity_file)) begin
      activity_file = "activity.saif";
    end
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
  end

  // STOP POINT
  // The stop point stays out of traced variables, so that both runs of a
  // window record the same nets.
  task automatic stop(input string point);
    int     header;
    longint cycle;
    if ($sscanf(point, "header%d", header) == 1) begin
      wait (bench.header_cycle[header] > 0);
      $display("WINDOW STOP at the header of macroblock %0d, core_clk cycle %0d, %0t", header, bench.core_cycle,
               $realtime);
    end else if ($sscanf(point, "cycle%d", cycle) == 1) begin
      wait (bench.core_cycle >= cycle);
      $display("WINDOW STOP at core_clk cycle %0d, %0t", bench.core_cycle, $realtime);
    end else begin
      $display("WINDOW FAIL stop point '%s' is neither headerN nor cycleN", point);
    end
    $finish;
  endtask

  initial begin
    string point;
    if (!$value$plusargs("stop=%s", point)) begin
      point = "";
    end
    stop(point);
  end

endmodule
