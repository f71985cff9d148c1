// AXI4-Lite master with protocol checks of the slave's responses
module tpf_axi_master (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  longint      cycle,
  input  logic        judging,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic [2:0]  s_axi_awprot,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [11:0] s_axi_araddr,
  output logic [2:0]  s_axi_arprot,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT = 400;

  longint write_taken_cycle;
  longint axi_edge;
  longint reset_fall_edge;
  longint reset_rise_edge;
  bit in_reset;
  int writes_open;
  int reads_open;
  int errors;
  bit random_delays;

  logic previous_bvalid;
  logic previous_bready;
  logic [1:0] previous_bresp;
  logic previous_rvalid;
  logic previous_rready;
  logic [31:0] previous_rdata;
  logic [1:0] previous_rresp;

  initial begin
    s_axi_awvalid = 0;
    s_axi_awaddr = 0;
    s_axi_awprot = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = 0;
    s_axi_arprot = 0;
    s_axi_rready = 0;
    write_taken_cycle = 0;
    axi_edge = 0;
    reset_fall_edge = 0;
    reset_rise_edge = -100;
    // The first edge that sees axi_rst_n low is the fall edge, as for every later reset: axi_edge
    // counts that edge as 1, and the synchronizer samples the reset there.
    in_reset = 0;
    writes_open = 0;
    reads_open = 0;
    errors = 0;
    random_delays = 0;
    previous_bvalid = 0;
    previous_bready = 0;
    previous_bresp = 0;
    previous_rvalid = 0;
    previous_rready = 0;
    previous_rdata = 0;
    previous_rresp = 0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR [cycle %0d] axi: %s", cycle, message);
  endfunction

  function automatic int pick_delay(input int delay);
    if (delay >= 0)
      return delay;
    return random_delays ? int'($urandom_range(0, 3)) : 0;
  endfunction

  // Commands are carried out by the clocked processes below; the tasks only hand them over and wait.
  typedef enum int {IDLE, ADDRESS, RESPONSE} phase_t;

  phase_t write_phase;
  bit write_done;
  bit write_ok;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int write_order;
  int write_gap;
  int write_delay;
  int write_wait;
  bit address_taken;
  bit data_taken;
  logic [1:0] write_response;

  phase_t read_phase;
  bit read_done;
  bit read_ok;
  logic [11:0] read_address;
  int read_delay;
  int read_wait;
  logic [31:0] read_data;
  logic [1:0] read_response;

  initial begin
    write_phase = IDLE;
    read_phase = IDLE;
    write_done = 0;
    read_done = 0;
  end

  // order: 0 address and data together, 1 address first, 2 data first
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int order, input int response_delay, output logic [1:0] response, output bit done);
    while (write_phase != IDLE)
      @(posedge axi_clk);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_order = order;
    write_gap = random_delays ? int'($urandom_range(1, 3)) : 1;
    write_delay = pick_delay(response_delay);
    write_done = 0;
    write_phase = ADDRESS;
    while (!write_done)
      @(posedge axi_clk);
    response = write_response;
    done = write_ok;
  endtask

  task automatic read(input logic [11:0] address, input int response_delay, output logic [31:0] data,
                      output logic [1:0] response, output bit done);
    while (read_phase != IDLE)
      @(posedge axi_clk);
    read_address = address;
    read_delay = pick_delay(response_delay);
    read_done = 0;
    read_phase = ADDRESS;
    while (!read_done)
      @(posedge axi_clk);
    data = read_data;
    response = read_response;
    done = read_ok;
  endtask

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      // An AXI reset abandons the transfer in progress; the master drives no valid in reset.
      if (write_phase != IDLE) begin
        write_ok = 0;
        write_done = 1;
        write_phase = IDLE;
      end
      s_axi_awvalid <= 0;
      s_axi_wvalid <= 0;
      s_axi_bready <= 0;
    end else begin
      case (write_phase)
        ADDRESS: begin
          if (!s_axi_awvalid && !s_axi_wvalid && !address_taken && !data_taken && write_wait == 0) begin
            s_axi_awaddr <= write_address;
            s_axi_awprot <= 3'($urandom_range(0, 7));
            s_axi_wdata <= write_data;
            s_axi_wstrb <= write_strobe;
            s_axi_awvalid <= write_order != 2;
            s_axi_wvalid <= write_order != 1;
            write_wait = 1;
          end else begin
            if (s_axi_awvalid && s_axi_awready) begin
              address_taken = 1;
              s_axi_awvalid <= 0;
            end
            if (s_axi_wvalid && s_axi_wready) begin
              data_taken = 1;
              s_axi_wvalid <= 0;
            end
            if (write_order == 1 && address_taken && !data_taken && !s_axi_wvalid) begin
              if (write_gap > 0)
                write_gap--;
              else
                s_axi_wvalid <= 1;
            end
            if (write_order == 2 && data_taken && !address_taken && !s_axi_awvalid) begin
              if (write_gap > 0)
                write_gap--;
              else
                s_axi_awvalid <= 1;
            end
            if (address_taken && data_taken) begin
              write_taken_cycle = cycle;
              writes_open++;
              write_phase = RESPONSE;
              write_wait = 0;
              s_axi_bready <= write_delay == 0;
            end else if (++write_wait > TIMEOUT) begin
              fail($sformatf("write to %h not taken", write_address));
              s_axi_awvalid <= 0;
              s_axi_wvalid <= 0;
              write_ok = 0;
              write_done = 1;
              write_phase = IDLE;
            end
          end
        end
        RESPONSE: begin
          if (s_axi_bvalid && s_axi_bready) begin
            write_response = s_axi_bresp;
            s_axi_bready <= 0;
            write_ok = 1;
            write_done = 1;
            write_phase = IDLE;
          end else begin
            if (s_axi_bvalid && write_delay > 0) begin
              write_delay--;
              if (write_delay == 0)
                s_axi_bready <= 1;
            end
            if (++write_wait > TIMEOUT) begin
              fail($sformatf("no write response for %h", write_address));
              s_axi_bready <= 0;
              write_ok = 0;
              write_done = 1;
              write_phase = IDLE;
            end
          end
        end
        default: ;
      endcase
    end
    if (write_phase == IDLE) begin
      address_taken = 0;
      data_taken = 0;
      write_wait = 0;
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      if (read_phase != IDLE) begin
        read_ok = 0;
        read_done = 1;
        read_phase = IDLE;
      end
      s_axi_arvalid <= 0;
      s_axi_rready <= 0;
    end else begin
      case (read_phase)
        ADDRESS: begin
          if (!s_axi_arvalid && read_wait == 0) begin
            s_axi_araddr <= read_address;
            s_axi_arprot <= 3'($urandom_range(0, 7));
            s_axi_arvalid <= 1;
            read_wait = 1;
          end else if (s_axi_arvalid && s_axi_arready) begin
            s_axi_arvalid <= 0;
            reads_open++;
            read_phase = RESPONSE;
            read_wait = 0;
            s_axi_rready <= read_delay == 0;
          end else if (++read_wait > TIMEOUT) begin
            fail($sformatf("read of %h not taken", read_address));
            s_axi_arvalid <= 0;
            read_ok = 0;
            read_done = 1;
            read_phase = IDLE;
          end
        end
        RESPONSE: begin
          if (s_axi_rvalid && s_axi_rready) begin
            read_data = s_axi_rdata;
            read_response = s_axi_rresp;
            s_axi_rready <= 0;
            read_ok = 1;
            read_done = 1;
            read_phase = IDLE;
          end else begin
            if (s_axi_rvalid && read_delay > 0) begin
              read_delay--;
              if (read_delay == 0)
                s_axi_rready <= 1;
            end
            if (++read_wait > TIMEOUT) begin
              fail($sformatf("no read data for %h", read_address));
              s_axi_rready <= 0;
              read_ok = 0;
              read_done = 1;
              read_phase = IDLE;
            end
          end
        end
        default: ;
      endcase
    end
    if (read_phase == IDLE)
      read_wait = 0;
  end

  // slave checks
  always @(posedge axi_clk) begin
    axi_edge++;
    if (!axi_rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_fall_edge = axi_edge;
      end
      writes_open = 0;
      reads_open = 0;
    end else if (in_reset) begin
      in_reset = 0;
      reset_rise_edge = axi_edge;
    end

    if (judging) begin
      // from two axi_clk cycles after the fall of axi_rst_n until two after its rise
      if ((in_reset && axi_edge >= reset_fall_edge + 2) || (!in_reset && axi_edge <= reset_rise_edge + 1)) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready)
          fail($sformatf("AXI port ready in reset: awready %b wready %b arready %b", s_axi_awready, s_axi_wready,
                         s_axi_arready));
        if ((s_axi_bvalid || s_axi_rvalid) && !(in_reset && axi_edge == reset_fall_edge + 2))
          fail($sformatf("AXI response in reset: bvalid %b rvalid %b", s_axi_bvalid, s_axi_rvalid));
      end else if (!in_reset) begin
        if (previous_bvalid && !previous_bready && (!s_axi_bvalid || s_axi_bresp != previous_bresp))
          fail("bvalid or bresp changed before bready");
        if (previous_rvalid && !previous_rready &&
            (!s_axi_rvalid || s_axi_rdata != previous_rdata || s_axi_rresp != previous_rresp))
          fail("rvalid, rdata or rresp changed before rready");
        if (s_axi_bvalid && writes_open == 0)
          fail("bvalid without a write in progress");
        if (s_axi_rvalid && reads_open == 0)
          fail("rvalid without a read in progress");
        if (s_axi_bvalid && s_axi_bready)
          writes_open--;
        if (s_axi_rvalid && s_axi_rready)
          reads_open--;
        if (s_axi_bvalid && s_axi_bresp != 2'b00 && s_axi_bresp != 2'b10)
          fail($sformatf("bresp %b is neither OKAY nor SLVERR", s_axi_bresp));
        if (s_axi_rvalid && s_axi_rresp != 2'b00 && s_axi_rresp != 2'b10)
          fail($sformatf("rresp %b is neither OKAY nor SLVERR", s_axi_rresp));
      end
    end
    previous_bvalid = s_axi_bvalid && axi_rst_n;
    previous_bready = s_axi_bready;
    previous_bresp = s_axi_bresp;
    previous_rvalid = s_axi_rvalid && axi_rst_n;
    previous_rready = s_axi_rready;
    previous_rdata = s_axi_rdata;
    previous_rresp = s_axi_rresp;
  end

endmodule
