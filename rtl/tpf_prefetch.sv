// Prefetch unit: turns hints into line candidates for the probe slots of the lookup pipeline.
// A hint is registered at the port, its first and last lines are worked out, and the sequential and
// stride state of its queue is read (H1), updated (H2) and written back (H3), with a bypass for hints
// to the same queue one or two cycles apart. Each hint then becomes a job that an expander turns into
// candidates at one a cycle: the hint's own lines, the sequential run ahead and the stride target.
module tpf_prefetch
  import tpf_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_enable,

  // hint port
  input  logic                      hint_valid,
  output logic                      hint_ready,
  input  logic [QUEUE_BITS-1:0]     hint_queue,
  input  logic [KEY_BITS-1:0]       hint_key,
  input  logic [63:0]               hint_addr,
  input  logic [31:0]               hint_length,

  // control
  input  logic                      prefetch_enable,
  input  logic [5:0]                page_shift,
  input  logic [3:0]                prefetch_distance,
  input  logic                      walk_busy,
  input  logic                      flush_busy,

  // probes to the issue stage
  output logic                      probe_valid,
  output logic [KEY_BITS-1:0]       probe_key,
  output logic [LINE_BITS-1:0]      probe_line,
  input  logic                      probe_pop,

  // events
  output logic                      event_hint_accepted,
  output logic                      event_candidate_dropped
);

  localparam int JOBS = 2;
  localparam int TOKENS = JOBS + 1;
  localparam int JOB_BITS = $clog2(JOBS);
  localparam int CANDIDATE_BITS = $clog2(CANDIDATES);

  typedef struct packed {
    logic [31:0] key;
    logic [29:0] own_line;
    logic [3:0]  own_count;
    logic [29:0] sequential_line;
    logic [3:0]  sequential_count;
    logic        stride_valid;
    logic [29:0] stride_line;
  } job_t;

  typedef struct packed {
    logic [31:0] key;
    logic [29:0] line;
  } candidate_t;

  logic        gated_clk;
  logic        gate_enable;
  logic        discard;
  logic        hint_ready_flop;

  // hint port
  logic        port_valid;
  logic [5:0]  port_queue;
  logic [31:0] port_key;
  logic [63:0] port_addr;
  logic [31:0] port_length;
  logic [49:0] end_addr;

  // after the address sum
  logic        sum_valid;
  logic [5:0]  sum_queue;
  logic [31:0] sum_key;
  logic [49:0] sum_first_addr;
  logic [49:0] sum_last_addr;
  logic [5:0]  shift_amount;
  logic [29:0] first_line;
  logic [29:0] last_line;
  logic        near_match;
  logic        far_match;

  // H2
  logic        update_valid;
  logic [5:0]  update_queue;
  logic [31:0] update_key;
  logic [29:0] update_first;
  logic [29:0] update_last;
  logic [29:0] last_next;
  logic [29:0] target;
  logic [29:0] line_span;
  logic [3:0]  own_count;
  logic        update_near;
  logic        update_far;
  logic [63:0] sequential_read;
  logic [63:0] stride_read;
  // spare bits of the state words
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] sequential_word;
  logic [63:0] stride_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // sequential detector
  logic        sequential_hit;
  logic [29:0] ahead_line;
  logic [3:0]  ahead_gap;
  logic [3:0]  last_room;
  logic [3:0]  target_room;
  logic [5:0]  target_span;
  logic        ahead_beyond_target;
  logic        ahead_beyond_last;
  logic [29:0] next_ahead;

  // stride detector
  logic [15:0] stride_last;
  logic [15:0] stride;
  logic [1:0]  confidence;
  logic [15:0] delta;
  logic        delta_fits;
  logic        stride_match;
  logic [15:0] next_stride;
  logic [1:0]  next_confidence;

  // H3
  logic        write_valid;
  logic [5:0]  write_queue;
  logic [31:0] write_key;
  logic [29:0] write_first;
  logic [29:0] write_last;
  logic [29:0] write_target;
  logic [3:0]  write_own_count;
  logic        write_sequential_hit;
  logic [29:0] write_ahead;
  logic [3:0]  write_ahead_gap;
  logic        write_ahead_beyond_last;
  logic [63:0] sequential_state;
  logic [63:0] stride_state;
  logic [63:0] sequential_written;
  logic [63:0] stride_written;
  logic [29:0] sequential_base;
  // only the sign and the low bits matter
  /* verilator lint_off UNUSEDSIGNAL */
  logic [29:0] sequential_remaining;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        own_skip_all;
  logic [29:0] job_own_line;
  logic [3:0]  job_own_count;
  logic [29:0] job_sequential_line;
  logic [3:0]  job_sequential_count;
  logic [29:0] job_stride_line;
  job_t        new_job;

  // state clear
  logic        clear_active;
  logic [5:0]  clear_address;
  logic        walk_busy_q;

  // jobs
  job_t        jobs [JOBS];
  logic [JOB_BITS-1:0] job_write_pointer;
  logic [JOB_BITS-1:0] job_read_pointer;
  logic [JOB_BITS:0]   job_count;
  logic        job_push;
  logic        job_pop;
  job_t        job_head;

  // expander
  logic [31:0] expand_key;
  logic [29:0] expand_line;
  logic [3:0]  expand_count;
  logic [29:0] pending_sequential_line;
  logic [3:0]  pending_sequential_count;
  logic        pending_stride_valid;
  logic [29:0] pending_stride_line;
  logic        expanding;
  logic        range_last;
  logic        job_done;

  // candidate queue
  candidate_t                candidates [CANDIDATES];
  logic [CANDIDATE_BITS-1:0] candidate_write_pointer;
  logic [CANDIDATES-1:0]     candidate_read_select;
  logic [CANDIDATE_BITS:0]   candidate_count;
  logic                      candidate_full;
  logic                      candidate_push;
  logic                      candidate_pop;
  candidate_t                probe_head;

  // hint tokens
  logic [3:0]  hints_in_flight;

  // A reset or a walk drops every hint and candidate in flight.
  assign discard = reset | walk_busy;

  // root clock gate
  assign gate_enable = reset | walk_busy | walk_busy_q | clear_active | port_valid | sum_valid | update_valid | write_valid | (job_count != '0) | expanding | (candidate_count != '0);

  tpf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // hint port and its ready, ungated
  // Every accepted hint holds a token until its job is expanded, so a job always finds room. The
  // count assumes that a hint is taken whenever ready is high, because hint_valid arrives late.
  assign hints_in_flight = 4'(port_valid) + 4'(sum_valid) + 4'(update_valid) + 4'(write_valid) + 4'(job_count) + 4'(expanding);

  // The synchronized reset also gates ready, so no hint is taken in the first cycle of a reset.
  assign hint_ready = hint_ready_flop & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      hint_ready_flop <= 1'b0;
      port_valid <= 1'b0;
    end
    else begin
      hint_ready_flop <= !walk_busy && !flush_busy && !clear_active && (hints_in_flight + 4'(hint_ready_flop) < 4'(TOKENS));
      port_valid <= hint_valid && hint_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (hint_valid && hint_ready) begin
      port_queue <= hint_queue;
      port_key <= hint_key;
      port_addr <= hint_addr;
      port_length <= hint_length;
    end
  end

  assign event_hint_accepted = port_valid;

  // address sum
  // We keep address bits 63:14 only. A line index starts at bit page_shift + 2, and page_shift is at least 12.
  assign end_addr = 50'((port_addr + 64'(port_length) - 64'd1) >> 14);

  always_ff @(posedge gated_clk) begin
    if (discard)
      sum_valid <= 1'b0;
    else
      sum_valid <= port_valid && (port_length != 32'd0);
  end

  always_ff @(posedge gated_clk) begin
    if (port_valid) begin
      sum_queue <= port_queue;
      sum_key <= port_key;
      sum_first_addr <= port_addr[63:14];
      sum_last_addr <= end_addr;
    end
  end

  // first and last line, H1
  // The shift amount is registered. It is reloaded on every gated edge, including the one that loads this stage.
  always_ff @(posedge gated_clk) begin
    shift_amount <= page_shift - 6'd12;
  end

  assign first_line = 30'(sum_first_addr >> shift_amount);
  assign last_line = 30'(sum_last_addr >> shift_amount);

  assign near_match = update_valid && (update_queue == sum_queue);
  assign far_match = write_valid && (write_queue == sum_queue);

  always_ff @(posedge gated_clk) begin
    if (discard)
      update_valid <= 1'b0;
    else
      update_valid <= sum_valid;
  end

  always_ff @(posedge gated_clk) begin
    if (sum_valid) begin
      update_queue <= sum_queue;
      update_key <= sum_key;
      update_first <= first_line;
      update_last <= last_line;
      update_near <= near_match;
      update_far <= far_match;
    end
  end

  // detector state macros
  tpf_sram_1r1w #(
    .WORDS (QUEUES),
    .BITS  (64)
  ) u_sequential_state (
    .clk           (gated_clk),
    .read_enable   (sum_valid),
    .read_address  (sum_queue),
    .read_data     (sequential_read),
    .write_enable  (clear_active | write_valid),
    .write_address (clear_active ? clear_address : write_queue),
    .write_data    (clear_active ? 64'd0 : sequential_state),
    .write_mask    ({64{1'b1}})
  );

  tpf_sram_1r1w #(
    .WORDS (QUEUES),
    .BITS  (64)
  ) u_stride_state (
    .clk           (gated_clk),
    .read_enable   (sum_valid),
    .read_address  (sum_queue),
    .read_data     (stride_read),
    .write_enable  (clear_active | write_valid),
    .write_address (clear_active ? clear_address : write_queue),
    .write_data    (clear_active ? 64'd0 : stride_state),
    .write_mask    ({64{1'b1}})
  );

  // bypass, H2
  // A hint one cycle ahead is still in H3. One two cycles ahead was written at the edge where this
  // hint read the macro, which returns the old word, so its state is taken from the written copy.
  // The select fans out to both words, so the one-bit decisions below are made on each of the three
  // sources and selected afterwards, which keeps the select tree out of their compares.
  function automatic logic from_source(input logic [2:0] decision);
    return update_near ? decision[2] : (update_far ? decision[1] : decision[0]);
  endfunction

  always_comb begin
    if (update_near) begin
      sequential_word = sequential_state;
      stride_word = stride_state;
    end
    else if (update_far) begin
      sequential_word = sequential_written;
      stride_word = stride_written;
    end
    else begin
      sequential_word = sequential_read;
      stride_word = stride_read;
    end
  end

  // hint lines, next to the macro read
  assign last_next = update_last + 30'd1;
  assign target = update_last + 30'(prefetch_distance);
  assign line_span = update_last - update_first;
  assign own_count = (line_span >= 30'd7) ? 4'd8 : (line_span[3:0] + 4'd1);

  // sequential update: {valid, next_line, ahead_line, 3'b0}
  // A valid state never has ahead_line more than 15 lines past next_line - 1, so for a sequential hint the
  // gap ahead_line - first_line + 1 is 0 to 15. We compare ahead_line with last_line and with the target
  // through that gap, against limits made from registers while the macro is read, to keep the path from
  // the macro short. The gap is also the number of the hint's own lines that were issued already.
  function automatic logic sequential_hit_in(input logic [63:33] word, input logic [29:0] first);
    return word[63] && (word[62:33] == first);
  endfunction

  function automatic logic [3:0] ahead_gap_in(input logic [6:3] word, input logic [3:0] first);
    return word[6:3] - first + 4'd1;
  endfunction

  assign last_room = (line_span >= 30'd14) ? 4'd15 : (line_span[3:0] + 4'd1);
  assign target_span = 6'(line_span[3:0]) + 6'(prefetch_distance) + 6'd1;
  assign target_room = ((line_span >= 30'd15) || (target_span >= 6'd15)) ? 4'd15 : target_span[3:0];

  assign ahead_line = sequential_word[32:3];
  assign ahead_gap = ahead_gap_in(sequential_word[6:3], update_first[3:0]);
  assign sequential_hit = from_source({sequential_hit_in(sequential_state[63:33], update_first),
                                       sequential_hit_in(sequential_written[63:33], update_first),
                                       sequential_hit_in(sequential_read[63:33], update_first)});
  assign ahead_beyond_last = from_source({ahead_gap_in(sequential_state[6:3], update_first[3:0]) > last_room,
                                          ahead_gap_in(sequential_written[6:3], update_first[3:0]) > last_room,
                                          ahead_gap_in(sequential_read[6:3], update_first[3:0]) > last_room});
  assign ahead_beyond_target = from_source({ahead_gap_in(sequential_state[6:3], update_first[3:0]) > target_room,
                                            ahead_gap_in(sequential_written[6:3], update_first[3:0]) > target_room,
                                            ahead_gap_in(sequential_read[6:3], update_first[3:0]) > target_room});

  always_comb begin
    if (!sequential_hit)
      next_ahead = update_last;
    else if (ahead_beyond_target)
      next_ahead = ahead_line;
    else
      next_ahead = target;
  end

  // stride update: {valid, last_line, stride, confidence, 15'b0}
  // A delta that does not fit the signed 16-bit stride leaves the stride at zero, which never matches.
  // Both tests avoid a 30-bit carry chain behind the macro. The stride matches when first_line equals
  // last_line + stride, which holds exactly when the carries implied by the three operands are the ones
  // that the sum produces. The delta fits when the high halves of the lines are equal or one apart in the
  // direction that the borrow of the low halves allows.
  function automatic logic stride_match_in(input logic [63:17] word, input logic [29:0] first);
    logic [29:0] last;
    logic [29:0] wide;
    logic [29:0] carry;
    logic [29:0] carry_needed;
    last = word[62:33];
    wide = {{14{word[32]}}, word[32:17]};
    carry = first ^ last ^ wide;
    carry_needed = {(last[28:0] & wide[28:0]) | (last[28:0] & carry[28:0]) | (wide[28:0] & carry[28:0]), 1'b0};
    return word[63] && (carry == carry_needed) && (word[32:17] != 16'd0);
  endfunction

  function automatic logic delta_fits_in(input logic [63:33] word, input logic [29:0] first);
    logic        borrow;
    logic [14:0] last_high;
    borrow = first[14:0] < word[47:33];
    last_high = word[62:48];
    return word[63] && ((last_high == first[29:15])
                        || (borrow ? (last_high == first[29:15] - 15'd1) : (last_high == first[29:15] + 15'd1)));
  endfunction

  assign stride_last = stride_word[48:33];
  assign stride = stride_word[32:17];
  assign confidence = stride_word[16:15];
  assign stride_match = from_source({stride_match_in(stride_state[63:17], update_first),
                                     stride_match_in(stride_written[63:17], update_first),
                                     stride_match_in(stride_read[63:17], update_first)});
  assign delta_fits = from_source({delta_fits_in(stride_state[63:33], update_first),
                                   delta_fits_in(stride_written[63:33], update_first),
                                   delta_fits_in(stride_read[63:33], update_first)});
  assign delta = update_first[15:0] - stride_last;

  assign next_stride = stride_match ? stride : (delta_fits ? delta : 16'd0);
  assign next_confidence = !stride_match ? 2'd0 : ((confidence == 2'd3) ? 2'd3 : (confidence + 2'd1));

  always_ff @(posedge gated_clk) begin
    if (discard)
      write_valid <= 1'b0;
    else
      write_valid <= update_valid;
  end

  always_ff @(posedge gated_clk) begin
    if (update_valid) begin
      write_queue <= update_queue;
      write_key <= update_key;
      write_first <= update_first;
      write_last <= update_last;
      write_target <= target;
      write_own_count <= own_count;
      write_sequential_hit <= sequential_hit;
      write_ahead <= ahead_line;
      write_ahead_gap <= ahead_gap;
      write_ahead_beyond_last <= ahead_beyond_last;
      sequential_state <= {1'b1, last_next, next_ahead, 3'd0};
      stride_state <= {1'b1, update_first, next_stride, next_confidence, 15'd0};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_valid) begin
      sequential_written <= sequential_state;
      stride_written <= stride_state;
    end
  end

  // job, H3
  // The sequential run covers the lines after max(ahead_line, last_line) up to last_line + distance.
  assign sequential_base = write_ahead_beyond_last ? write_ahead : write_last;
  assign sequential_remaining = write_target - sequential_base;

  assign job_sequential_line = sequential_base + 30'd1;
  assign job_sequential_count = (write_sequential_hit && !sequential_remaining[29]) ? sequential_remaining[3:0] : 4'd0;
  assign job_stride_line = write_first + {{14{stride_state[32]}}, stride_state[32:17]};

  // A sequential hint skips its own lines up to ahead_line, because earlier hints of the run issued them.
  assign own_skip_all = write_ahead_gap >= write_own_count;

  always_comb begin
    job_own_line = write_first;
    job_own_count = write_own_count;
    if (write_sequential_hit) begin
      job_own_line = write_ahead + 30'd1;
      job_own_count = own_skip_all ? 4'd0 : (write_own_count - write_ahead_gap);
    end
  end

  assign new_job = {write_key, job_own_line, job_own_count, job_sequential_line, job_sequential_count, stride_state[16], job_stride_line};

  assign job_push = write_valid && prefetch_enable && !discard;

  // state clear after reset and at the start of each walk
  always_ff @(posedge gated_clk) begin
    if (reset)
      walk_busy_q <= 1'b0;
    else
      walk_busy_q <= walk_busy;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      clear_active <= 1'b1;
      clear_address <= '0;
    end
    else if (walk_busy && !walk_busy_q) begin
      clear_active <= 1'b1;
      clear_address <= '0;
    end
    else if (clear_active) begin
      clear_address <= clear_address + 6'd1;
      if (clear_address == 6'd63)
        clear_active <= 1'b0;
    end
  end

  // job queue
  assign job_head = jobs[job_read_pointer];
  assign job_pop = (job_count != '0) && (!expanding || job_done);

  always_ff @(posedge gated_clk) begin
    if (discard) begin
      job_write_pointer <= '0;
      job_read_pointer <= '0;
      job_count <= '0;
    end
    else begin
      if (job_push)
        job_write_pointer <= job_write_pointer + 1'b1;

      if (job_pop)
        job_read_pointer <= job_read_pointer + 1'b1;

      job_count <= job_count + (JOB_BITS+1)'(job_push) - (JOB_BITS+1)'(job_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (job_push)
      jobs[job_write_pointer] <= new_job;
  end

  // expander
  // Each job emits its own lines, then the sequential run, then the stride target, one a cycle.
  assign expanding = expand_count != 4'd0;
  assign range_last = expand_count == 4'd1;
  assign job_done = range_last && (pending_sequential_count == 4'd0) && !pending_stride_valid;

  always_ff @(posedge gated_clk) begin
    if (discard) begin
      expand_count <= '0;
      pending_sequential_count <= '0;
      pending_stride_valid <= 1'b0;
    end
    else if (job_pop) begin
      pending_sequential_line <= job_head.sequential_line;
      pending_stride_line <= job_head.stride_line;
      if (job_head.own_count != 4'd0) begin
        expand_line <= job_head.own_line;
        expand_count <= job_head.own_count;
        pending_sequential_count <= job_head.sequential_count;
        pending_stride_valid <= job_head.stride_valid;
      end
      else if (job_head.sequential_count != 4'd0) begin
        expand_line <= job_head.sequential_line;
        expand_count <= job_head.sequential_count;
        pending_sequential_count <= 4'd0;
        pending_stride_valid <= job_head.stride_valid;
      end
      else begin
        expand_line <= job_head.stride_line;
        expand_count <= 4'(job_head.stride_valid);
        pending_sequential_count <= 4'd0;
        pending_stride_valid <= 1'b0;
      end
    end
    else if (expanding) begin
      if (!range_last) begin
        expand_line <= expand_line + 30'd1;
        expand_count <= expand_count - 4'd1;
      end
      else if (pending_sequential_count != 4'd0) begin
        expand_line <= pending_sequential_line;
        expand_count <= pending_sequential_count;
        pending_sequential_count <= 4'd0;
      end
      else if (pending_stride_valid) begin
        expand_line <= pending_stride_line;
        expand_count <= 4'd1;
        pending_stride_valid <= 1'b0;
      end
      else begin
        expand_count <= 4'd0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (job_pop) begin
      expand_key <= job_head.key;
    end
  end

  // candidate queue
  assign candidate_full = candidate_count == (CANDIDATE_BITS+1)'(CANDIDATES);
  assign candidate_push = expanding && !candidate_full && !discard;
  assign candidate_pop = probe_pop && probe_valid;
  assign event_candidate_dropped = expanding && candidate_full && !discard;

  always_ff @(posedge gated_clk) begin
    if (discard) begin
      candidate_write_pointer <= '0;
      candidate_read_select <= CANDIDATES'(1);
      candidate_count <= '0;
    end
    else begin
      if (candidate_push)
        candidate_write_pointer <= candidate_write_pointer + 1'b1;

      if (candidate_pop)
        candidate_read_select <= {candidate_read_select[CANDIDATES-2:0], candidate_read_select[CANDIDATES-1]};

      candidate_count <= candidate_count + (CANDIDATE_BITS+1)'(candidate_push) - (CANDIDATE_BITS+1)'(candidate_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (candidate_push)
      candidates[candidate_write_pointer] <= {expand_key, expand_line};
  end

  // probe interface
  assign probe_valid = candidate_count != '0;

  // The head is read through a one-hot pointer, because the probe key feeds the set hash of L0.
  always_comb begin
    probe_head = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      if (candidate_read_select[i]) begin
        probe_head = probe_head | candidates[i];
      end
    end
  end

  assign probe_key = probe_head.key;
  assign probe_line = probe_head.line;

endmodule
