// list memory of the derivative (entry or copy records)
// The macro's clock passes the project's clock gate, which opens in every cycle of an access and
// may open in more. The chip enable stays on the macro, and scan_en opens the gate for test.
module sram_256x64 (
  input  logic        clk,
  input  logic        clk_en,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic ram_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk(ram_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

  // Every access lies within the gate's enable: at each edge of the free clock a high chip enable
  // needs a high gate enable. An unknown chip enable, before the first reset, is not judged.
  ce_within_clk_en: assert property (@(posedge clk) !(ce === 1'b1 && clk_en !== 1'b1));

endmodule
