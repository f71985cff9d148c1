// East-edge fill register and the fill data staging in both pair channels
module tpf_fill_port
  import tpf_pkg::*;
(
  input  logic                        clk,
  input  logic                        data_clk,
  input  logic                        reset,

  // fill port
  input  logic                        fill_valid,
  output logic                        fill_ready,
  input  logic [ID_BITS-1:0]          fill_id,
  input  logic [LINE_DATA_BITS-1:0]   fill_data,
  input  logic                        fill_error,

  // hand-off to issue
  input  logic                        fill_open,
  input  logic                        fill_take,
  input  logic                        fill_stage,
  output logic                        east_valid,
  output logic [ENTRY_INDEX_BITS-1:0] east_index,
  output logic [MISS_ENTRIES-1:0]     east_entry,
  output logic                        east_error,

  // staged line for the data macros of each pair
  output logic [LINE_DATA_BITS-1:0]   staging_data_low,
  output logic [LINE_DATA_BITS-1:0]   staging_data_high
);

  logic                      fill_accept;
  logic                      ready_register;
  logic                      east_valid_next;
  logic [LINE_DATA_BITS-1:0] east_data;

  assign fill_accept = fill_valid & fill_ready;
  assign east_valid_next = (east_valid & ~fill_take) | fill_accept;

  // east register
  always_ff @(posedge clk) begin
    if (reset) begin
      east_valid <= 1'b0;
      ready_register <= 1'b0;
    end
    else begin
      east_valid <= east_valid_next;
      ready_register <= fill_open & ~east_valid_next;
    end
  end

  // The reset term closes the port in the first reset cycle too, before the flop itself has seen reset.
  assign fill_ready = ready_register & ~reset;

  // The id is kept one-hot too, with no bit set for an id at or above MISS_ENTRIES, so the entry reads of
  // the stray check and of the fill's key and line do not fan a binary id out to every entry.
  always_ff @(posedge clk) begin
    if (fill_accept) begin
      east_index <= fill_id[ENTRY_INDEX_BITS-1:0];
      for (int i = 0; i < MISS_ENTRIES; i++) begin
        east_entry[i] <= fill_id == ID_BITS'(i);
      end
      east_error <= fill_error;
      east_data <= fill_data;
    end
  end

  // pair channel staging
  always_ff @(posedge data_clk) begin
    if (fill_stage) begin
      staging_data_low <= east_data;
      staging_data_high <= east_data;
    end
  end

endmodule
