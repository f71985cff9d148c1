// Host read engine model: fetch requests answered by line fills after a fixed read time
module tpf_host (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [5:0]   fetch_id,
  input  logic [31:0]  fetch_key,
  input  logic [29:0]  fetch_line,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [5:0]   fill_id,
  output logic [255:0] fill_data,
  output logic         fill_error
);
  timeunit 1ns;
  timeprecision 1ps;
  import tpf_ref_pkg::*;

  localparam int READ_CYCLES = 850;
  localparam int STRAY_GUARD_CYCLES = 12;

  typedef struct {
    int id;
    logic [31:0] key;
    logic [29:0] line;
    longint due;
    bit error;
    bit stray;
  } fill_t;

  fill_t fills[$];
  fill_t strays[$];
  bit inflight[64];

  // error injection
  bit poisoned[line_id_t];
  bit transient[line_id_t];
  int error_per_mille;

  // back-pressure
  int fetch_ready_percent;
  bit fetch_hold;
  int fill_hold_percent;

  // Fills timed against their fetch. meet_next_fetch 1 offers a stray fill naming the next fetch's
  // id for the edge that samples that fetch, 2 answers the next fetch at the edge after it.
  // duplicate_delay > 0 repeats a real fill, after duplicate_skip others, as a stray offered for that
  // many edges later.
  int meet_next_fetch;
  int duplicate_delay;
  int duplicate_skip;
  bit duplicate_pending;
  int duplicate_id;
  longint duplicate_due;
  longint met_fetch_edge;
  longint duplicate_base_edge;
  longint duplicate_edge;

  longint fetches;
  longint fills_sent;
  longint strays_sent;
  longint fetch_guard_until;
  int errors;

  bit presenting;
  fill_t current;

  initial begin
    fetch_ready = 0;
    fill_valid = 0;
    fill_id = 0;
    fill_data = 0;
    fill_error = 0;
    error_per_mille = 0;
    fetch_ready_percent = 100;
    fetch_hold = 0;
    fill_hold_percent = 0;
    fetches = 0;
    fills_sent = 0;
    strays_sent = 0;
    fetch_guard_until = -1;
    errors = 0;
    presenting = 0;
    meet_next_fetch = 0;
    duplicate_delay = 0;
    duplicate_skip = 0;
    duplicate_pending = 0;
    duplicate_id = 0;
    duplicate_due = 0;
    met_fetch_edge = -1;
    duplicate_base_edge = -1;
    duplicate_edge = -1;
    foreach (inflight[k])
      inflight[k] = 0;
  end

  // test interface
  task automatic poison(input logic [31:0] key, input logic [29:0] line);
    poisoned[line_id(key, line)] = 1;
  endtask

  task automatic fail_once(input logic [31:0] key, input logic [29:0] line);
    transient[line_id(key, line)] = 1;
  endtask

  // A stray fill names an entry with no outstanding fetch, or an id at or above MISS_ENTRIES.
  task automatic stray(input int id, input bit error);
    strays.push_back('{id: id, key: 0, line: 0, due: 0, error: error, stray: 1});
  endtask

  task automatic meet_fetch(input int mode);
    met_fetch_edge = -1;
    meet_next_fetch = mode;
  endtask

  task automatic duplicate_next_fill(input int delay, input int skip = 0);
    duplicate_base_edge = -1;
    duplicate_edge = -1;
    duplicate_skip = skip;
    duplicate_delay = delay;
  endtask

  function automatic bit idle();
    return fills.size() == 0 && strays.size() == 0 && !presenting && !duplicate_pending;
  endfunction

  function automatic int pending();
    int count;
    count = 0;
    foreach (inflight[k])
      if (inflight[k])
        count++;
    return count;
  endfunction

  function automatic bit stray_allowed(input int id);
    if (inflight[id])
      return 0;
    foreach (fills[k])
      if (fills[k].id == id)
        return 0;
    return 1;
  endfunction

  function automatic bit error_for(input logic [31:0] key, input logic [29:0] line);
    line_id_t lid;
    lid = line_id(key, line);
    if (poisoned.exists(lid))
      return 1;
    if (transient.exists(lid)) begin
      transient.delete(lid);
      return 1;
    end
    return error_per_mille > 0 && $urandom_range(1, 1000) <= error_per_mille;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      // The host read engine shares the core reset.
      fills.delete();
      strays.delete();
      foreach (inflight[k])
        inflight[k] = 0;
      presenting = 0;
      duplicate_pending = 0;
      meet_next_fetch = 0;
      fill_valid <= 0;
      fetch_ready <= 0;
    end else begin
      if (fetch_valid && fetch_ready) begin
        fetches++;
        inflight[fetch_id] = 1;
        if (meet_next_fetch == 2) begin
          fills.push_front('{id: int'(fetch_id), key: fetch_key, line: fetch_line, due: cycle,
                             error: error_for(fetch_key, fetch_line), stray: 0});
          meet_next_fetch = 0;
        end else begin
          fills.push_back('{id: int'(fetch_id), key: fetch_key, line: fetch_line, due: cycle + READ_CYCLES,
                            error: error_for(fetch_key, fetch_line), stray: 0});
        end
      end

      if (presenting && fill_valid && fill_ready) begin
        presenting = 0;
        if (current.stray) begin
          strays_sent++;
          if (duplicate_base_edge >= 0 && duplicate_edge < 0 && current.id == duplicate_id)
            duplicate_edge = cycle;
          fetch_guard_until = cycle + STRAY_GUARD_CYCLES;
        end else begin
          fills_sent++;
          inflight[current.id] = 0;
          if (duplicate_delay > 0 && duplicate_skip > 0) begin
            duplicate_skip--;
          end else if (duplicate_delay > 0) begin
            duplicate_pending = 1;
            duplicate_id = current.id;
            duplicate_due = cycle + duplicate_delay;
            duplicate_base_edge = cycle;
            duplicate_delay = 0;
          end
        end
      end

      if (!presenting && duplicate_pending && duplicate_due <= cycle + 1) begin
        current = '{id: duplicate_id, key: 0, line: 0, due: 0, error: 0, stray: 1};
        presenting = 1;
        duplicate_pending = 0;
      end else if (!presenting && meet_next_fetch == 1 && fetch_valid && !fetch_ready) begin
        // The fetch has waited with fetch_ready low, and both are offered for the same edge.
        current = '{id: int'(fetch_id), key: 0, line: 0, due: 0, error: 0, stray: 1};
        presenting = 1;
        met_fetch_edge = cycle + 1;
        meet_next_fetch = 0;
      end else if (!presenting && !duplicate_pending && fills.size() > 0 && fills[0].due <= cycle + 1) begin
        current = fills.pop_front();
        presenting = 1;
      end else if (!presenting && !duplicate_pending && strays.size() > 0 &&
                   (fills.size() == 0 || fills[0].due > cycle + 3)) begin
        if (strays[0].id >= 32 || stray_allowed(strays[0].id)) begin
          current = strays.pop_front();
          presenting = 1;
        end else begin
          void'(strays.pop_front());
        end
      end

      if (presenting) begin
        fill_valid <= fill_hold_percent == 0 || $urandom_range(1, 100) > fill_hold_percent;
        fill_id <= 6'(current.id);
        fill_error <= current.error;
        if (current.stray || current.error)
          fill_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        else
          fill_data <= line_data(current.key, current.line);
      end else begin
        fill_valid <= 0;
        fill_error <= 0;
      end

      // No fetch is taken while a stray fill is offered and for a few cycles after, so that a stray
      // fill meets the fetch of the entry it names only where a test arranges it.
      if (met_fetch_edge == cycle + 1)
        fetch_ready <= 1;
      else if (fetch_hold || meet_next_fetch == 1 || (presenting && current.stray) || cycle < fetch_guard_until)
        fetch_ready <= 0;
      else
        fetch_ready <= fetch_ready_percent >= 100 || $urandom_range(1, 100) <= fetch_ready_percent;
    end
  end

endmodule
