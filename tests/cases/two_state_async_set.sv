`timescale 1ns/1ps
primitive async_set_flop (q, clock, data, set_n);
  output q;
  reg q;
  input clock, data, set_n;
  table
    ?      ?    0      : ? : 1;
    (01)   0    1      : ? : 0;
    (01)   1    1      : ? : 1;
    (x1)   ?    1      : ? : -;
    (?0)   ?    1      : ? : -;
    ?      *    1      : ? : -;
  endtable
endprimitive

module two_state_async_set_tb;
  reg clock = 0;
  wire q;
  reg late_set_n = 1;

  async_set_flop flop (q, clock, 1'b0, late_set_n);

  integer edges = 0;
  always @(posedge clock) begin
    edges = edges + 1;
    if (edges == 2) late_set_n = #0 1'b0;
  end

  initial begin
    #1 clock = 1;
    #1 clock = 0;
    #1 clock = 1;
    #0.5;
    if (q === 1'b1) $display("ASYNC SET PASS q=%b", q);
    else $display("ASYNC SET FAIL q=%b", q);
    $finish;
  end
endmodule
