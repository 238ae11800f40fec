diff -ruN a/constraints/func.sdc b/constraints/func.sdc
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -5,7 +5,8 @@
 #   link_a_clk, link_b_clk and spi_sclk reach their registers through clock_mux
 #     cells (sg13g2_mux2_2) that pass the functional clock while test_mode is 0
 #   reset_sync and spi_target pass the functional resets while test_mode is 0
-#   dec_clk is core_clk inverted, with no register between the two pins
+#   dec_clk is core_clk inverted, with no register between the two pins, and
+#     leaves through the stretch gate u_core.u_decision_clock.u_stretch
 #   scan_out is driven by the last register of each chain through an AND with
 #     test_mode, or tied low before the chains are stitched
 #
@@ -44,6 +45,11 @@
 # controller's capture edge is this generated clock at our pin.
 create_generated_clock -name dec_clk -source [get_ports core_clk] -divide_by 1 -invert [get_ports dec_clk]
 
+# The stretch gate's B input comes from a delay cell and only ends the high
+# phase. The rising edge E, which every dec_clk check uses, is made by input
+# A, so B is not timed. Timed through B, E would read a delay cell late.
+set_disable_timing -from B -to X [get_cells u_core.u_decision_clock.u_stretch]
+
 # Clock tree
 
 if {[info exists ::clock_tree_built] && $::clock_tree_built} {
diff -ruN a/constraints/shift.sdc b/constraints/shift.sdc
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -29,6 +29,11 @@
 # against it here, but its port is then a clock and not an untimed output.
 create_generated_clock -name dec_clk -source [get_ports core_clk] -divide_by 1 -invert [get_ports dec_clk]
 
+# The stretch gate's B input comes from a delay cell and only ends the high
+# phase. The rising edge E, which every dec_clk check uses, is made by input
+# A, so B is not timed. Timed through B, E would read a delay cell late.
+set_disable_timing -from B -to X [get_cells u_core.u_decision_clock.u_stretch]
+
 # Clock tree
 
 if {[info exists ::clock_tree_built] && $::clock_tree_built} {
