// The response stages L3 to L5 answer hits and wake-ups. A hit carries its own tag and word, while a
// wake-up takes them from its slot of the waiter word, captured at the fill's L4. The way select at L4
// feeds the lookup_rsp registers that drive the port.
module tpf_response
  import tpf_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // L2 operation
  input  logic                        l2_respond,
  input  logic                        l2_wake,
  input  logic [1:0]                  l2_wake_index,
  input  logic [TAG_BITS-1:0]         l2_tag,
  input  logic [WORD_BITS-1:0]        l2_word,
  input  logic                        l2_error,
  input  logic                        l2_data_high,
  input  logic                        l2_fill,

  // waiter word from the miss table and words from the pair channels
  input  logic [WAITER_LIST_BITS-1:0] waiter_word,
  output logic [WORD_BITS-1:0]        l3_word,
  input  logic [ENTRY_BITS-1:0]       pair_word_low,
  input  logic [ENTRY_BITS-1:0]       pair_word_high,

  // response port
  output logic                        lookup_rsp_valid,
  output logic [TAG_BITS-1:0]         lookup_rsp_tag,
  output logic [ENTRY_BITS-1:0]       lookup_rsp_entry,
  output logic                        lookup_rsp_error,
  output logic                        response_busy
);

  logic                        l3_valid;
  logic                        l3_wake;
  logic [1:0]                  l3_wake_index;
  logic [TAG_BITS-1:0]         l3_tag;
  logic [WORD_BITS-1:0]        l3_hit_word;
  logic                        l3_error;
  logic                        l3_high;
  logic                        l3_fill;
  logic                        l4_valid;
  logic [TAG_BITS-1:0]         l4_tag;
  logic                        l4_error;
  logic                        l4_high;
  logic                        l4_fill;
  logic [WAITER_LIST_BITS-1:0] waiter_capture;

  // L3
  always_ff @(posedge clk) begin
    if (reset) begin
      l3_valid <= 1'b0;
      l3_fill <= 1'b0;
    end
    else begin
      l3_valid <= l2_respond;
      l3_fill <= l2_fill;
    end
  end

  always_ff @(posedge clk) begin
    l3_wake <= l2_wake;
    l3_wake_index <= l2_wake_index;
    l3_tag <= l2_tag;
    l3_hit_word <= l2_word;
    l3_error <= l2_error;
    l3_high <= l2_data_high;
  end

  // waiter slot of a wake-up
  logic [WAITER_SLOT_BITS-1:0] waiter_slot;
  logic [TAG_BITS-1:0]         l3_response_tag;

  assign waiter_slot = waiter_capture[WAITER_SLOT_BITS*l3_wake_index +: WAITER_SLOT_BITS];
  assign l3_word = l3_wake ? waiter_slot[WORD_BITS-1:0] : l3_hit_word;
  assign l3_response_tag = l3_wake ? waiter_slot[WAITER_SLOT_BITS-1:WORD_BITS] : l3_tag;

  // L4
  always_ff @(posedge clk) begin
    if (reset) begin
      l4_valid <= 1'b0;
      l4_fill <= 1'b0;
    end
    else begin
      l4_valid <= l3_valid;
      l4_fill <= l3_fill;
    end
  end

  always_ff @(posedge clk) begin
    l4_tag <= l3_response_tag;
    l4_error <= l3_error;
    l4_high <= l3_high;
  end

  always_ff @(posedge clk) begin
    if (l4_fill) begin
      waiter_capture <= waiter_word;
    end
  end

  // L5 port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_rsp_valid <= 1'b0;
    end
    else begin
      lookup_rsp_valid <= l4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_rsp_error <= 1'b0;
    end
    else if (l4_valid) begin
      lookup_rsp_error <= l4_error;
    end
  end

  always_ff @(posedge clk) begin
    if (l4_valid) begin
      lookup_rsp_tag <= l4_tag;
      if (l4_error) begin
        lookup_rsp_entry <= '0;
      end
      else if (l4_high) begin
        lookup_rsp_entry <= pair_word_high;
      end
      else begin
        lookup_rsp_entry <= pair_word_low;
      end
    end
  end

  assign response_busy = l3_valid | l3_fill | l4_valid | l4_fill | lookup_rsp_valid;

endmodule
