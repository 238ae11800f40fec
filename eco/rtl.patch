diff -ruN a/rtl/decision_clock.sv b/rtl/decision_clock.sv
--- a/rtl/decision_clock.sv
+++ b/rtl/decision_clock.sv
@@ -0,0 +1,29 @@
+// Forwarded decision clock: core_clk inverted, with its high phase stretched
+//
+// dec_clk's high phase is core_clk's low phase, which the core_clk input pad
+// shortens at the slow corner, and the output pad narrows it again into the
+// board load. The OR holds dec_clk high until a delayed copy of the inverted
+// clock falls, so the high phase gains one delay cell. The rising edge, which
+// the controller samples on, still comes from the undelayed input A.
+module decision_clock (
+    input  logic clk,
+    output logic dec_clk
+);
+
+    logic inverted;
+    logic inverted_delayed;
+
+    assign inverted = ~clk;
+
+    sg13g2_dlygate4sd3_1 u_stretch_delay (
+        .A (inverted),
+        .X (inverted_delayed)
+    );
+
+    sg13g2_or2_2 u_stretch (
+        .A (inverted),
+        .B (inverted_delayed),
+        .X (dec_clk)
+    );
+
+endmodule
diff -ruN a/rtl/pontedera_core.sv b/rtl/pontedera_core.sv
--- a/rtl/pontedera_core.sv
+++ b/rtl/pontedera_core.sv
@@ -39,7 +39,10 @@
     // The inversion puts the controller's sampling edge half a period after launch.
     // The layout adds the rest of the delay that centres the data window.
 
-    assign dec_clk = ~core_clk;
+    decision_clock u_decision_clock (
+        .clk     (core_clk),
+        .dec_clk (dec_clk)
+    );
 
     // Scan chains are stitched in the layout
 
