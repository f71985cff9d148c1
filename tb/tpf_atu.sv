// Address translation unit model: demand lookups with one slot per tag
module tpf_atu (
  input  logic        clk,
  input  longint      cycle,
  output logic        lookup_req_valid,
  input  logic        lookup_req_ready,
  output logic [31:0] lookup_req_key,
  output logic [31:0] lookup_req_page,
  output logic [7:0]  lookup_req_tag,
  input  logic        lookup_rsp_valid,
  input  logic [7:0]  lookup_rsp_tag
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [31:0] key;
    logic [31:0] page;
    longint target;
  } request_t;

  request_t requests[$];
  request_t background[$];
  int background_next;
  bit background_enable;
  int background_percent;
  int offer_percent;
  bit random_tags;

  bit busy[256];
  bit timed[256];
  int outstanding;
  int timed_outstanding;
  int next_tag;
  longint accepted;
  int errors;

  bit offering;
  bit offer_timed;

  initial begin
    lookup_req_valid = 0;
    lookup_req_key = 0;
    lookup_req_page = 0;
    lookup_req_tag = 0;
    background_next = 0;
    background_enable = 0;
    background_percent = 100;
    offer_percent = 100;
    random_tags = 0;
    outstanding = 0;
    timed_outstanding = 0;
    next_tag = 0;
    accepted = 0;
    errors = 0;
    offering = 0;
    offer_timed = 0;
    foreach (busy[k]) begin
      busy[k] = 0;
      timed[k] = 0;
    end
  end

  // test interface
  task automatic push(input logic [31:0] key, input logic [31:0] page, input longint target = 0);
    requests.push_back('{key: key, page: page, target: target});
  endtask

  task automatic add_background(input logic [31:0] key, input logic [31:0] page);
    background.push_back('{key: key, page: page, target: 0});
  endtask

  task automatic clear_background();
    background.delete();
    background_next = 0;
    background_enable = 0;
  endtask

  function automatic bit idle();
    return requests.size() == 0 && timed_outstanding == 0 && !(offering && offer_timed);
  endfunction

  // A core reset drops every outstanding lookup, so their tags are free again.
  task automatic forget_outstanding();
    foreach (busy[k]) begin
      busy[k] = 0;
      timed[k] = 0;
    end
    outstanding = 0;
    timed_outstanding = 0;
    if (offering) begin
      busy[lookup_req_tag] = 1;
      timed[lookup_req_tag] = offer_timed;
      outstanding = 1;
      timed_outstanding = offer_timed;
    end
  endtask

  function automatic int free_tag();
    int start;
    start = random_tags ? int'($urandom_range(0, 255)) : next_tag;
    for (int k = 0; k < 256; k++)
      if (!busy[(start + k) % 256])
        return (start + k) % 256;
    return -1;
  endfunction

  // offers: timed requests are held until taken, background ones are offered for one cycle
  always @(posedge clk) begin
    int tag;
    if (lookup_rsp_valid) begin
      if (busy[lookup_rsp_tag]) begin
        busy[lookup_rsp_tag] = 0;
        outstanding--;
        if (timed[lookup_rsp_tag])
          timed_outstanding--;
        timed[lookup_rsp_tag] = 0;
      end
    end

    if (offering && lookup_req_valid && lookup_req_ready) begin
      offering = 0;
      accepted++;
      if (offer_timed)
        void'(requests.pop_front());
    end else if (offering && !offer_timed) begin
      offering = 0;
      busy[lookup_req_tag] = 0;
      outstanding--;
    end

    if (!offering) begin
      tag = free_tag();
      if (tag >= 0 && requests.size() > 0 && requests[0].target <= cycle + 1 &&
          $urandom_range(1, 100) <= offer_percent) begin
        offering = 1;
        offer_timed = 1;
        lookup_req_key <= requests[0].key;
        lookup_req_page <= requests[0].page;
      end else if (tag >= 0 && background_enable && background.size() > 0 &&
                   (requests.size() == 0 || requests[0].target > cycle + 2) &&
                   $urandom_range(1, 100) <= background_percent) begin
        offering = 1;
        offer_timed = 0;
        lookup_req_key <= background[background_next].key;
        lookup_req_page <= background[background_next].page;
        background_next = (background_next + 1) % background.size();
      end
      if (offering) begin
        busy[tag] = 1;
        timed[tag] = offer_timed;
        outstanding++;
        if (offer_timed)
          timed_outstanding++;
        next_tag = (tag + 1) % 256;
        lookup_req_tag <= 8'(tag);
      end
    end
    lookup_req_valid <= offering;
  end

endmodule
