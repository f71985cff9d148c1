--- a/tb/tpf_tb.sv
+++ b/tb/tpf_tb.sv
@@ -1952,6 +1952,7 @@
       fail($sformatf("counter 0 reads %0d, expected %0d", value, model.count[COUNT_LOOKUPS]));
     set_prefetch(1);
     check_counters();
+    reserve_range_checks();
   endtask
 
   // -----------------------------------------------------------------------------------------------
@@ -2231,6 +2232,112 @@
   endtask
 
   // -----------------------------------------------------------------------------------------------
+  // PREFETCH_RESERVE range: a write above 31 is ignored, and the core keeps using the value held
+
+  localparam int RESERVE_FREE_ENTRIES = 5;
+  localparam int RESERVE_HINTS = 6;
+
+  // A write to PREFETCH_RESERVE, then a read that must return the value the register table gives.
+  task automatic reserve_write(input logic [31:0] data, input int expected);
+    logic [31:0] value;
+    logic [31:0] model_value;
+    logic [31:0] mask;
+    logic [1:0] response;
+    logic [1:0] model_response;
+    bit done;
+    bit flush_request;
+    axi.write(ADDRESS_RESERVE, data, 4'hf, 0, -1, response, done);
+    if (!done) begin
+      fail($sformatf("PREFETCH_RESERVE write of %0d abandoned", data));
+      return;
+    end
+    model.register_write(ADDRESS_RESERVE, data, 4'hf, model_response, flush_request);
+    if (response !== RESP_OKAY)
+      fail($sformatf("PREFETCH_RESERVE write of %0d answered %b, expected OKAY", data, response));
+    reg_read(ADDRESS_RESERVE, value, response);
+    if (response !== RESP_OKAY)
+      fail($sformatf("PREFETCH_RESERVE read after a write of %0d answered %b, expected OKAY", data, response));
+    if (value !== 32'(expected))
+      fail($sformatf("PREFETCH_RESERVE reads %0d after a write of %0d, expected %0d", value, data, expected));
+    if (model_response !== RESP_OKAY || model.prefetch_reserve != expected)
+      fail($sformatf("model: PREFETCH_RESERVE %0d (%b) after a write of %0d, expected %0d", model.prefetch_reserve,
+                     model_response, data, expected));
+    model.register_read(ADDRESS_RESERVE, model_value, mask, model_response);
+    if (((value ^ model_value) & mask) != 0)
+      fail($sformatf("read of %h returned %h, expected %h by the model", ADDRESS_RESERVE, value, model_value));
+    clocks(8);
+  endtask
+
+  // A demand miss parks behind a full waiter list with RESERVE_FREE_ENTRIES entries free, then six
+  // one-line hints on fresh queues offer six probes. Probes allocate while more than the reserve are
+  // free, so exactly RESERVE_FREE_ENTRIES - reserve of them are fetched before any fill.
+  task automatic reserve_in_force(input int round, input int reserve, input int stored_by_1_1);
+    logic [31:0] key;
+    logic [31:0] hint_key;
+    logic [29:0] line;
+    logic [31:0] status;
+    int probes;
+    int expected;
+    key = 32'h5e5e_0000 + 32'(round << 8);
+    hint_key = key + 32'h80;
+    fill_table(key, miss_entries - RESERVE_FREE_ENTRIES - 1, 0, 1);
+    line = line_in_set(key, 250, 2);
+    for (int w = 0; w < 4; w++)
+      lookup(key, line, w, cycle + 2 + w);
+    lookup(key, line, 0, cycle + 8);
+    clocks(30);
+    read_status(status);
+    if (status[13:8] != 6'(miss_entries - RESERVE_FREE_ENTRIES) || status[19:16] != 1)
+      fail($sformatf("STATUS %h: expected %0d entries in use and one park slot, the case did not happen", status,
+                     miss_entries - RESERVE_FREE_ENTRIES));
+    for (int k = 0; k < RESERVE_HINTS; k++)
+      hint_lines(16 + 8 * round + k, hint_key, line_at(60 + round, 16 * k), 1);
+    clocks(150);
+    probes = 0;
+    for (int k = 0; k < RESERVE_HINTS; k++)
+      if (fetch_edge(hint_key, line_at(60 + round, 16 * k)) >= 0)
+        probes++;
+    expected = RESERVE_FREE_ENTRIES - reserve;
+    $display("reserve_range: reserve %0d, %0d entries free with a miss parked, %0d probes allocated (expected %0d)",
+             reserve, RESERVE_FREE_ENTRIES, probes, expected);
+    if (probes != expected)
+      fail($sformatf("%0d probes allocated with %0d entries free and a demand miss parked; reserve %0d allows %0d, the %0d that release 1.1 stores would allow %0d",
+                     probes, RESERVE_FREE_ENTRIES, reserve, expected, stored_by_1_1,
+                     RESERVE_FREE_ENTRIES > stored_by_1_1 ? RESERVE_FREE_ENTRIES - stored_by_1_1 : 0));
+    wait_idle();
+  endtask
+
+  // Expected values from the register table: bits [5:0] above 31 leave the register as it was, bits
+  // [4:0] of 0 store 1, and 1 to 31 are stored.
+  task automatic test_reserve_range();
+    start(8);
+    reserve_range_checks();
+  endtask
+
+  // Also the end of the axi run, since the bench's runs are counted
+  task automatic reserve_range_checks();
+    reg_check(ADDRESS_RESERVE);
+
+    reserve_write(31, 31);
+    reserve_write(32, 31);
+    reserve_write(33, 31);
+    reserve_write(7, 7);
+    reserve_write(63, 7);
+    reserve_write(64, 1);
+
+    // 33 would store 1 where bits [4:0] alone were checked, 63 would store 31
+    reserve_write(4, 4);
+    reserve_write(33, 4);
+    reserve_in_force(0, 4, 1);
+    reserve_write(3, 3);
+    reserve_write(63, 3);
+    reserve_in_force(1, 3, 31);
+    reserve_write(64, 1);
+    reserve_in_force(2, 1, 1);
+    check_counters();
+  endtask
+
+  // -----------------------------------------------------------------------------------------------
   // After an idle period: lookup and hint in the same first cycle, and a reset with every group idle
 
   task automatic test_idle();
@@ -2345,6 +2452,7 @@
       "resets_axi": test_resets_axi();
       "axi": test_axi();
       "prefetch": test_prefetch();
+      "reserve_range": test_reserve_range();
       "idle": test_idle();
       "random": test_random();
       default: fail($sformatf("unknown test %s", name));
