// One-read one-write register file wrapper over the kit macros
module tpf_sram_1r1w #(
  parameter int WORDS = 64,
  parameter int BITS = 64
) (
  input  logic                     clk,
  input  logic                     read_enable,
  input  logic [$clog2(WORDS)-1:0] read_address,
  output logic [BITS-1:0]          read_data,
  input  logic                     write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [BITS-1:0]          write_data,
  input  logic [BITS-1:0]          write_mask
);

  if (WORDS == 64 && BITS == 64) begin : g_detector
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (read_enable),
      .wen_in    (write_enable),
      .raddr_in  (read_address),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask),
      .rdata_out (read_data)
    );
  end
  else if (WORDS == 32 && BITS == 46) begin : g_waiter
    fakeregfile_32x46 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (read_enable),
      .wen_in    (write_enable),
      .raddr_in  (read_address),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask),
      .rdata_out (read_data)
    );
  end
  else begin : g_unsupported
    $error("tpf_sram_1r1w: no macro for %0d x %0d", WORDS, BITS);
  end

endmodule
