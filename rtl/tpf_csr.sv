// Control and status registers behind the AXI4-Lite port.
// The slave runs in axi_clk and handles one write and one read at a time. AW and W are taken in
// either order and the write is applied once both are held. The core clock values (status and
// counters) are read directly, because the two clocks are related and the crossing is timed.
module tpf_csr
  import tpf_pkg::*;
(
  input  logic                           axi_clk,
  input  logic                           reset,

  // Protection, byte lanes above the first and the low address bits are not used.
  /* verilator lint_off UNUSEDSIGNAL */

  // write channels
  input  logic                           s_axi_awvalid,
  output logic                           s_axi_awready,
  input  logic [11:0]                    s_axi_awaddr,
  input  logic [2:0]                     s_axi_awprot,
  input  logic                           s_axi_wvalid,
  output logic                           s_axi_wready,
  input  logic [31:0]                    s_axi_wdata,
  input  logic [3:0]                     s_axi_wstrb,
  output logic                           s_axi_bvalid,
  input  logic                           s_axi_bready,
  output logic [1:0]                     s_axi_bresp,

  // read channels
  input  logic                           s_axi_arvalid,
  output logic                           s_axi_arready,
  input  logic [11:0]                    s_axi_araddr,
  input  logic [2:0]                     s_axi_arprot,
  output logic                           s_axi_rvalid,
  input  logic                           s_axi_rready,
  output logic [31:0]                    s_axi_rdata,
  output logic [1:0]                     s_axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */

  // core status, clk domain
  input  logic                           core_in_reset,
  input  logic                           status_walk_busy,
  input  logic                           status_flush_busy,
  input  logic [5:0]                     status_entries,
  input  logic [3:0]                     status_parked,
  input  logic [COUNTERS*COUNTER_BITS-1:0] counter_value,

  // control to the core
  output logic                           prefetch_enable,
  output logic                           flush_toggle,
  output logic [5:0]                     page_shift,
  output logic [3:0]                     prefetch_distance,
  output logic [4:0]                     prefetch_reserve
);

  localparam logic [31:0] ID_VALUE = 32'h5450_4601;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_PAGE_SHIFT = 10'h003;
  localparam logic [9:0] WORD_DISTANCE = 10'h004;
  localparam logic [9:0] WORD_RESERVE = 10'h005;
  localparam logic [9:0] WORD_ENTRIES = 10'h006;

  // write channel state
  logic        write_address_held;
  logic        write_data_held;
  logic [9:0]  write_word;
  logic [5:0]  write_data;
  logic        write_low_byte;
  logic        write_commit;
  logic        write_mapped;

  // read channel state
  logic        read_address_held;
  logic [9:0]  read_word;
  logic        read_mapped;
  logic [31:0] read_value;

  // counter decode
  logic        write_counter;
  logic        read_counter;
  logic [3:0]  read_counter_index;
  logic        read_counter_high;
  logic [16*COUNTERS-1:0] snapshot;

  // control fields
  logic        flush_pending;
  logic        flush_start;
  logic [4:0]  reserve_field;

  // handshakes
  assign s_axi_awready = ~reset & ~write_address_held & ~s_axi_bvalid;
  assign s_axi_wready = ~reset & ~write_data_held & ~s_axi_bvalid;
  assign s_axi_arready = ~reset & ~read_address_held & ~s_axi_rvalid;

  // write address and data, in either order
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end
    else begin
      if (s_axi_awvalid && s_axi_awready)
        write_address_held <= 1'b1;
      else if (write_commit)
        write_address_held <= 1'b0;

      if (s_axi_wvalid && s_axi_wready)
        write_data_held <= 1'b1;
      else if (write_commit)
        write_data_held <= 1'b0;

      if (write_commit) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_mapped ? OKAY : SLVERR;
      end
      else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready)
      write_word <= s_axi_awaddr[11:2];
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata[5:0];
      write_low_byte <= s_axi_wstrb[0];
    end
  end

  assign write_commit = write_address_held & write_data_held;

  // write decode
  assign write_counter = (write_word[9:6] == 4'h1) && (write_word[5:1] < 5'(COUNTERS));

  always_comb begin
    case (write_word)
      WORD_ID,
      WORD_CONTROL,
      WORD_STATUS,
      WORD_PAGE_SHIFT,
      WORD_DISTANCE,
      WORD_RESERVE,
      WORD_ENTRIES:
        write_mapped = 1'b1;
      default:
        write_mapped = write_counter;
    endcase
  end

  // control registers
  // A flush written while one is pending or running, or while the core is in reset, is ignored.
  assign flush_start = write_commit && (write_word == WORD_CONTROL) && write_low_byte && write_data[1] && !flush_pending && !status_flush_busy && !core_in_reset;

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      prefetch_enable <= 1'b1;
      page_shift <= 6'd12;
      prefetch_distance <= 4'd4;
      prefetch_reserve <= 5'd2;
    end
    else if (write_commit && write_low_byte) begin
      if (write_word == WORD_CONTROL)
        prefetch_enable <= write_data[0];

      if (write_word == WORD_PAGE_SHIFT && write_data[5:0] >= 6'd12 && write_data[5:0] <= 6'd32)
        page_shift <= write_data[5:0];

      // zero is stored as one, so the core and a read see the same value
      if (write_word == WORD_DISTANCE)
        prefetch_distance <= (write_data[3:0] == 4'd0) ? 4'd1 : write_data[3:0];

      if (write_word == WORD_RESERVE && {1'b0, write_data[4:0]} <= 6'(MISS_ENTRIES))
        prefetch_reserve <= reserve_field;
    end
  end

  assign reserve_field = (write_data[4:0] == 5'd0) ? 5'd1 : write_data[4:0];

  // The toggle is cleared by the core reset, not by the AXI reset, because the core compares it with
  // its own copy. An AXI reset alone therefore starts no flush.
  always_ff @(posedge axi_clk) begin
    if (core_in_reset)
      flush_toggle <= 1'b0;
    else if (flush_start)
      flush_toggle <= ~flush_toggle;
  end

  // pending until the core reports the flush
  always_ff @(posedge axi_clk) begin
    if (reset || core_in_reset)
      flush_pending <= 1'b0;
    else if (flush_start)
      flush_pending <= 1'b1;
    else if (status_flush_busy)
      flush_pending <= 1'b0;
  end

  // read address
  always_ff @(posedge axi_clk) begin
    if (reset)
      read_address_held <= 1'b0;
    else if (s_axi_arvalid && s_axi_arready)
      read_address_held <= 1'b1;
    else
      read_address_held <= 1'b0;
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready)
      read_word <= s_axi_araddr[11:2];
  end

  // read decode
  assign read_counter = (read_word[9:6] == 4'h1) && (read_word[5:1] < 5'(COUNTERS));
  assign read_counter_index = read_word[4:1];
  assign read_counter_high = read_word[0];

  always_comb begin
    read_mapped = 1'b1;
    read_value = '0;
    case (read_word)
      WORD_ID:
        read_value = ID_VALUE;
      WORD_CONTROL:
        read_value = {30'd0, flush_pending | status_flush_busy, prefetch_enable};
      WORD_STATUS:
        read_value = {12'd0, status_parked, 2'd0, status_entries, 6'd0, status_flush_busy, status_walk_busy};
      WORD_PAGE_SHIFT:
        read_value = {26'd0, page_shift};
      WORD_DISTANCE:
        read_value = {28'd0, prefetch_distance};
      WORD_RESERVE:
        read_value = {27'd0, prefetch_reserve};
      WORD_ENTRIES:
        read_value = 32'(MISS_ENTRIES);
      default: begin
        read_mapped = read_counter;
        if (!read_counter || core_in_reset)
          read_value = '0;
        else if (read_counter_high)
          read_value = {16'd0, snapshot[16*read_counter_index +: 16]};
        else
          read_value = counter_value[COUNTER_BITS*read_counter_index +: 32];
      end
    endcase
  end

  // read data
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end
    else if (read_address_held) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= read_mapped ? OKAY : SLVERR;
      s_axi_rdata <= read_value;
    end
    else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  // high word snapshots, taken by a read of the low word
  for (genvar k = 0; k < COUNTERS; k++) begin : g_snapshot
    always_ff @(posedge axi_clk) begin
      if (reset || core_in_reset)
        snapshot[16*k +: 16] <= '0;
      else if (read_address_held && read_counter && !read_counter_high && read_counter_index == 4'(k))
        snapshot[16*k +: 16] <= counter_value[COUNTER_BITS*k+32 +: 16];
    end
  end

endmodule
