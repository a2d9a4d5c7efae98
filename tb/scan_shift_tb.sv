`timescale 1ns/1ps

`ifndef REPL_TOP
`define REPL_TOP perham_repl
`endif

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_NS = 5.0;

  // both clocks run at the shift rate, in phase
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire desc_ready;
  wire copy_valid;
  wire [127:0] copy_data;
  wire dec_ready;
  wire free_valid;
  wire [11:0] free_ptr;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  `REPL_TOP dut (
    .core_clk(clk),
    .core_rst_n(1'b1),
    .desc_valid(1'b0),
    .desc_data(96'd0),
    .desc_ready(desc_ready),
    .copy_valid(copy_valid),
    .copy_data(copy_data),
    .copy_ready(1'b0),
    .credit_valid(1'b0),
    .credit_queue(7'd0),
    .credit_segments(8'd0),
    .dec_valid(1'b0),
    .dec_ptr(12'd0),
    .dec_ready(dec_ready),
    .free_valid(free_valid),
    .free_ptr(free_ptr),
    .free_ready(1'b0),
    .apb_clk(clk),
    .apb_rst_n(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_NS) clk = ~clk;

  int cycles = 256;
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];
  int failures = 0;

  // expected length and polarity of a chain, from the netlist
  function automatic bit expected(int chain, output int length, output int polarity);
    string text;
    if (!$value$plusargs($sformatf("chain%0d=%%s", chain), text)) return 0;
    return $sscanf(text, "%d:%d", length, polarity) == 2;
  endfunction

  // out[k], sampled after k rising edges, must equal in[k - length] up to the polarity
  task automatic judge(int chain);
    int length = -1;
    int polarity = 0;
    int checked = 0;
    int mismatches = 0;
    int want_length;
    int want_polarity;
    bit verdict;

    for (int k = 0; k < cycles; k++) begin
      if (!$isunknown(seen[chain][k])) begin
        length = k;
        break;
      end
    end

    if (length >= 0 && length < cycles) begin
      polarity = seen[chain][length] ^ sent[chain][0];
      for (int k = length; k < cycles; k++) begin
        checked++;
        if (seen[chain][k] !== (sent[chain][k - length] ^ polarity)) mismatches++;
      end
    end

    verdict = length >= 0 && checked >= 64 && mismatches == 0;
    if (expected(chain, want_length, want_polarity)) begin
      verdict &= length == want_length && polarity == want_polarity;
    end else begin
      want_length = -1;
      want_polarity = -1;
    end

    $display("CHAIN %0d length %0d polarity %0d expected %0d:%0d checked %0d mismatches %0d %s",
      chain, length, polarity, want_length, want_polarity, checked, mismatches, verdict ? "PASS" : "FAIL");
    if (!verdict) failures++;
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));

    // shift one random stream into every chain
    for (int k = 0; k < cycles; k++) begin
      if (k > 0) @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit value = 1'($urandom_range(1));
        seen[chain].push_back(scan_out[chain]);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) judge(chain);
    if (failures != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan chains broken");
    end
    else $display("SCAN PASS");
    $finish;
  end

endmodule
