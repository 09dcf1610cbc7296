--- a/constraints/mie_func.sdc
+++ b/constraints/mie_func.sdc
@@ -27,10 +27,11 @@
 set cfg [at_mean_arrival cfg_clk]
 
 # NOC AXI4 SLAVE
+# The floorplan revision moves the R channel to the south edge and gives the NoC stop 52% of the period.
 set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" noc_*]
-set_input_delay {*}$core -max 396 [get_ports -filter "direction == input" noc_*]
+set_input_delay {*}$core -max 490 [get_ports -filter "direction == input" noc_*]
 set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" noc_*]
-set_output_delay {*}$core -max 396 [get_ports -filter "direction == output" noc_*]
+set_output_delay {*}$core -max 490 [get_ports -filter "direction == output" noc_*]
 
 # CONTROLLER AXI4 MASTER
 set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" mc_*]
