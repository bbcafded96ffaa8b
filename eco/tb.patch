--- a/tb/kagu_rau_tb.sv
+++ b/tb/kagu_rau_tb.sv
@@ -125,7 +125,7 @@
   localparam bit [11:0] WRITEBACKS_ADDRESS      = 12'h054;
   localparam bit [11:0] STRAY_FILLS_ADDRESS     = 12'h058;
   localparam bit [11:0] EXCESS_CREDITS_ADDRESS  = 12'h05C;
-  localparam bit [31:0] ID_VALUE                = 32'h4B52_0001;
+  localparam bit [31:0] ID_VALUE                = 32'h4B52_0002;
 
   localparam bit [1:0]  OKAY   = 2'd0;
   localparam bit [1:0]  SLVERR = 2'd2;
@@ -533,9 +533,18 @@
     end else if (fill_credit !== 1'b0) fail("fill_credit unknown");
 
     // inputs taken at this edge
-    if (fill_valid && fill_is_stray) bump(STRAY_COUNT);
-    if (miss_credit && fabric.miss_credit_pulse()) bump(EXCESS_COUNT);
-    if (wb_credit && fabric.wb_credit_pulse()) bump(EXCESS_COUNT);
+    if (fill_valid && fill_is_stray) begin
+      bump(STRAY_COUNT);
+      model.fabric_error(cycle);
+    end
+    if (miss_credit && fabric.miss_credit_pulse()) begin
+      bump(EXCESS_COUNT);
+      model.fabric_error(cycle);
+    end
+    if (wb_credit && fabric.wb_credit_pulse()) begin
+      bump(EXCESS_COUNT);
+      model.fabric_error(cycle);
+    end
   endfunction
 
   function automatic void observe_core(bit discard_request);
@@ -998,6 +1007,7 @@
 
     idle_before = block_idle_now();
     if ((address & 12'hFFC) == COUNTER_CLEAR_ADDRESS) clear_started = cycle;
+    if ((address & 12'hFFC) == COUNTER_CLEAR_ADDRESS && strobes[0] && data[0]) model.fabric_clear_started();
     axil_write(address, data, strobes, response, done, taken, answered, in_reset);
     if ((address & 12'hFFC) == COUNTER_CLEAR_ADDRESS) clear_answered = cycle;
 
@@ -1022,6 +1032,7 @@
       clear_low = count_ring[int'((taken - 4) % 64)];
       clear_high = counts;
       clear_idle = idle_before && block_idle_now();
+      model.fabric_clear(taken - 4, cycle);
     end
   endtask
 
@@ -1031,13 +1042,18 @@
       fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
   endfunction
 
-  function automatic void check_status(bit [31:0] value, longint taken, longint answered);
+  function automatic void check_status(bit [31:0] value, longint taken, longint answered, bit clear_overlaps);
     longint oldest;
     bit     init_done;
     bit     idle;
+    int     expected_flag;
     init_done = value[0];
     idle = value[1];
-    if (value[31:2] != 30'd0) fail($sformatf("STATUS reads %08h", value));
+    if (value[31:3] != 29'd0) fail($sformatf("STATUS reads %08h", value));
+    expected_flag = model.fabric_flag(taken, clear_overlaps);
+    if (expected_flag >= 0 && value[2] != expected_flag[0])
+      fail($sformatf("STATUS.FABRIC_ERROR reads %0d, expected %0d", value[2], expected_flag));
+    if (value[2] && !clear_overlaps) model.fabric_flag_seen(answered);
     if (init_done_cycle != NEVER && taken > init_done_cycle + 4 && !init_done)
       fail("STATUS.INIT_DONE is 0 after req_ready rose");
     if (reset_end_edge >= 0 && answered < reset_end_edge + 256 && init_done)
@@ -1058,6 +1074,7 @@
     counts_t low;
     counts_t high;
     bit      idle_read;
+    bit      clear_overlaps;
     if (!mapped(address)) begin
       if (response != SLVERR || value != 32'd0)
         fail($sformatf("read of unmapped %03h gave %08h response %0d", address, value, response));
@@ -1068,11 +1085,12 @@
     high = counts;
 
     // a read overlapping a counter clear may see either side of it
-    if ((address & 12'hFFC) >= REQUESTS_ADDRESS && (clear_started > clear_answered || clear_answered + 2 >= taken)) return;
+    clear_overlaps = clear_started > clear_answered || clear_answered + 2 >= taken;
+    if ((address & 12'hFFC) >= REQUESTS_ADDRESS && clear_overlaps) return;
     idle_read = clear_idle && model.outstanding() == 0 && counts[ACCEPTED] == low[ACCEPTED];
     case (address & 12'hFFC)
       ID_ADDRESS:              if (value != ID_VALUE) fail($sformatf("ID reads %08h", value));
-      STATUS_ADDRESS:          check_status(value, taken, answered);
+      STATUS_ADDRESS:          check_status(value, taken, answered, clear_overlaps);
       WINDOW_BASE_LO_ADDRESS:  if (value != base_low) fail($sformatf("WINDOW_BASE_LO reads %08h, expected %08h", value, base_low));
       WINDOW_BASE_HI_ADDRESS:  if (value != base_high) fail($sformatf("WINDOW_BASE_HI reads %08h, expected %08h", value, base_high));
       WINDOW_LIMIT_LO_ADDRESS: if (value != limit_low) fail($sformatf("WINDOW_LIMIT_LO reads %08h, expected %08h", value, limit_low));
@@ -1099,11 +1117,15 @@
       WRITEBACKS_ADDRESS:
         check_range("WRITEBACKS", value, low[WRITEBACK_COUNT] - clear_high[WRITEBACK_COUNT],
                     high[WRITEBACK_COUNT] - clear_low[WRITEBACK_COUNT]);
-      STRAY_FILLS_ADDRESS:
+      STRAY_FILLS_ADDRESS: begin
         check_range("STRAY_FILLS", value, low[STRAY_COUNT] - clear_high[STRAY_COUNT], high[STRAY_COUNT] - clear_low[STRAY_COUNT]);
-      EXCESS_CREDITS_ADDRESS:
+        if (!model.fabric_counter_read(1'b1, value, taken, answered)) fail(model.message);
+      end
+      EXCESS_CREDITS_ADDRESS: begin
         check_range("EXCESS_CREDITS", value, low[EXCESS_COUNT] - clear_high[EXCESS_COUNT],
                     high[EXCESS_COUNT] - clear_low[EXCESS_COUNT]);
+        if (!model.fabric_counter_read(1'b0, value, taken, answered)) fail(model.message);
+      end
       default: ;
     endcase
   endfunction
@@ -1393,6 +1415,104 @@
       if (value != expected) fail($sformatf("register %03h reads %0d, expected %0d", address, value, expected));
     endtask
 
+    // ---------------------------------------------------------------------------
+    // Fabric errors and STATUS.FABRIC_ERROR
+    // ---------------------------------------------------------------------------
+    task automatic expect_fabric_error(bit expected, string when);
+      bit [31:0] status;
+      read_register(STATUS_ADDRESS, status);
+      if (status[2] != expected)
+        fail($sformatf("STATUS.FABRIC_ERROR reads %0d %s, expected %0d", status[2], when, expected));
+    endtask
+
+    // One fabric error at the next edge of an idle block: 0 a stray fill,
+    // 1 an excess miss credit, 2 an excess writeback credit, 3 both credits.
+    function automatic void inject_fabric_error(int kind);
+      case (kind)
+        0:       fabric.add_stray(4'(below(16)), NEVER);
+        1:       inject_miss_credits = 1;
+        2:       inject_wb_credits = 1;
+        default: begin
+                   inject_miss_credits = 1;
+                   inject_wb_credits = 1;
+                 end
+      endcase
+    endfunction
+
+    // A fill that the fabric repeats in mid-traffic is stray, because its
+    // entry has already received its fill.
+    task automatic stray_in_traffic();
+      longint strays_before;
+      longint start;
+      strays_before = totals[STRAY_COUNT];
+      start = cycle;
+      fabric.duplicate_rate = 100;
+      while (totals[STRAY_COUNT] == strays_before) begin
+        tick();
+        if (cycle - start > 3000) fail("no duplicated fill within 3,000 cycles of traffic");
+      end
+      fabric.duplicate_rate = 0;
+      tick(8);
+    endtask
+
+    // A counter clear of fixed timing, driven by the test thread itself. Both
+    // write channels are offered after edge base + 4 and the response is
+    // taken at once, and one fabric error falls at edge base + pulse.
+    task automatic clear_near_error(int kind, int pulse, output bit kept, output longint lead);
+      bit [31:0] value;
+      bit [31:0] status;
+      bit        idle_before;
+      longint    base;
+      longint    aw_start;
+      longint    w_start;
+      longint    b_start;
+
+      csr_tick();
+      base = cycle;
+      aw_start = aw_count;
+      w_start = w_count;
+      b_start = b_count;
+      idle_before = block_idle_now();
+      while (b_count == b_start || cycle < base + pulse) begin
+        if (cycle == base + pulse - 1) inject_fabric_error(kind);
+        if (cycle == base + 4) begin
+          clear_started = cycle;
+          model.fabric_clear_started();
+          axil_awaddr = COUNTER_CLEAR_ADDRESS;
+          axil_wdata = 32'd1;
+          axil_wstrb = 4'hF;
+          axil_awvalid = 1'b1;
+          axil_wvalid = 1'b1;
+          axil_bready = 1'b1;
+        end
+        tick();
+        if (aw_count != aw_start) axil_awvalid = 1'b0;
+        if (w_count != w_start) axil_wvalid = 1'b0;
+        if (b_count != b_start) axil_bready = 1'b0;
+        if (cycle - base > 200) fail("counter clear of fixed timing not answered within 200 cycles");
+      end
+      if (last_b_response != OKAY) fail($sformatf("counter clear answered %0d", last_b_response));
+      clear_answered = cycle;
+      clear_low = count_ring[int'((write_taken_cycle - 4) % 64)];
+      clear_high = counts;
+      clear_idle = idle_before && block_idle_now();
+      model.fabric_clear(write_taken_cycle - 4, cycle);
+      lead = write_taken_cycle - (base + pulse);
+
+      // the counter keeps a count of its clear edge, and the flag moves with it
+      tick(8);
+      read_register(kind == 0 ? STRAY_FILLS_ADDRESS : EXCESS_CREDITS_ADDRESS, value);
+      read_register(STATUS_ADDRESS, status);
+      if (value != 0 && value != ((kind == 3) ? 2 : 1))
+        fail($sformatf("counter reads %0d after one fabric error of kind %0d near its clear", value, kind));
+      if (status[2] != (value != 0))
+        fail($sformatf("STATUS.FABRIC_ERROR reads %0d with the counter at %0d, error %0d edges before the clear handshake",
+                       status[2], value, lead));
+      kept = value != 0;
+      if (trace) $display("trace %0d clear near error kind %0d edge %0d handshake %0d kept %0d",
+                          cycle, kind, base + pulse, write_taken_cycle, kept);
+    endtask
+
     task automatic wait_line_read(bit [39:0] line);
       longint start;
       start = cycle;
@@ -1656,9 +1776,12 @@
 
       // a stray fill to every miss entry
       clear_counters();
+      tick(8);
+      expect_fabric_error(1'b0, "after a counter clear");
       for (int identifier = 0; identifier < 16; identifier++) fabric.add_stray(4'(identifier), NEVER);
       tick(60);
       read_expect(STRAY_FILLS_ADDRESS, 16);
+      expect_fabric_error(1'b1, "after stray fills");
       capacity_probe();
       readback();
     endtask
@@ -2134,6 +2257,11 @@
       bit [63:0] bits;
       bit [31:0] data;
       bit [3:0]  strobes;
+      bit        kept;
+      bit        previous;
+      bit        kept_seen;
+      bit        cleared_seen;
+      longint    lead;
 
       // reset values, and the two low address bits ignored
       read_all_registers();
@@ -2214,6 +2342,42 @@
       read_expect(REQUESTS_ADDRESS, 60);
       read_counters();
 
+      // each fabric error at idle sets STATUS.FABRIC_ERROR, and a clear resets it
+      for (int kind = 0; kind < 4; kind++) begin
+        clear_counters();
+        tick(8);
+        expect_fabric_error(1'b0, "after a counter clear");
+        inject_fabric_error(kind);
+        tick(8);
+        read_expect(kind == 0 ? STRAY_FILLS_ADDRESS : EXCESS_CREDITS_ADDRESS, (kind == 3) ? 2 : 1);
+        expect_fabric_error(1'b1, $sformatf("after a fabric error of kind %0d", kind));
+        read_counters();
+        expect_fabric_error(1'b1, "after further reads");
+      end
+      write_register(STATUS_ADDRESS, 32'd0);
+      write_register(COUNTER_CLEAR_ADDRESS, 32'h0000_0001, 4'b1110);
+      write_register(COUNTER_CLEAR_ADDRESS, 32'hFFFF_FFFE);
+      expect_fabric_error(1'b1, "after writes that clear nothing");
+      read_expect(EXCESS_CREDITS_ADDRESS, 2);
+
+      // one fabric error at every edge around a clear edge
+      for (int kind = 0; kind < 4; kind++) begin
+        cleared_seen = 1'b0;
+        kept_seen = 1'b0;
+        previous = 1'b0;
+        for (int pulse = 1; pulse <= 14; pulse++) begin
+          clear_near_error(kind, pulse, kept, lead);
+          if (kept && !previous)
+            $display("kagu_rau_tb: fabric error of kind %0d kept from %0d edges before the clear handshake", kind, lead);
+          previous = kept;
+          if (kept) kept_seen = 1'b1;
+          else cleared_seen = 1'b1;
+        end
+        if (!(kept_seen && cleared_seen))
+          fail($sformatf("fabric errors of kind %0d around a clear were all %s", kind, kept_seen ? "kept" : "cleared"));
+      end
+      expect_fabric_error(1'b1, "after a fabric error after the clear");
+
       // STATUS with a fill held
       line = stimulus.fresh_line(-1);
       fabric.held_lines[line] = 1'b1;
@@ -2241,11 +2405,13 @@
       stimulus.traffic_on = 1'b1;
       tick(1200);
       read_counters();
+      expect_fabric_error(1'b1, "across traffic");
 
       // counter clear, window changes and counter reads in mid-traffic
       clear_counters();
       tick(600);
       read_counters();
+      expect_fabric_error(1'b0, "after a counter clear in mid-traffic");
       set_window(base + 40'd100, limit - 40'd100);
       tick(600);
       read_check(WINDOW_BASE_LO_ADDRESS);
@@ -2302,6 +2468,8 @@
     task automatic test_resets();
       bit [39:0] lines[$];
       bit [31:0] age;
+      bit [31:0] status;
+      longint    offered;
 
       for (int index = 0; index < 64; index++) lines.push_back(stimulus.fresh_line((index / 2) * 7));
       for (int index = 0; index < 16; index++) lines.push_back(stimulus.fresh_line(3 + 7 * (index % 2)));
@@ -2314,17 +2482,34 @@
       reset_garbage = 1'b1;
       resume_probe = 1'b1;
 
+      // a stray fill and both excess credits before the traffic starts
+      inject_fabric_error(0);
+      tick(4);
+      inject_fabric_error(3);
+      tick(8);
+      expect_fabric_error(1'b1, "after a stray fill and two excess credits");
+
       for (int round = 0; round < 2; round++) begin
         // core reset alone in mid-traffic, after an odd and then an even number of accesses
         stimulus.traffic_on = 1'b1;
         tick(500);
         write_register(WINDOW_LIMIT_LO_ADDRESS, 32'hFFFF_FF00 | 32'(below(256)));
         write_register(EVENT_AGE_ADDRESS, 32'(below(200)));
+        expect_fabric_error(1'b1, "in mid-traffic before a core reset");
         if (csr_accesses % 2 != 1 - round) read_check(ID_ADDRESS);
         reset_keep_valid = (round == 1);
+        resume_probe = (round == 1);
         reset_with_read(round * 2);
         reset_keep_valid = 1'b0;
 
+        // The first access after the reset reads STATUS. In the first round
+        // no fabric error follows the reset, so the flag must read 0.
+        read_register(STATUS_ADDRESS, status);
+        if (read_taken_cycle > core_resume_edge + 6)
+          fail($sformatf("read taken %0d cycles after the core reset ended", read_taken_cycle - core_resume_edge));
+        if (round == 0 && status[2]) fail("STATUS.FABRIC_ERROR reads 1 after a core reset");
+        resume_probe = 1'b1;
+
         // registers read their reset values, and INIT_DONE is 0 during tag clearing
         read_all_registers();
         wait_ready();
@@ -2343,9 +2528,12 @@
         join
         tick(300);
 
-        // register reset alone in mid-traffic, with a write in flight
+        // register reset alone in mid-traffic, with a write in flight; the
+        // flag is set in the first round and clear in the second
         clear_counters();
         tick(200);
+        if (round == 0) stray_in_traffic();
+        expect_fabric_error(round == 0, "before a register reset");
         if (csr_accesses % 2 != 1 - round) read_check(ID_ADDRESS);
         age = 32'(1 + below(100));
         if (round == 0) begin
@@ -2368,7 +2556,15 @@
           event_age_either = 1'b1;
           event_age_other = age;
         end
+
+        // the first access after the register reset, offered from edge 3'
         csr_tick();
+        offered = cycle;
+        read_register(STATUS_ADDRESS, status);
+        if (read_taken_cycle > offered + 6)
+          fail($sformatf("read offered after a register reset taken after %0d cycles", read_taken_cycle - offered));
+        if (status[2] != (round == 0))
+          fail($sformatf("STATUS.FABRIC_ERROR reads %0d after a register reset, %0d before it", status[2], round == 0));
         read_check(EVENT_AGE_ADDRESS);
         tick(400);
         read_counters();
@@ -2422,6 +2618,8 @@
       // stray fills and excess credits at idle are counted exactly
       drain();
       clear_counters();
+      tick(8);
+      expect_fabric_error(1'b0, "after a counter clear");
       for (int identifier = 0; identifier < 16; identifier++) fabric.add_stray(4'(identifier), NEVER);
       tick(60);
       inject_miss_credits = 3;
@@ -2429,6 +2627,7 @@
       tick(20);
       read_expect(STRAY_FILLS_ADDRESS, 16);
       read_expect(EXCESS_CREDITS_ADDRESS, 5);
+      expect_fabric_error(1'b1, "after stray fills and excess credits");
       read_counters();
       reset_garbage = 1'b0;
       resume_probe = 1'b0;
--- a/tb/kr_tb_model.sv
+++ b/tb/kr_tb_model.sv
@@ -30,6 +30,15 @@
   bit [39:0]   answered_line;
   string       message;
 
+  // edges of stray fills and excess credits, and the last counter clear
+  longint      fabric_errors[$];
+  longint      fabric_clear_low;
+  longint      fabric_clear_high;
+  longint      fabric_count_read;
+  longint      fabric_flag_read;
+  bit          stray_zero_read;
+  bit          excess_zero_read;
+
   function new(bit [63:0] salt);
     this.salt = salt;
     errors_accepted = 0;
@@ -37,6 +46,7 @@
     last_error_answered = -1;
     answered_line = 40'd0;
     message = "";
+    fabric_reset();
   endfunction
 
   // ===========================================================================
@@ -257,6 +267,74 @@
     return 1'b1;
   endfunction
 
+  // ===========================================================================
+  // STATUS.FABRIC_ERROR
+  // ===========================================================================
+  // The flag is set at the edge at which STRAY_FILLS or EXCESS_CREDITS counts,
+  // so it follows the same counting delay and clear edge as the counters.
+  function void fabric_reset();
+    fabric_errors.delete();
+    fabric_clear_low = -1;
+    fabric_clear_high = -1;
+    fabric_count_read = -1;
+    fabric_flag_read = -1;
+    stray_zero_read = 1'b0;
+    excess_zero_read = 1'b0;
+  endfunction
+
+  function void fabric_error(longint cycle);
+    fabric_errors.push_back(cycle);
+  endfunction
+
+  // A counter clear in progress forgets what earlier reads have shown.
+  function void fabric_clear_started();
+    fabric_count_read = -1;
+    fabric_flag_read = -1;
+    stray_zero_read = 1'b0;
+    excess_zero_read = 1'b0;
+  endfunction
+
+  // Counts up to edge low are cleared for certain, and counts after edge
+  // high are kept for certain.
+  function void fabric_clear(longint low, longint high);
+    while (fabric_errors.size() > 0 && fabric_errors[0] <= low) void'(fabric_errors.pop_front());
+    fabric_clear_low = low;
+    fabric_clear_high = high;
+  endfunction
+
+  // the flag for a read taken at edge taken: 1 must, 0 must not, -1 either
+  function int fabric_flag(longint taken, bit clear_overlaps);
+    if (fabric_errors.size() == 0) return 0;
+    if (clear_overlaps) return -1;
+    if (fabric_count_read >= 0 && taken > fabric_count_read) return 1;
+    foreach (fabric_errors[index]) begin
+      if (fabric_errors[index] > fabric_clear_high && fabric_errors[index] <= taken - 4) return 1;
+    end
+    return -1;
+  endfunction
+
+  // The flag and the two counters change at one edge, so a counter read
+  // nonzero sets the flag for every later read, and a flag read 1 rules out
+  // two later counter reads of 0 until the next clear.
+  function bit fabric_counter_read(bit stray, bit [31:0] value, longint taken, longint answered);
+    if (value != 32'd0) begin
+      if (fabric_count_read < 0) fabric_count_read = answered;
+      return 1'b1;
+    end
+    if (fabric_flag_read < 0 || taken <= fabric_flag_read) return 1'b1;
+    if (stray) stray_zero_read = 1'b1;
+    else excess_zero_read = 1'b1;
+    if (stray_zero_read && excess_zero_read) begin
+      message = "STRAY_FILLS and EXCESS_CREDITS read 0 after STATUS.FABRIC_ERROR read 1";
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  function void fabric_flag_seen(longint answered);
+    if (fabric_flag_read < 0) fabric_flag_read = answered;
+  endfunction
+
   // Core reset: the cache and every request in flight are lost, and each
   // word falls back to the fabric's copy.
   function void reset();
@@ -268,6 +346,7 @@
     errors_answered = 0;
     error_cycles.delete();
     last_error_answered = -1;
+    fabric_reset();
   endfunction
 
 endclass
