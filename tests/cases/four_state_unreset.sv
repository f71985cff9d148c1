// Stand-in lowland_tpf whose s_axi_bvalid register has no reset, so it stays unknown until the first write
module lowland_tpf (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         lookup_req_valid,
  output logic         lookup_req_ready,
  input  logic [31:0]  lookup_req_key,
  input  logic [31:0]  lookup_req_page,
  input  logic [7:0]   lookup_req_tag,
  output logic         lookup_rsp_valid,
  output logic [7:0]   lookup_rsp_tag,
  output logic [63:0]  lookup_rsp_entry,
  output logic         lookup_rsp_error,
  input  logic         hint_valid,
  output logic         hint_ready,
  input  logic [5:0]   hint_queue,
  input  logic [31:0]  hint_key,
  input  logic [63:0]  hint_addr,
  input  logic [31:0]  hint_length,
  output logic         fetch_valid,
  input  logic         fetch_ready,
  output logic [5:0]   fetch_id,
  output logic [31:0]  fetch_key,
  output logic [29:0]  fetch_line,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [5:0]   fill_id,
  input  logic [255:0] fill_data,
  input  logic         fill_error,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic [1:0] core_sync;
  logic [1:0] axi_sync;

  always_ff @(posedge clk)
    core_sync <= {core_sync[0], rst_n};

  always_ff @(posedge axi_clk)
    axi_sync <= {axi_sync[0], axi_rst_n};

  // core side: ready after reset, nothing else
  always_ff @(posedge clk) begin
    lookup_req_ready <= core_sync[1];
    hint_ready <= core_sync[1];
    fill_ready <= core_sync[1];
    lookup_rsp_valid <= 1'b0;
    lookup_rsp_error <= 1'b0;
    fetch_valid <= 1'b0;
  end

  // AXI side: every register resets except bvalid
  always_ff @(posedge axi_clk) begin
    if (!axi_sync[1]) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end
    else begin
      s_axi_awready <= 1'b1;
      s_axi_wready <= 1'b1;
      s_axi_arready <= 1'b1;
      s_axi_rvalid <= s_axi_arvalid & s_axi_arready;
    end
  end

  always_ff @(posedge axi_clk)
    if (s_axi_awvalid & s_axi_awready)
      s_axi_bvalid <= 1'b1;
    else if (s_axi_bvalid && s_axi_bready)
      s_axi_bvalid <= 1'b0;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;
  assign s_axi_rdata = '0;
  assign lookup_rsp_tag = '0;
  assign lookup_rsp_entry = '0;
  assign fetch_id = '0;
  assign fetch_key = '0;
  assign fetch_line = '0;
  assign scan_out = '0;

endmodule
