module gate_duty (
  input logic clk,
  input logic enable
);

  real    from_ns;
  real    to_ns;
  longint cycles;
  longint open_cycles;

  initial begin
    cycles      = 0;
    open_cycles = 0;
    if (!$value$plusargs("duty_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("duty_to_ns=%f", to_ns)) to_ns = 1.0e12;
  end

  always @(posedge clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      cycles = cycles + 1;
      if (enable) open_cycles = open_cycles + 1;
    end
  end

  final $display("DUTY %m %0d %0d", open_cycles, cycles);

endmodule

bind ris_clock_gate gate_duty u_duty (
  .clk   (clk),
  .enable(enable)
);
