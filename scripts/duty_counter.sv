`timescale 1ns / 1ps

module duty_counter #(
  parameter int ID = 0,
  parameter int ELEMENTS = 1,
  parameter int WIDTH = 1
) (
  input logic                clock,
  input logic [ELEMENTS-1:0] element_enable,
  input logic [WIDTH-1:0]    bit_enable,
  input logic [WIDTH-1:0]    d,
  input logic [WIDTH-1:0]    q
);

  realtime from_ns = 0;
  realtime to_ns = 0;
  longint cycles = 0;
  longint any = 0;
  longint changed = 0;
  longint loads [ELEMENTS];

  initial begin
    if (!$value$plusargs("duty_from_ns=%f", from_ns))
      from_ns = 0;
    if (!$value$plusargs("duty_to_ns=%f", to_ns))
      to_ns = 0;
    for (int e = 0; e < ELEMENTS; e++)
      loads[e] = 0;
  end

  // sampled before the edge's own update, so d is what the edge loads
  always @(posedge clock) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      cycles++;
      if (|element_enable)
        any++;
      if (|((d ^ q) & bit_enable))
        changed++;
      for (int e = 0; e < ELEMENTS; e++)
        if (element_enable[e])
          loads[e]++;
    end
  end

  final begin
    string line;
    line = $sformatf("DUTY %0d cycles %0d any %0d changed %0d elements", ID, cycles, any, changed);
    for (int e = 0; e < ELEMENTS; e++)
      line = {line, $sformatf(" %0d", loads[e])};
    $display("%s", line);
  end

endmodule
