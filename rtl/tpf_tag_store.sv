// The tag store holds one tag macro per way and the pseudo-LRU bits of every set. At L0 an operation reads
// all four ways, a fill writes its victim way and the walk clears all four, and at L1 the four tags meet at
// one comparator whose hit and way are registered. A hit reads the pseudo-LRU bits of its set at L1 and
// updates them at L2. A fill reads them in the cycle before its L0, so at L0 its victim and the macro
// write enables come from registers and one bypass for the hit at L2.
module tpf_tag_store
  import tpf_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // fill, a cycle ahead of its L0
  input  logic                 plan_fill,
  input  logic [SET_BITS-1:0]  plan_fill_set,
  input  logic [15:0]          plan_fill_set_high,
  input  logic [15:0]          plan_fill_set_low,
  input  logic [KEY_BITS-1:0]  plan_fill_key,
  input  logic [LINE_BITS-1:0] plan_fill_line,

  // L0
  input  logic                 l0_read,
  input  logic                 l0_lookup,
  input  logic                 l0_fill,
  input  logic                 l0_fill_error,
  input  logic                 l0_walk,
  input  logic [SET_BITS-1:0]  l0_walk_set,
  input  logic [SET_BITS-1:0]  l0_fill_set,
  input  logic [SET_BITS-1:0]  l0_hash_set,
  output logic [SET_BITS-1:0]  l0_set,
  output logic [WAY_BITS-1:0]  l0_victim,

  // L1 compare and L2 result
  input  logic [KEY_BITS-1:0]  l1_key,
  input  logic [LINE_BITS-1:0] l1_line,
  output logic                 l2_hit,
  output logic [WAY_BITS-1:0]  l2_hit_way
);

  // set address
  always_comb begin
    if (l0_walk) begin
      l0_set = l0_walk_set;
    end
    else if (l0_fill) begin
      l0_set = l0_fill_set;
    end
    else begin
      l0_set = l0_hash_set;
    end
  end

  // pseudo-LRU bits: [0] picks the half, [1] the way in ways 0..1, [2] the way in ways 2..3
  logic [SETS-1:0][2:0] plru;
  logic                l1_read;
  logic                l1_lookup;
  logic [SET_BITS-1:0] l1_set;
  logic                l2_lookup;
  logic [SET_BITS-1:0] l2_set;
  logic                hit_update;
  logic [2:0]          hit_state;
  logic [2:0]          hit_touched;
  logic                fill_install;
  logic                plru_write;
  logic [SET_BITS-1:0] plru_write_set;
  logic [2:0]          plru_write_value;

  function automatic logic [2:0] plru_touch(input logic [2:0] state, input logic [WAY_BITS-1:0] way);
    logic [2:0] touched;
    touched = state;
    touched[0] = ~way[1];
    if (way[1]) begin
      touched[2] = ~way[0];
    end
    else begin
      touched[1] = ~way[0];
    end
    return touched;
  endfunction

  // The bits of a hit's set are read at L1, so its update at L2 starts from a register. The writes that
  // land at the end of L1 are bypassed: a fill or walk at L0, and the hit at L2 ahead of it.
  assign hit_update = l2_lookup & l2_hit;
  assign hit_touched = plru_touch(hit_state, l2_hit_way);

  always_ff @(posedge clk) begin
    if (plru_write & (plru_write_set == l1_set)) begin
      hit_state <= plru_write_value;
    end
    else if (hit_update & (l2_set == l1_set)) begin
      hit_state <= hit_touched;
    end
    else begin
      hit_state <= plru[l1_set];
    end
  end

  // victim of a fill
  // A fill sees the hits of the operations up to two slots ahead of it. The read in the cycle before its
  // L0 takes the hit at L2 of that cycle through a bypass, and at L0 the next hit at L2 is bypassed in
  // turn. A walk or another fill is never this close to a fill, so neither needs a bypass.
  logic [2:0]          plan_state;
  logic [2:0]          fill_state_read;
  logic [2:0]          fill_state;
  logic [2:0]          fill_touched;

  always_comb begin
    plan_state = '0;
    for (int s = 0; s < SETS; s++) begin
      if (plan_fill_set_high[s / 16] & plan_fill_set_low[s % 16]) begin
        plan_state = plan_state | plru[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (plan_fill) begin
      fill_state_read <= (hit_update & (l2_set == plan_fill_set)) ? plru_touch(plan_state, l2_hit_way) : plan_state;
    end
  end

  assign fill_state = (hit_update & (l2_set == l0_fill_set)) ? plru_touch(fill_state_read, l2_hit_way) : fill_state_read;
  assign l0_victim = fill_state[0] ? {1'b1, fill_state[2]} : {1'b0, fill_state[1]};
  assign fill_touched = plru_touch(fill_state, l0_victim);
  assign fill_install = l0_fill & ~l0_fill_error;

  assign plru_write = fill_install | l0_walk;
  assign plru_write_set = l0_walk ? l0_walk_set : l0_fill_set;
  assign plru_write_value = l0_walk ? 3'b000 : fill_touched;

  // A fill or walk at L0 wins over a hit update of the same set, because its value already holds the hit.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (plru_write & (plru_write_set == SET_BITS'(s))) begin
        plru[s] <= plru_write_value;
      end
      else if (hit_update & (l2_set == SET_BITS'(s))) begin
        plru[s] <= hit_touched;
      end
    end
  end

  // tag macros
  logic [TAG_WORD_BITS-1:0] tag_write_data;
  // Bit 0 of every tag word is written as 0 and never compared.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WAYS*TAG_WORD_BITS-1:0] tag_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign tag_write_data = l0_walk ? '0 : {1'b1, plan_fill_key, plan_fill_line, 1'b0};

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic way_write;
    logic way_enable;

    assign way_write = l0_walk | (fill_install & (l0_victim == WAY_BITS'(w)));
    assign way_enable = l0_read | way_write;

    tpf_sram_1rw #(
      .WORDS (SETS),
      .BITS  (TAG_WORD_BITS)
    ) u_tag (
      .clk        (clk),
      .enable     (way_enable),
      .write      (way_write),
      .address    (l0_set),
      .write_data (tag_write_data),
      .read_data  (tag_read_data[TAG_WORD_BITS*w +: TAG_WORD_BITS])
    );
  end

  // L1 way compare
  logic [WAYS-1:0]     way_hit;
  logic [WAY_BITS-1:0] hit_way;

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    logic [TAG_WORD_BITS-1:1] tag;

    assign tag = tag_read_data[TAG_WORD_BITS*w + 1 +: TAG_WORD_BITS - 1];
    assign way_hit[w] = tag[63] & (tag[62:31] == l1_key) & (tag[30:1] == l1_line);
  end

  assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};

  // pipeline registers
  always_ff @(posedge clk) begin
    if (reset) begin
      l1_read <= 1'b0;
      l1_lookup <= 1'b0;
      l2_lookup <= 1'b0;
      l2_hit <= 1'b0;
    end
    else begin
      l1_read <= l0_read;
      l1_lookup <= l0_lookup;
      l2_lookup <= l1_lookup;
      l2_hit <= l1_read & (|way_hit);
    end
  end

  always_ff @(posedge clk) begin
    l1_set <= l0_set;
    l2_set <= l1_set;
    l2_hit_way <= hit_way;
  end

endmodule
