// Reset synchronizer with an active-high output
module tpf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic meta;

  // The two flops have no reset of their own. reset follows rst_n by two edges in both directions,
  // which the minimum reset length covers.
  always_ff @(posedge clk) begin
    meta <= ~rst_n;
    reset <= meta;
  end

endmodule
