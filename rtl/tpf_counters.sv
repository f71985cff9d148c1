// Event counters of the core clock domain
module tpf_counters
  import tpf_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_enable,
  input  logic [COUNTERS-1:0]               event_pulse,
  output logic [COUNTERS*COUNTER_BITS-1:0]  counter_value
);

  logic [COUNTERS-1:0] event_q;
  logic                gated_clk;

  // Event pulses are registered on the ungated clock, so the gate opens from flops only.
  always_ff @(posedge clk) begin
    if (reset)
      event_q <= '0;
    else
      event_q <= event_pulse;
  end

  // root clock gate
  tpf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset | (|event_q)),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // counters
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    always_ff @(posedge gated_clk) begin
      if (reset)
        counter_value[COUNTER_BITS*k +: COUNTER_BITS] <= '0;
      else if (event_q[k])
        counter_value[COUNTER_BITS*k +: COUNTER_BITS] <= counter_value[COUNTER_BITS*k +: COUNTER_BITS] + 1'b1;
    end
  end

endmodule
