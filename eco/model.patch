--- a/model/kagu_rau_ref.py
+++ b/model/kagu_rau_ref.py
@@ -110,7 +110,10 @@
     0x05C: "excess_credits",
 }
 
-ID_VALUE = 0x4B520001
+ID_VALUE = 0x4B520002
+
+# Counters whose counts set STATUS.FABRIC_ERROR
+FABRIC_COUNTERS = ("stray_fills", "excess_credits")
 
 # Writable bits of each RW register and its reset value
 RW_REGISTERS = {
@@ -149,6 +152,7 @@
     registers: dict = field(default_factory=dict)
     counters: dict = field(default_factory=dict)
     set_bits: dict = field(default_factory=dict)
+    fabric_error: bool = False
 
     def __post_init__(self) -> None:
         self.core_reset()
@@ -157,9 +161,15 @@
         self.registers = {address: reset for address, (_, reset) in RW_REGISTERS.items()}
         self.counters = {name: 0 for name in COUNTERS.values()}
         self.set_bits = {}
+        self.fabric_error = False
+
+    def csr_reset(self) -> None:
+        """A register reset alone keeps registers, counters and the flag."""
 
     def count(self, name: str, amount: int = 1) -> None:
         self.counters[name] = (self.counters[name] + amount) & MASK32
+        if amount and name in FABRIC_COUNTERS:
+            self.fabric_error = True
 
     # Window
     def window(self) -> tuple:
@@ -192,7 +202,7 @@
         if address == REG_ID:
             return ID_VALUE, RESP_OKAY
         if address == REG_STATUS:
-            return 0x3, RESP_OKAY
+            return 0x3 | int(self.fabric_error) << 2, RESP_OKAY
         if address in RW_REGISTERS:
             return self.registers[address], RESP_OKAY
         if address == REG_COUNTER_CLEAR:
@@ -212,6 +222,7 @@
         if address == REG_COUNTER_CLEAR:
             if strobes & 1 and data & 1:
                 self.counters = {name: 0 for name in COUNTERS.values()}
+                self.fabric_error = False
             return RESP_OKAY
         if address in (REG_ID, REG_STATUS) or address in COUNTERS:
             return RESP_OKAY
@@ -293,13 +304,13 @@
 
     # Register file
     fresh = KaguRau()
-    expect("ID", fresh.read(REG_ID), (0x4B520001, RESP_OKAY))
+    expect("ID", fresh.read(REG_ID), (0x4B520002, RESP_OKAY))
     expect("limit high reset", fresh.read(REG_WINDOW_LIMIT_HI), (0xFF, RESP_OKAY))
     expect("event age reset", fresh.read(REG_EVENT_AGE), (0x100, RESP_OKAY))
     expect("strobed write", fresh.write(REG_EVENT_AGE, 0xFFFF_ABCD, 0b0001), RESP_OKAY)
     expect("strobed value", fresh.read(REG_EVENT_AGE), (0x01CD, RESP_OKAY))
     expect("unused bits read zero", (fresh.write(REG_WINDOW_BASE_HI, MASK32), fresh.read(REG_WINDOW_BASE_HI)), (RESP_OKAY, (0xFF, RESP_OKAY)))
-    expect("write to RO ignored", (fresh.write(REG_ID, 0), fresh.read(REG_ID)[0]), (RESP_OKAY, 0x4B520001))
+    expect("write to RO ignored", (fresh.write(REG_ID, 0), fresh.read(REG_ID)[0]), (RESP_OKAY, 0x4B520002))
     expect("unmapped read", fresh.read(0x100), (0, RESP_SLVERR))
     expect("unmapped write", fresh.write(0x0FC, 1), RESP_SLVERR)
     expect("clear reads zero", fresh.read(REG_COUNTER_CLEAR), (0, RESP_OKAY))
@@ -308,6 +319,21 @@
     unit.counters["events"] = MASK32
     unit.count("events")
     expect("counter wraps", unit.read(0x050), (0, RESP_OKAY))
+    # Fabric error flag
+    expect("flag clear at reset", fresh.read(REG_STATUS), (0x3, RESP_OKAY))
+    fresh.count("events")
+    expect("other counts leave the flag", fresh.read(REG_STATUS), (0x3, RESP_OKAY))
+    fresh.count("stray_fills")
+    expect("stray fill sets the flag", fresh.read(REG_STATUS), (0x7, RESP_OKAY))
+    fresh.csr_reset()
+    expect("register reset keeps the flag", fresh.read(REG_STATUS), (0x7, RESP_OKAY))
+    fresh.write(REG_COUNTER_CLEAR, 1)
+    expect("clear drops the flag", fresh.read(REG_STATUS), (0x3, RESP_OKAY))
+    fresh.write(REG_COUNTER_CLEAR, 1)
+    fresh.count("excess_credits", 2)
+    expect("count after a clear sets it", fresh.read(REG_STATUS), (0x7, RESP_OKAY))
+    fresh.core_reset()
+    expect("core reset clears the flag", fresh.read(REG_STATUS), (0x3, RESP_OKAY))
     unit.core_reset()
     expect("core reset restores window", unit.window(), (0, (1 << LINE_BITS) - 1))
 
