`timescale 1ns/1ps

`ifndef REPL_TOP
`define REPL_TOP perham_repl
`endif

module xprop_tb;

  localparam real CORE_HALF_NS = 0.5599;
  localparam real APB_HALF_NS = 5.0;
  localparam real RESET_NS = 200.0;
  localparam real RUN_NS = 2000.0;
  localparam int OUTPUTS = 6;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // valids and readies low, every data input unknown
  wire desc_ready;
  wire copy_valid;
  wire [127:0] copy_data;
  wire dec_ready;
  wire free_valid;
  wire [11:0] free_ptr;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  `REPL_TOP dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .desc_valid(1'b0),
    .desc_data(96'bx),
    .desc_ready(desc_ready),
    .copy_valid(copy_valid),
    .copy_data(copy_data),
    .copy_ready(1'b0),
    .credit_valid(1'b0),
    .credit_queue(7'bx),
    .credit_segments(8'bx),
    .dec_valid(1'b0),
    .dec_ptr(12'bx),
    .dec_ready(dec_ready),
    .free_valid(free_valid),
    .free_ptr(free_ptr),
    .free_ready(1'b0),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'bx),
    .apb_paddr(12'bx),
    .apb_pwdata(32'bx),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(8'bx),
    .scan_out(scan_out)
  );

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #1.7;
    forever #(APB_HALF_NS) apb_clk = ~apb_clk;
  end

  wire [OUTPUTS-1:0] controls = {desc_ready, copy_valid, dec_ready, free_valid, apb_pready, apb_pslverr};
  string names [OUTPUTS] = '{"desc_ready", "copy_valid", "dec_ready", "free_valid", "apb_pready", "apb_pslverr"};
  int unknown [OUTPUTS];
  realtime first [OUTPUTS];
  bit checking = 1'b0;

  // sampled midway between the edges of each clock
  task automatic sample();
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(controls[i])) begin
        if (unknown[OUTPUTS - 1 - i] == 0) first[OUTPUTS - 1 - i] = $realtime;
        unknown[OUTPUTS - 1 - i]++;
      end
    end
  endtask

  always @(negedge core_clk) if (checking) sample();
  always @(negedge apb_clk) if (checking) sample();

  initial begin
    automatic int failures = 0;

    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    checking = 1'b1;
    #(RUN_NS);
    checking = 1'b0;

    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] != 0) begin
        failures++;
        $display("XPROP %s unknown in %0d samples, first at %0.1f ns", names[i], unknown[i], first[i]);
      end else begin
        $display("XPROP %s known", names[i]);
      end
    end
    if (failures != 0) begin
      $display("XPROP FAIL: %0d of %0d control outputs unknown after reset", failures, OUTPUTS);
      $error("control outputs unknown after reset");
    end
    else $display("XPROP PASS");
    $finish;
  end

endmodule
