// Four-state reset check of lowland_tpf: no control output is unknown once both resets have been released
`timescale 1ps/1ps
module four_state_tb;
  localparam int CLK_PS = 1176;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 600;

  logic         clk = 0;
  logic         axi_clk = 0;
  logic         rst_n = 1;
  logic         axi_rst_n = 1;
  logic         lookup_req_valid = 0;
  logic         lookup_req_ready;
  logic [31:0]  lookup_req_key = 'x;
  logic [31:0]  lookup_req_page = 'x;
  logic [7:0]   lookup_req_tag = 'x;
  logic         lookup_rsp_valid;
  logic [7:0]   lookup_rsp_tag;
  logic [63:0]  lookup_rsp_entry;
  logic         lookup_rsp_error;
  logic         hint_valid = 0;
  logic         hint_ready;
  logic [5:0]   hint_queue = 'x;
  logic [31:0]  hint_key = 'x;
  logic [63:0]  hint_addr = 'x;
  logic [31:0]  hint_length = 'x;
  logic         fetch_valid;
  logic         fetch_ready = 1;
  logic [5:0]   fetch_id;
  logic [31:0]  fetch_key;
  logic [29:0]  fetch_line;
  logic         fill_valid = 0;
  logic         fill_ready;
  logic [5:0]   fill_id = 'x;
  logic [255:0] fill_data = 'x;
  logic         fill_error = 'x;
  logic         s_axi_awvalid = 0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = 'x;
  logic [2:0]   s_axi_awprot = 'x;
  logic         s_axi_wvalid = 0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = 'x;
  logic [3:0]   s_axi_wstrb = 'x;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = 'x;
  logic [2:0]   s_axi_arprot = 'x;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  lowland_tpf dut (.*);

  // Clocks
  // axi_clk rises on every other clk edge.
  always #(CLK_PS / 2) clk = ~clk;
  always #(CLK_PS) axi_clk = ~axi_clk;

  // Control outputs
  localparam int CONTROLS = 15;
  wire [CONTROLS-1:0] control = {lookup_req_ready, lookup_rsp_valid, lookup_rsp_error, hint_ready, fetch_valid,
                                 fill_ready, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                                 s_axi_arready, s_axi_rvalid, s_axi_rresp};
  string names [CONTROLS] = '{"lookup_req_ready", "lookup_rsp_valid", "lookup_rsp_error", "hint_ready",
                              "fetch_valid", "fill_ready", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                              "s_axi_bresp[1]", "s_axi_bresp[0]", "s_axi_arready", "s_axi_rvalid",
                              "s_axi_rresp[1]", "s_axi_rresp[0]"};
  logic checking = 0;
  longint release_time;
  int unknown = 0;
  int unknown_samples [CONTROLS];
  longint first_unknown [CONTROLS];
  int samples = 0;
  int responses = 0;
  int fetches = 0;
  int axi_responses = 0;

  // Sampled just before every clk edge, which covers both clocks
  always @(posedge clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (control[CONTROLS - 1 - i] !== 1'b0 && control[CONTROLS - 1 - i] !== 1'b1) begin
          unknown++;
          if (unknown_samples[i] == 0)
            first_unknown[i] = $time;
          unknown_samples[i]++;
        end
      end
      if (lookup_rsp_valid === 1'b1)
        responses++;
      if (fetch_valid === 1'b1 && fetch_ready)
        fetches++;
    end
  end

  always @(posedge axi_clk)
    if (checking && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
      axi_responses++;

  // Host read engine: answers each fetch 20 cycles later, one at a time
  initial begin
    logic [5:0] id;
    forever begin
      do @(posedge clk); while (fetch_valid !== 1'b1);
      id = fetch_id;
      repeat (20) @(posedge clk);
      #1;
      fill_valid = 1;
      fill_id = id;
      fill_error = 0;
      fill_data = {4{64'h0123_4567_89ab_cdef}};
      do @(posedge clk); while (fill_ready !== 1'b1);
      #1;
      fill_valid = 0;
      fill_id = 'x;
      fill_error = 'x;
      fill_data = 'x;
    end
  end

  task automatic lookup(input logic [31:0] key, input logic [31:0] page, input logic [7:0] tag);
    do @(posedge clk); while (lookup_req_ready !== 1'b1);
    #1;
    lookup_req_valid = 1;
    lookup_req_key = key;
    lookup_req_page = page;
    lookup_req_tag = tag;
    @(posedge clk);
    #1;
    lookup_req_valid = 0;
    lookup_req_key = 'x;
    lookup_req_page = 'x;
    lookup_req_tag = 'x;
  endtask

  task automatic hint(input logic [5:0] queue, input logic [63:0] address, input logic [31:0] length);
    do @(posedge clk); while (hint_ready !== 1'b1);
    #1;
    hint_valid = 1;
    hint_queue = queue;
    hint_key = 32'h77;
    hint_addr = address;
    hint_length = length;
    @(posedge clk);
    #1;
    hint_valid = 0;
    hint_queue = 'x;
    hint_key = 'x;
    hint_addr = 'x;
    hint_length = 'x;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    #1;
    s_axi_awvalid = 1;
    s_axi_awaddr = address;
    s_axi_awprot = 0;
    s_axi_wvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    fork
      begin
        do @(posedge axi_clk); while (s_axi_awready !== 1'b1);
        #1;
        s_axi_awvalid = 0;
        s_axi_awaddr = 'x;
      end
      begin
        do @(posedge axi_clk); while (s_axi_wready !== 1'b1);
        #1;
        s_axi_wvalid = 0;
        s_axi_wdata = 'x;
      end
    join
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(posedge axi_clk);
    #1;
    s_axi_arvalid = 1;
    s_axi_araddr = address;
    s_axi_arprot = 0;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    #1;
    s_axi_arvalid = 0;
    s_axi_araddr = 'x;
  endtask

  // Both resets at their minimum length from an unknown state, then a little traffic
  initial begin
    repeat (3) @(posedge clk);
    #(CLK_PS / 3);
    rst_n = 0;
    axi_rst_n = 0;
    #(RESET_CYCLES * CLK_PS);
    rst_n = 1;
    axi_rst_n = 1;
    release_time = $time;
    checking = 1;
    fork
      begin
        axi_read(12'h000);
        axi_write(12'h00c, 32'd13);
        axi_read(12'h008);
        axi_read(12'h104);
      end
      begin
        lookup(32'h5, 32'h40, 8'h1);
        hint(6'd3, 64'h0000_0000_1234_5000, 32'h3000);
        lookup(32'h5, 32'h41, 8'h2);
        lookup(32'h5, 32'h40, 8'h3);
      end
    join
    repeat (RUN_CYCLES) @(posedge clk);
    for (int i = 0; i < CONTROLS; i++)
      if (unknown_samples[i] > 0)
        $display("UNKNOWN %s in %0d samples, first at %0t ps (reset released at %0t ps)", names[i],
                 unknown_samples[i], first_unknown[i], release_time);
    $display("FOUR_STATE samples %0d unknown %0d responses %0d fetches %0d axi_responses %0d",
             samples, unknown, responses, fetches, axi_responses);
    $finish;
  end

  initial begin
    #(CLK_PS * 5000);
    $display("FOUR_STATE timeout");
    $finish;
  end
endmodule
