// Send-queue engine model: gather-list hints
module tpf_sqe (
  input  logic        clk,
  input  longint      cycle,
  output logic        hint_valid,
  input  logic        hint_ready,
  output logic [5:0]  hint_queue,
  output logic [31:0] hint_key,
  output logic [63:0] hint_addr,
  output logic [31:0] hint_length
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    int queue;
    logic [31:0] key;
    logic [63:0] addr;
    logic [31:0] length;
    longint target;
  } hint_t;

  hint_t hints[$];
  longint accepted;
  bit offering;
  int offer_percent;

  initial begin
    hint_valid = 0;
    hint_queue = 0;
    hint_key = 0;
    hint_addr = 0;
    hint_length = 0;
    accepted = 0;
    offering = 0;
    offer_percent = 100;
  end

  task automatic push(input int queue, input logic [31:0] key, input logic [63:0] addr, input logic [31:0] length,
                      input longint target = 0);
    hints.push_back('{queue: queue, key: key, addr: addr, length: length, target: target});
  endtask

  function automatic bit idle();
    return hints.size() == 0 && !offering;
  endfunction

  // a hint is held until taken
  always @(posedge clk) begin
    if (offering && hint_valid && hint_ready) begin
      offering = 0;
      accepted++;
      void'(hints.pop_front());
    end
    if (!offering && hints.size() > 0 && hints[0].target <= cycle + 1 && $urandom_range(1, 100) <= offer_percent) begin
      offering = 1;
      hint_queue <= 6'(hints[0].queue);
      hint_key <= hints[0].key;
      hint_addr <= hints[0].addr;
      hint_length <= hints[0].length;
    end
    hint_valid <= offering;
  end

endmodule
