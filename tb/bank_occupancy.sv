`timescale 1ns/1ps

module bank_occupancy #(
  parameter int BANK = 0
) (
  input logic       clk,
  input logic       rst,
  input logic [3:0] queue_count,
  input logic [2:0] value_count
);

  longint queue_cycles [16];
  longint value_cycles [8];
  longint sampled = 0;
  int queue_peak = 0;
  int value_peak = 0;

  initial begin
    foreach (queue_cycles[level]) queue_cycles[level] = 0;
    foreach (value_cycles[level]) value_cycles[level] = 0;
  end

  // levels before the edge, in every cycle out of reset
  always @(posedge clk) begin
    if (rst === 1'b0 && !$isunknown({queue_count, value_count})) begin
      sampled++;
      queue_cycles[queue_count]++;
      value_cycles[value_count]++;
      if (queue_count > queue_peak) queue_peak = queue_count;
      if (value_count > value_peak) value_peak = value_count;
    end
  end

  final begin
    string queue_text;
    string value_text;
    queue_text = "";
    value_text = "";
    for (int level = 0; level <= queue_peak; level++)
      queue_text = {queue_text, $sformatf(" %0d", queue_cycles[level])};
    for (int level = 0; level <= value_peak; level++)
      value_text = {value_text, $sformatf(" %0d", value_cycles[level])};
    $display("OCCUPANCY bank %0d cycles %0d queue_count 0..%0d:%s", BANK, sampled, queue_peak, queue_text);
    $display("OCCUPANCY bank %0d cycles %0d value_count 0..%0d:%s", BANK, sampled, value_peak, value_text);
  end

endmodule

bind count_bank bank_occupancy #(.BANK(BANK)) u_occupancy (
  .clk(clk),
  .rst(rst),
  .queue_count(queue_count),
  .value_count(value_count)
);
