// Idle lowland_tpf for power: the AXI port reads registers back to back, and no lookup, hint or fill arrives
module power_idle_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int IDLE_CYCLES = 8192;

  real          period_ns = 1.176;
  string        path;
  logic         clk = 0;
  logic         axi_clk = 0;
  logic         rst_n = 1;
  logic         axi_rst_n = 1;
  logic         lookup_req_valid = 0;
  logic         lookup_req_ready;
  logic [31:0]  lookup_req_key = 0;
  logic [31:0]  lookup_req_page = 0;
  logic [7:0]   lookup_req_tag = 0;
  logic         lookup_rsp_valid;
  logic [7:0]   lookup_rsp_tag;
  logic [63:0]  lookup_rsp_entry;
  logic         lookup_rsp_error;
  logic         hint_valid = 0;
  logic         hint_ready;
  logic [5:0]   hint_queue = 0;
  logic [31:0]  hint_key = 0;
  logic [63:0]  hint_addr = 0;
  logic [31:0]  hint_length = 0;
  logic         fetch_valid;
  logic         fetch_ready = 1;
  logic [5:0]   fetch_id;
  logic [31:0]  fetch_key;
  logic [29:0]  fetch_line;
  logic         fill_valid = 0;
  logic         fill_ready;
  logic [5:0]   fill_id = 0;
  logic [255:0] fill_data = 0;
  logic         fill_error = 0;
  logic         s_axi_awvalid = 0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = 0;
  logic [2:0]   s_axi_awprot = 0;
  logic         s_axi_wvalid = 0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = 0;
  logic [3:0]   s_axi_wstrb = 0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = 0;
  logic [2:0]   s_axi_arprot = 0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;
  int           reads = 0;
  logic         reading = 0;

  lowland_tpf dut (.*);

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2) clk = ~clk;
      if (clk)
        axi_clk = ~axi_clk;
    end
  end

  // Registers read in turn: ID, STATUS and the counters
  logic [11:0] addresses [6] = '{12'h000, 12'h008, 12'h100, 12'h104, 12'h108, 12'h138};

  initial begin
    wait (reading);
    forever begin
      @(posedge axi_clk);
      #0.01;
      s_axi_arvalid = 1;
      s_axi_araddr = addresses[reads % 6];
      do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
      #0.01;
      s_axi_arvalid = 0;
      do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
      reads++;
    end
  end

  initial begin
    if (!$value$plusargs("activity=%s", path))
      path = "idle.saif";
    repeat (3) @(posedge clk);
    rst_n = 0;
    axi_rst_n = 0;
    repeat (8) @(posedge clk);
    rst_n = 1;
    axi_rst_n = 1;
    do @(posedge clk); while (lookup_req_ready !== 1'b1);
    repeat (100) @(posedge clk);
    $display("ACTIVITY start %0.3f", $realtime);
    $dumpfile(path);
    $dumpvars(0, dut);
    reading = 1;
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("ACTIVITY end %0t reads %0d", $time, reads);
    $finish;
  end
endmodule
