// Single-port SRAM wrapper over the kit macros
module tpf_sram_1rw #(
  parameter int WORDS = 256,
  parameter int BITS = 256
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0]          write_data,
  output logic [BITS-1:0]          read_data
);

  if (WORDS == 256 && BITS == 256) begin : g_data
    fakeram7_256x256 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end
  else if (WORDS == 256 && BITS == 64) begin : g_tag
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end
  else begin : g_unsupported
    $error("tpf_sram_1rw: no macro for %0d x %0d", WORDS, BITS);
  end

endmodule
