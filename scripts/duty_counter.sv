`timescale 1ns / 1ps

module duty_counter #(
  parameter int ID = 0,
  parameter int ELEMENTS = 1,
  parameter int WIDTH = 1
) (
  input logic                clock,
  input logic [ELEMENTS-1:0] element_enable,
  input logic [WIDTH-1:0]    bit_enable,
  input logic [WIDTH-1:0]    q
);

  realtime from_ns = 0;
  realtime to_ns = 0;
  longint cycles = 0;
  longint any = 0;
  longint changed = 0;
  longint missed = 0;
  longint loads [ELEMENTS];
  logic [WIDTH-1:0] last_q;
  logic [WIDTH-1:0] last_enable;
  bit last_counted = 0;

  initial begin
    if (!$value$plusargs("duty_from_ns=%f", from_ns))
      from_ns = 0;
    if (!$value$plusargs("duty_to_ns=%f", to_ns))
      to_ns = 0;
    for (int e = 0; e < ELEMENTS; e++)
      loads[e] = 0;
  end

  // q is sampled ahead of this edge's update, so it shows what the previous edge loaded;
  // comparing it with the sample before judges that edge against its own enable, also
  // behind a clock gate where d is not held
  always @(posedge clock) begin
    bit counted;

    counted = $realtime >= from_ns && $realtime < to_ns;
    if (last_counted) begin
      if (|((q ^ last_q) & last_enable))
        changed++;
      if (|((q ^ last_q) & ~last_enable))
        missed++;
    end
    if (counted) begin
      cycles++;
      if (|element_enable)
        any++;
      for (int e = 0; e < ELEMENTS; e++)
        if (element_enable[e])
          loads[e]++;
    end
    last_q = q;
    last_enable = bit_enable;
    last_counted = counted;
  end

  final begin
    string line;
    line = $sformatf("DUTY %0d cycles %0d any %0d changed %0d missed %0d elements", ID, cycles,
                     any, changed, missed);
    for (int e = 0; e < ELEMENTS; e++)
      line = {line, $sformatf(" %0d", loads[e])};
    $display("%s", line);
  end

endmodule
