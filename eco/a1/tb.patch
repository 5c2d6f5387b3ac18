diff --git a/tb/cuyo_rou_tb.sv b/tb/cuyo_rou_tb.sv
index b190cf3..d0f9b38 100644
--- a/tb/cuyo_rou_tb.sv
+++ b/tb/cuyo_rou_tb.sv
@@ -23,6 +23,8 @@ module cuyo_rou_tb;
   localparam int BUS_QUIET_ACLK = 3;
   localparam int CORE_RESET_TAKE_ACLK = 3;
   localparam int HOLD_LIMIT_SETTLE = 4;
+  localparam int ERROR_RECORD_EDGES = 4;
+  localparam int STOP_EDGES = 2;
 
   // A ticket that comes late behind a hold has no bound of its own, so a
   // waiting stamp may then be released this many edges after its ticket.
@@ -48,7 +50,11 @@ module cuyo_rou_tb;
   localparam logic [11:0] REG_ERROR_COUNT = 12'h01C;
   localparam logic [11:0] REG_ERROR_LAST = 12'h020;
   localparam logic [11:0] REG_WAITERS = 12'h024;
-  localparam logic [31:0] ID_VALUE = 32'h524F5501;
+  // Stepping A1. Every run but error_stop keeps ERROR_STOP at 0 and expects
+  // what stepping A0 gives, so those runs compare A1 with A0 at every port
+  // except the value of ID.
+  localparam logic [31:0] ID_VALUE = 32'h524F5502;
+  localparam logic [31:0] CTRL_FIELDS = 32'h7;
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
 
@@ -301,6 +307,15 @@ module cuyo_rou_tb;
   int          expect_error_count;
   logic [31:0] expect_error_last;
 
+  // The error stop is sure to hold from two edges after ERROR_LAST[31] is
+  // set, or from the response of the write that sets ERROR_STOP. A write of
+  // CTRL or ERROR_LAST in flight lands at an edge that the bench can't see,
+  // so no edge is judged until its response.
+  int          error_flag_edge;
+  int          stop_bit_edge;
+  int          stop_writes;
+  int          last_reject_edge;
+
   // counts for the summary and the figures
   int total_stamps;
   int total_tickets;
@@ -434,6 +449,11 @@ module cuyo_rou_tb;
   logic       seen_release_valid;
   logic [8:0] seen_release_slot;
 
+  // raster_ready as sampled at each edge of clk, for the error stop's edge checks
+  localparam int LOG_EDGES = 65536;
+
+  bit ready_log [LOG_EDGES];
+
   // ---------------------------------------------------------------------
   // scoreboard functions
 
@@ -491,6 +511,9 @@ module cuyo_rou_tb;
     expect_stall_cycles = 0;
     expect_error_count = 0;
     expect_error_last = 0;
+    error_flag_edge = NONE;
+    stop_bit_edge = 0;
+    last_reject_edge = NONE;
     first_ready_edge = 0;
     first_retire_edge = 0;
   endfunction
@@ -853,6 +876,13 @@ module cuyo_rou_tb;
     end
   endfunction
 
+  function automatic bit stop_holds(int edge_number);
+    if (stop_writes > 0 || !expect_ctrl[2] || !expect_error_last[31] || error_flag_edge == NONE) begin
+      return 0;
+    end
+    return edge_number >= error_flag_edge + STOP_EDGES && edge_number > stop_bit_edge;
+  endfunction
+
   // retire credits
   function automatic void take_credit();
     if (initial_credits < RETIRE_CREDITS) begin
@@ -918,6 +948,10 @@ module cuyo_rou_tb;
     if (drive_retire_kind == KIND_LEGAL) begin
       retire_stamp(drive_retire_stamp, edge_number);
     end else begin
+      if (!expect_error_last[31]) begin
+        error_flag_edge = edge_number + ERROR_RECORD_EDGES;
+      end
+      last_reject_edge = edge_number;
       expect_error_count++;
       expect_error_last = {1'b1, 13'b0, 2'(drive_retire_kind), 7'b0, retire_slot};
       total_errors++;
@@ -950,6 +984,9 @@ module cuyo_rou_tb;
   // judge each rising edge of clk
   always @(posedge clk) begin
     clk_edges++;
+    if (clk_edges < LOG_EDGES) begin
+      ready_log[clk_edges] = rst_n && seen_raster_ready === 1'b1;
+    end
     if (!rst_n) begin
       core_reset_edge();
     end else begin
@@ -1016,6 +1053,10 @@ module cuyo_rou_tb;
     if (raster_valid && seen_raster_ready !== 1'b1 && expect_ctrl[1]) begin
       expect_stall_cycles++;
     end
+    if (seen_raster_ready === 1'b1 && stop_holds(edge_number)) begin
+      fail($sformatf("raster_ready high at edge %0d while the error stop holds it (ERROR_LAST[31] set at edge %0d)",
+                     edge_number, error_flag_edge));
+    end
 
     if (seen_ticket_valid === 1'b1) begin
       take_ticket(edge_number, seen_ticket_slot, seen_ticket_ready);
@@ -1212,7 +1253,8 @@ module cuyo_rou_tb;
     player_line++;
   endtask
 
-  `include "tb/cuyo_rou_tb_bus.svh"
-  `include "tb/cuyo_rou_tb_runs.svh"
+  `include "cuyo_rou_tb_bus.svh"
+  `include "cuyo_rou_tb_runs.svh"
+  `include "cuyo_rou_tb_stop.svh"
 
 endmodule
diff --git a/tb/cuyo_rou_tb_bus.svh b/tb/cuyo_rou_tb_bus.svh
index fe6635c..ea6a404 100644
--- a/tb/cuyo_rou_tb_bus.svh
+++ b/tb/cuyo_rou_tb_bus.svh
@@ -421,7 +421,13 @@
   function automatic void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
     logic [31:0] value;
     case ({address[11:2], 2'b00})
-      REG_CTRL: expect_ctrl = merge(expect_ctrl, data, strobe) & 32'h3;
+      REG_CTRL: begin
+        value = merge(expect_ctrl, data, strobe) & CTRL_FIELDS;
+        if (value[2] && !expect_ctrl[2]) begin
+          stop_bit_edge = clk_edges;
+        end
+        expect_ctrl = value;
+      end
       REG_HASH_KEY: begin
         expect_hash_key = merge(expect_hash_key, data, strobe) & 32'h7FF;
         if (live_count == 0) begin
@@ -437,7 +443,10 @@
         stall_exact = 1;
       end
       REG_ERROR_COUNT: expect_error_count = 0;
-      REG_ERROR_LAST: expect_error_last = 0;
+      REG_ERROR_LAST: begin
+        expect_error_last = 0;
+        error_flag_edge = NONE;
+      end
       default: ;
     endcase
   endfunction
@@ -461,7 +470,15 @@
                                 input logic [3:0] strobe = 4'hF, input int style = 0);
     logic [1:0] response;
     bit done;
+    bit stop_write;
+    stop_write = {address[11:2], 2'b00} inside {REG_CTRL, REG_ERROR_LAST};
+    if (stop_write) begin
+      stop_writes++;
+    end
     bus_write(address, data, strobe, style, response, done);
+    if (stop_write) begin
+      stop_writes--;
+    end
     if (!done) begin
       fail($sformatf("write of %03h lost", address));
       return;
diff --git a/tb/cuyo_rou_tb_runs.svh b/tb/cuyo_rou_tb_runs.svh
index 17deefa..cab541a 100644
--- a/tb/cuyo_rou_tb_runs.svh
+++ b/tb/cuyo_rou_tb_runs.svh
@@ -51,6 +51,7 @@
     hold_limit = 255;
     holds_predicted = 0;
     stall_exact = 1;
+    stop_writes = 0;
     bus_garbage = 0;
     total_stamps = 0;
     total_tickets = 0;
@@ -844,7 +845,9 @@
     check_register(REG_HOLD_LIMIT, 32'hFE, "HOLD_LIMIT");
     write_register(REG_HOLD_LIMIT, 32'hFF);
     write_register(REG_CTRL, 32'hFFFF_FFFF);
-    check_register(REG_CTRL, 32'h3, "CTRL");
+    check_register(REG_CTRL, 32'h7, "CTRL");
+    write_register(REG_CTRL, 32'h3);
+    check_register(REG_CTRL, 32'h3, "CTRL with ERROR_STOP at 0");
 
     // every handshake order, with slow response ready
     for (int style = 0; style < 4; style++) begin
@@ -2158,6 +2161,7 @@
       "slots": run_slots();
       "free_pick": run_free_pick();
       "waiters": run_waiters();
+      "error_stop": run_error_stop();
       default: fail($sformatf("no run named %s", test_name));
     endcase
     if (holds_predicted > 0 && test_name != "hold") begin
diff --git a/tb/cuyo_rou_tb_stop.svh b/tb/cuyo_rou_tb_stop.svh
new file mode 100644
index 0000000..fa8cee5
--- /dev/null
+++ b/tb/cuyo_rou_tb_stop.svh
@@ -0,0 +1,431 @@
+// Error stop run
+
+  // edges judged after each change of the stop
+  localparam int STOP_WINDOW = 30;
+
+  // stamps offered around a rejected retire, from this edge after it
+  localparam int OFFER_LEAD = 3;
+
+  // trials of a clear against a rejected retire, by the retire's record edge
+  // less the clear's edge, from -3 to 3
+  int clear_offsets [7];
+
+  // ERROR_LAST as the last retire of a free slot records it
+  logic [31:0] reject_record;
+
+  task automatic wait_edge(int edge_number);
+    while (clk_edges < edge_number) begin
+      tick();
+    end
+  endtask
+
+  // raster_ready at every edge from first to last, once the last has passed
+  task automatic check_ready(int first, int last, bit value, string what);
+    wait_edge(last);
+    for (int edge_number = first; edge_number <= last; edge_number++) begin
+      if (ready_log[edge_number] != value) begin
+        fail($sformatf("%s: raster_ready %0d at edge %0d, expected %0d from edge %0d to %0d",
+                       what, ready_log[edge_number], edge_number, value, first, last));
+        return;
+      end
+    end
+  endtask
+
+  function automatic int find_ready(int first, int last, bit value);
+    for (int edge_number = first; edge_number <= last; edge_number++) begin
+      if (ready_log[edge_number] == value) begin
+        return edge_number;
+      end
+    end
+    return NONE;
+  endfunction
+
+  // Retire a free slot at the next edge. The tracker looks it up two edges
+  // later, so no stamp may transfer before then, or it could take the slot.
+  task automatic reject_retire(output int transfer_edge);
+    int slot;
+    int errors_before;
+    int start;
+    slot = random_range(0, SLOTS - 1);
+    while (slot_owner[slot] != NONE) begin
+      slot = (slot + 1) % SLOTS;
+    end
+    errors_before = total_errors;
+    inject_kind.push_back(KIND_FREE);
+    inject_stamp.push_back(NONE);
+    inject_slot.push_back(9'(slot));
+    start = clk_edges;
+    transfer_edge = NONE;
+    while (total_errors == errors_before) begin
+      tick();
+      if (clk_edges - start > 100) begin
+        fail("retire of a free slot not sent");
+        return;
+      end
+    end
+    transfer_edge = last_reject_edge;
+    reject_record = {1'b1, 13'b0, 2'(KIND_FREE), 7'b0, 9'(slot)};
+  endtask
+
+  // A retire is rejected at edge n, and stamps are offered from n + 3. With
+  // the stop armed, raster_ready stays high to n + 5, where a stamp still
+  // transfers, and is low from n + 6 on.
+  task automatic reject_with_offers(bit stop_expected, int offers, string what, output int transfer_edge);
+    int first;
+    int taken;
+    raster_hold = 1;
+    for (int stamp = 0; stamp < offers; stamp++) begin
+      stamp_plan.push_back({fresh_location(), 4'hF});
+    end
+    wait_cycles(2);
+    first = stamp_count;
+    reject_retire(transfer_edge);
+    if (transfer_edge == NONE) begin
+      return;
+    end
+    wait_edge(transfer_edge + OFFER_LEAD - 1);
+    raster_hold = offers == 0;
+    if (stop_expected) begin
+      check_ready(transfer_edge + 1, transfer_edge + 5, 1, {what, ", before the stop"});
+      check_ready(transfer_edge + 6, transfer_edge + 6 + STOP_WINDOW, 0, {what, ", under the stop"});
+    end else begin
+      check_ready(transfer_edge + 1, transfer_edge + 6 + STOP_WINDOW, 1, what);
+    end
+    raster_hold = 1;
+
+    // count the stamps that went in
+    taken = stop_expected ? 3 : STOP_WINDOW + 4;
+    if (offers > 0 && stamp_count - first != taken) begin
+      fail($sformatf("%s: %0d stamps taken from edge %0d on, expected %0d", what, stamp_count - first,
+                     transfer_edge + OFFER_LEAD, taken));
+    end else if (offers > 0 && stop_expected && stamp_edge[first + 2] != transfer_edge + 5) begin
+      fail($sformatf("%s: last stamp before the stop taken at edge %0d, expected %0d", what,
+                     stamp_edge[first + 2], transfer_edge + 5));
+    end
+  endtask
+
+  // a register write, with the clk edges of its acceptance and its response
+  task automatic timed_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                             output int accept_edge, output int response_edge);
+    accept_edge = NONE;
+    fork
+      write_register(address, data, strobe);
+      begin
+        @(posedge write_pending);
+        accept_edge = clk_edges;
+      end
+    join
+    response_edge = clk_edges;
+  endtask
+
+  // A write that starts or ends the stop is carried out at an edge after its
+  // acceptance, and raster_ready has changed by the response. Before the
+  // edge two after its acceptance it still shows the old state.
+  task automatic write_against_stop(logic [11:0] address, logic [31:0] data, bit old_ready, bit new_ready, string what);
+    int start;
+    int accept;
+    int response;
+    int change;
+    start = clk_edges;
+    timed_write(address, data, 4'hF, accept, response);
+    check_ready(start + 1, accept + STOP_EDGES, old_ready, {what, ", before the write lands"});
+    if (old_ready != new_ready) begin
+      change = find_ready(accept + STOP_EDGES + 1, response, new_ready);
+      if (change == NONE) begin
+        fail($sformatf("%s: raster_ready still %0d at the response, edge %0d", what, old_ready, response));
+        return;
+      end
+      check_ready(change, response, new_ready, {what, ", after the change"});
+    end else begin
+      check_ready(accept, response, new_ready, what);
+    end
+    check_ready(response, response + STOP_WINDOW, new_ready, {what, ", after the response"});
+  endtask
+
+  // every runnable stamp retired and every credit back, with the raster held
+  task automatic retire_all(string what);
+    int live [$];
+    live_stamps(live, NONE);
+    retire_stamps(live, 1);
+    while (credit_owed.size() > 0) begin
+      tick();
+    end
+    wait_cycles(8);
+    report_progress(what);
+  endtask
+
+  // With the stop in force, ERROR_LAST is cleared, and a free slot is
+  // retired lead edges after the write starts (none for NONE). The clear is
+  // carried out at the edge two before raster_ready rises. The bench starts
+  // each write at one phase of s_axi_aclk, so that the clear lands at about
+  // the same edge each time.
+  task automatic clear_against_error(int lead, output int delay, output int offset);
+    int start;
+    int accept;
+    int response;
+    int transfer;
+    int rise;
+    int carried;
+    int record;
+    string what;
+    delay = NONE;
+    offset = NONE;
+    raster_hold = 1;
+    @(posedge s_axi_aclk);
+    tick();
+    start = clk_edges;
+    transfer = NONE;
+    fork
+      timed_write(REG_ERROR_LAST, random_word(), 4'(random_word()), accept, response);
+      begin
+        if (lead != NONE) begin
+          wait_edge(start + lead - 1);
+          reject_retire(transfer);
+        end
+      end
+    join
+    wait_edge(response + STOP_WINDOW);
+    rise = find_ready(start + 1, response + STOP_WINDOW, 1);
+    if (rise == NONE) begin
+      fail($sformatf("clear of ERROR_LAST %s: raster_ready still low at edge %0d",
+                     either(lead == NONE, "alone", $sformatf("beside a retire at edge %0d", transfer)),
+                     response + STOP_WINDOW));
+      return;
+    end
+    if (rise <= accept + STOP_EDGES || rise > response) begin
+      fail($sformatf("clear of ERROR_LAST accepted at edge %0d and answered at %0d: raster_ready rose at %0d",
+                     accept, response, rise));
+    end
+    carried = rise - STOP_EDGES;
+    delay = carried - start;
+    if (lead == NONE) begin
+      check_ready(rise, response + STOP_WINDOW, 1, "clear of ERROR_LAST");
+      check_register(REG_ERROR_LAST, 32'h0, "ERROR_LAST after its clear");
+      return;
+    end
+
+    // the record lands at n + 4: at or before the clear it is lost
+    record = transfer + ERROR_RECORD_EDGES;
+    what = $sformatf("rejected retire at edge %0d recorded at %0d, ERROR_LAST cleared at %0d", transfer, record,
+                     carried);
+    offset = record - carried;
+    if (offset >= -3 && offset <= 3) begin
+      clear_offsets[offset + 3]++;
+    end
+    if (record <= carried) begin
+      check_ready(rise, response + STOP_WINDOW, 1, what);
+    end else begin
+      expect_error_last = reject_record;
+      error_flag_edge = record;
+      check_ready(rise, record + 1, 1, what);
+      check_ready(record + STOP_EDGES, record + STOP_EDGES + STOP_WINDOW, 0, {what, ", under the stop"});
+    end
+    check_register(REG_ERROR_LAST, expect_error_last, {"ERROR_LAST, ", what});
+    check_register(REG_ERROR_COUNT, 32'(expect_error_count), {"ERROR_COUNT, ", what});
+  endtask
+
+  task automatic run_error_stop();
+    int transfer;
+    int anchor;
+    int first;
+    int latency;
+    int start;
+    int rise;
+    int delay;
+    int offset;
+    int survivors [$];
+    logic [23:0] location;
+    logic [31:0] status;
+    foreach (clear_offsets[offset]) begin
+      clear_offsets[offset] = 0;
+    end
+    power_up(0);
+    shade_min = 0;
+    shade_max = 4;
+    location_cursor = random_range(0, INDICES - 1);
+
+    // reset values, the new ID and the read-back of ERROR_STOP
+    check_quiet_registers();
+    check_register(REG_ID, 32'h524F_5502, "ID of stepping A1");
+    write_register(REG_CTRL, 32'h7);
+    check_register(REG_CTRL, 32'h7, "CTRL with ERROR_STOP written to 1");
+    write_register(REG_CTRL, 32'hFFFF_FFFB);
+    check_register(REG_CTRL, 32'h3, "CTRL with ERROR_STOP written to 0");
+    write_register(REG_CTRL, 32'h4, 4'b1110);
+    check_register(REG_CTRL, 32'h3, "CTRL after a write without byte 0");
+    write_register(REG_CTRL, 32'hFFFF_FFFC, 4'b0001);
+    check_register(REG_CTRL, 32'h4, "CTRL with ERROR_STOP alone");
+    write_register(REG_CTRL, 32'hFFFF_FFFF);
+    check_register(REG_CTRL, 32'h7, "CTRL after a write of all ones");
+    write_register(REG_CTRL, 32'h3);
+    check_register(REG_CTRL, 32'h3, "CTRL");
+    report_progress("ERROR_STOP read back");
+
+    // ERROR_STOP at 0: a rejected retire leaves ingress alone
+    retire_enable = 1;
+    reject_with_offers(0, STOP_WINDOW + 4, "rejected retire with ERROR_STOP at 0", transfer);
+    settle();
+    retire_all("stamps through a rejected retire retired");
+    check_register(REG_ERROR_LAST, expect_error_last, "ERROR_LAST after a rejected retire");
+    if (!expect_error_last[31]) begin
+      fail("bench: ERROR_LAST[31] not expected after a rejected retire");
+    end
+
+    // ERROR_STOP written to 1 while ERROR_LAST[31] is 1, kept through a register bus reset
+    write_against_stop(REG_CTRL, 32'h7, 1, 0, "ERROR_STOP written to 1 with ERROR_LAST[31] set");
+    check_register(REG_CTRL, 32'h7, "CTRL under the stop");
+    start = clk_edges;
+    bus_reset();
+    check_register(REG_CTRL, 32'h7, "CTRL after a register bus reset under the stop");
+    check_register(REG_ERROR_LAST, expect_error_last, "ERROR_LAST after a register bus reset under the stop");
+    check_ready(start, clk_edges + STOP_WINDOW, 0, "stop through a register bus reset");
+    report_progress("stop set by a write and kept through a register bus reset");
+
+    // ERROR_STOP written to 0 ends it, and a clear with ERROR_STOP at 0 changes nothing
+    write_against_stop(REG_CTRL, 32'h3, 0, 1, "ERROR_STOP written to 0");
+    check_register(REG_CTRL, 32'h3, "CTRL after the stop");
+    check_register(REG_ERROR_LAST, expect_error_last, "ERROR_LAST with ERROR_STOP at 0");
+    write_against_stop(REG_ERROR_LAST, 32'h0, 1, 1, "ERROR_LAST cleared with ERROR_STOP at 0");
+
+    // ERROR_STOP written to 1 with ERROR_LAST[31] at 0 waits for a rejected retire
+    write_against_stop(REG_CTRL, 32'h7, 1, 1, "ERROR_STOP written to 1 with ERROR_LAST[31] clear");
+    check_register(REG_CTRL, 32'h7, "CTRL armed");
+
+    // Stamps live before the stop: an anchor, a stamp waiting behind it in
+    // every bank, and two ready ones, of which one stays live to hold a key.
+    retire_enable = 0;
+    location = fresh_location();
+    anchor = stamp_count;
+    stamp_plan.push_back({location, 4'hF});
+    stamp_plan.push_back({location, 4'hF});
+    stamp_plan.push_back({fresh_location(), 4'hF});
+    stamp_plan.push_back({fresh_location(), 4'hF});
+    raster_hold = 0;
+    wait_tickets("stamps live before the stop");
+    wait_cycles(4);
+    write_register(REG_STALL_CYCLES, 32'h0);
+
+    // rejected retire with ERROR_STOP at 1, at the exact edges, and the stalls it makes
+    first = stamp_count + 3;
+    reject_with_offers(1, STOP_WINDOW + 10, "rejected retire with ERROR_STOP at 1", transfer);
+    wait_cycles(2);
+    if (expect_stall_cycles != STOP_WINDOW + 1) begin
+      fail($sformatf("bench: %0d stall cycles offered under the stop, expected %0d", expect_stall_cycles,
+                     STOP_WINDOW + 1));
+    end
+    check_register(REG_STALL_CYCLES, 32'(expect_stall_cycles), "STALL_CYCLES under the stop");
+    check_register(REG_ERROR_LAST, expect_error_last, "ERROR_LAST under the stop");
+    check_register(REG_ERROR_COUNT, 32'(expect_error_count), "ERROR_COUNT under the stop");
+    report_progress("stopped by a rejected retire");
+
+    // tickets, releases and retires go on under the stop
+    while (ticket_order.size() > 0) begin
+      tick();
+    end
+    if (stamp_ticket_edge[first - 1] <= transfer + 6) begin
+      fail($sformatf("bench: stamp before the stop ticketed at edge %0d, not under the stop",
+                     stamp_ticket_edge[first - 1]));
+    end
+    retire_one(anchor);
+    start = clk_edges;
+    while (stamp_state[anchor + 1] != RUNNABLE) begin
+      tick();
+      if (clk_edges - start > 100) begin
+        fail("waiting stamp not released under the stop");
+        break;
+      end
+    end
+    survivors.delete();
+    survivors.push_back(anchor + 1);
+    survivors.push_back(anchor + 2);
+    for (int number = first - 3; number < first; number++) begin
+      survivors.push_back(number);
+    end
+    retire_stamps(survivors, 1);
+    check_ready(transfer + 6, clk_edges, 0, "stop while stamps were ticketed, released and retired");
+    report_progress("tickets, releases and retires under the stop");
+
+    // a key written under the stop is applied once the live slots retire
+    write_register(REG_HASH_KEY, 32'h2A5);
+    status = expected_status();
+    if (!status[2]) begin
+      fail("bench: no key pending under the stop");
+    end
+    check_register(REG_STATUS, status, "STATUS with a key pending under the stop");
+    retire_all("last live slot retired under the stop");
+    check_register(REG_STATUS, expected_status(), "STATUS with the key applied under the stop");
+    check_ready(transfer + 6, clk_edges, 0, "stop while the key was applied");
+
+    // lift the stop and let the held stamps in
+    clear_against_error(NONE, delay, offset);
+    raster_hold = 0;
+    wait_tickets("stamps after the stop");
+    wait_cycles(4);
+
+    // a clear with a key pending leaves raster_ready low until the key is applied
+    reject_with_offers(1, 0, "rejected retire with stamps live", transfer);
+    write_register(REG_HASH_KEY, 32'h0);
+    check_register(REG_STATUS, expected_status(), "STATUS with a key pending and the stop");
+    write_against_stop(REG_ERROR_LAST, 32'h0, 0, 0, "ERROR_LAST cleared with a key pending");
+    start = clk_edges;
+    retire_all("slots retired with a key pending");
+    wait_cycles(STOP_WINDOW);
+    rise = find_ready(start, clk_edges, 1);
+    if (rise == NONE) begin
+      fail("raster_ready still low after the pending key was applied");
+    end else begin
+      check_ready(rise, clk_edges, 1, "after the pending key was applied");
+    end
+    check_register(REG_STATUS, expected_status(), "STATUS after the pending key was applied");
+    report_progress("hash key against the stop done");
+
+    // INGRESS_EN at 0 beside the stop: either holds raster_ready low
+    reject_with_offers(1, 0, "rejected retire before INGRESS_EN is cleared", transfer);
+    write_against_stop(REG_CTRL, 32'h6, 0, 0, "INGRESS_EN at 0 under the stop");
+    write_against_stop(REG_CTRL, 32'h2, 0, 0, "ERROR_STOP written to 0 with INGRESS_EN at 0");
+    write_against_stop(REG_CTRL, 32'h6, 0, 0, "ERROR_STOP written to 1 with INGRESS_EN at 0");
+    write_against_stop(REG_CTRL, 32'h7, 0, 0, "INGRESS_EN written to 1 under the stop");
+    check_register(REG_CTRL, 32'h7, "CTRL under the stop with INGRESS_EN at 1");
+    report_progress("INGRESS_EN against the stop done");
+
+    // Clear of ERROR_LAST against a rejected retire, at record edges swept
+    // around the clear's edge. A record at the clear's edge is lost. The
+    // clocks drift against each other, so each trial aims with the delay
+    // that the one before it measured, and misses are tried again.
+    clear_against_error(NONE, delay, offset);
+    $display("[%0t] %s: ERROR_LAST clear carried out %0d edges after the write starts", $time, test_name, delay);
+    for (int target = -3; target <= 3; target++) begin
+      for (int attempt = 0; attempt < 4; attempt++) begin
+        if (!expect_error_last[31]) begin
+          reject_with_offers(1, 0, "rejected retire before a clear", transfer);
+        end
+        wait_cycles(8);
+        clear_against_error(delay - ERROR_RECORD_EDGES + target, latency, offset);
+        if (latency != NONE) begin
+          delay = latency;
+        end
+        if (offset == target) begin
+          break;
+        end
+      end
+    end
+    for (int target = -1; target <= 1; target++) begin
+      if (clear_offsets[target + 3] == 0) begin
+        fail($sformatf("bench: no trial put a rejected retire's record %0d edges from the clear", target));
+      end
+    end
+    report_progress($sformatf("clears against rejected retires, by record less clear edge: %0d %0d %0d %0d %0d %0d %0d",
+                              clear_offsets[0], clear_offsets[1], clear_offsets[2], clear_offsets[3],
+                              clear_offsets[4], clear_offsets[5], clear_offsets[6]));
+
+    // rst_n ends the stop and clears ERROR_STOP
+    if (!expect_error_last[31]) begin
+      reject_with_offers(1, 0, "rejected retire before a core reset", transfer);
+    end
+    core_reset(0, 0);
+    wait_core_ready();
+    check_quiet_registers();
+    reject_with_offers(0, STOP_WINDOW + 4, "rejected retire after a core reset", transfer);
+    drain();
+    check_quiet_registers();
+  endtask
