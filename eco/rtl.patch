--- a/rtl/kr_csr.sv
+++ b/rtl/kr_csr.sv
@@ -56,7 +56,7 @@
   localparam logic [9:0]  AddrCounterFirst  = 10'h010;
   localparam logic [9:0]  AddrCounterLast   = 10'h017;
 
-  localparam logic [31:0] BlockId           = 32'h4B52_0001;
+  localparam logic [31:0] BlockId           = 32'h4B52_0002;
   localparam logic [39:0] LimitReset        = 40'hFF_FFFF_FFFF;
   localparam logic [15:0] AgeReset          = 16'h0100;
 
@@ -110,11 +110,12 @@
 
   logic [Counters-1:0][31:0] counter;
   logic [31:0]               read_value;
+  logic                      fabric_error;
 
   always_comb begin
     case (word)
       AddrId:            read_value = BlockId;
-      AddrStatus:        read_value = {30'd0, idle, init_done};
+      AddrStatus:        read_value = {29'd0, fabric_error, idle, init_done};
       AddrWindowBaseLo:  read_value = window_base[31:0];
       AddrWindowBaseHi:  read_value = {24'd0, window_base[39:32]};
       AddrWindowLimitLo: read_value = window_limit[31:0];
@@ -207,6 +208,7 @@
 
   // Counters. A step in the cycle of a clear is counted after the clear.
   logic clear_now;
+  logic fabric_count;
 
   assign clear_now = write_now && word == AddrCounterClear && req_wstrb[0] && req_wdata[0];
 
@@ -222,4 +224,20 @@
     end
   end
 
+  // Fabric error flag: set at the edge at which STRAY_FILLS or EXCESS_CREDITS
+  // counts, cleared with the counters, so a count at the clear edge leaves it
+  // set. It is clocked by clk, not by the gated block clock, and updates at
+  // the same edges: it changes only where the gate is enabled.
+  assign fabric_count = count_pulse[Counters-2] || excess_step != '0;
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      fabric_error <= 1'b0;
+    end else if (clear_now) begin
+      fabric_error <= fabric_count;
+    end else if (fabric_count) begin
+      fabric_error <= 1'b1;
+    end
+  end
+
 endmodule
