// Behavioural model of the ICGx2_ASAP7_75t_R integrated clock gate
module ICGx2_ASAP7_75t_R (
  ENA,
  SE,
  CLK,
  GCLK
);
  input ENA;
  input SE;
  input CLK;
  output GCLK;

  reg enable_latch;

  // transparent while CLK is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;
endmodule
