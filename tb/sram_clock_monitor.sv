`timescale 1ns/1ps

// Edge counter at the clock pin of one SRAM macro, for the project's own test of the derivative's
// SRAM clock gates (make sim-b8-idle-gates). It is bound to every macro model, so it sees the gate's
// output in the RTL and in a netlist alike. It counts the rising edges over the run and those inside
// the bench's idle window, and prints both at the end of the run, with its instance path; the make
// target judges the lines.
module sram_clock_monitor (
  input logic clk
);

  longint edges = 0;
  longint idle_edges = 0;

  always @(posedge clk) begin
    edges++;
    if (perham_repl_tb.idle_window) begin
      idle_edges++;
      if (idle_edges <= 3)
        $display("IDLE EDGE %m at %0t: a clock edge at a macro with the block idle", $realtime);
    end
  end

  final $display("IDLE MONITOR %m edges %0d idle_edges %0d", edges, idle_edges);

endmodule

bind fakeram7_256x32 sram_clock_monitor u_clock_monitor (.clk(clk));
bind fakeram_256x64 sram_clock_monitor u_clock_monitor (.clk(clk));
bind fakeram_256x128 sram_clock_monitor u_clock_monitor (.clk(clk));
