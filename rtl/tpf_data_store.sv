// The data store holds one data macro per way. At L2 a hit or wake-up reads the macro of its way and a fill
// writes its victim way from the staging register of that pair. At L3 each pair channel picks its macro and
// 64-bit word and registers it, so only 64 bits per pair leave the channel.
module tpf_data_store
  import tpf_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_enable,
  input  logic                      reset,
  output logic                      group_clk,
  input  logic                      data_busy,
  input  logic                      response_busy,

  // L2 access
  input  logic                      l2_data_read,
  input  logic                      l2_data_write,
  input  logic [WAY_BITS-1:0]       l2_data_way,
  input  logic [SET_BITS-1:0]       l2_data_set,
  input  logic [LINE_DATA_BITS-1:0] staging_data_low,
  input  logic [LINE_DATA_BITS-1:0] staging_data_high,

  // L3 word select
  input  logic [WORD_BITS-1:0]      l3_word,
  output logic [ENTRY_BITS-1:0]     pair_word_low,
  output logic [ENTRY_BITS-1:0]     pair_word_high
);

  // data macros
  logic [WAYS*LINE_DATA_BITS-1:0] read_data;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic                      way_enable;
    logic [LINE_DATA_BITS-1:0] way_write_data;
    logic [LINE_DATA_BITS-1:0] way_read_data;

    assign way_enable = (l2_data_read | l2_data_write) & (l2_data_way == w);

    if (w < 2) begin : g_low
      assign way_write_data = staging_data_low;
    end
    else begin : g_high
      assign way_write_data = staging_data_high;
    end

    tpf_sram_1rw #(
      .WORDS (SETS),
      .BITS  (LINE_DATA_BITS)
    ) u_data (
      .clk        (group_clk),
      .enable     (way_enable),
      .write      (l2_data_write),
      .address    (l2_data_set),
      .write_data (way_write_data),
      .read_data  (way_read_data)
    );

    assign read_data[LINE_DATA_BITS*w +: LINE_DATA_BITS] = way_read_data;
  end

  // L3 pair channels
  logic                l3_read;
  logic [WAY_BITS-1:0] l3_way;

  always_ff @(posedge group_clk) begin
    if (reset) begin
      l3_read <= 1'b0;
    end
    else begin
      l3_read <= l2_data_read;
    end
  end

  always_ff @(posedge group_clk) begin
    l3_way <= l2_data_way;
  end

  always_ff @(posedge group_clk) begin
    if (l3_read & ~l3_way[1]) begin
      pair_word_low <= read_data[LINE_DATA_BITS*l3_way[0] + ENTRY_BITS*l3_word +: ENTRY_BITS];
    end
    if (l3_read & l3_way[1]) begin
      pair_word_high <= read_data[LINE_DATA_BITS*(2 + l3_way[0]) + ENTRY_BITS*l3_word +: ENTRY_BITS];
    end
  end

  // root clock gate of data store, response and fill staging
  logic group_enable;

  assign group_enable = reset | data_busy | response_busy | l3_read;

  tpf_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_enable),
    .scan_enable (scan_enable),
    .gated_clk   (group_clk)
  );

endmodule
