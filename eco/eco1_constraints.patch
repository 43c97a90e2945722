--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -12,18 +12,6 @@
 set_clock_uncertainty -setup 30 [get_clocks axi_clk]
 set_clock_uncertainty -hold 8 [get_clocks axi_clk]
 
-# RESET HOLD INTO THE BUS DOMAIN
-# The slave's hold flop loads only on clk edges that are also bus edges, so
-# its paths into the bus domain have a whole bus cycle. The proof is the
-# structure: its load enable is the divider's phase flop, the same net that
-# enables the ICG making axi_clk, so it never changes on a clk edge that the
-# gate does not pass. The bench's reset_bus run checks the resulting timing
-# at the ports.
-set bus_hold [get_cells {u_reset_control.bus_hold*}]
-set_multicycle_path -setup 2 -start -from $bus_hold -to [get_clocks axi_clk]
-# Hold stays on the bus edge that launches the hold flop
-set_multicycle_path -hold 1 -start -from $bus_hold -to [get_clocks axi_clk]
-
 # MODE
 # Functional mode keeps the SRAM enables free of the test gate
 set_case_analysis 0 [get_ports test_mode]
--- a/checks/handoff/pair/cd_estimator_pair_flat.sdc
+++ b/checks/handoff/pair/cd_estimator_pair_flat.sdc
@@ -18,19 +18,6 @@
 
 set_propagated_clock [all_clocks]
 
-# RESET HOLD INTO THE BUS DOMAIN
-# Each slave's hold flop loads only on clk edges that are also its bus
-# edges, so its paths into its own bus domain have a whole bus cycle. The
-# load enable is the divider's phase flop, the same net that enables the ICG
-# making that instance's axi_clk. The two instances share no net inside, so
-# each multicycle names its own flop and its own bus clock.
-foreach line {line0 line1} {
-  set bus_hold [get_cells u_$line/u_reset_control.bus_hold*]
-  set_multicycle_path -setup 2 -start -from $bus_hold -to [get_clocks axi_clk_$line]
-  # Hold stays on the bus edge that launches the hold flop
-  set_multicycle_path -hold 1 -start -from $bus_hold -to [get_clocks axi_clk_$line]
-}
-
 # MODE
 # Functional mode keeps the SRAM enables free of the test gate
 set_case_analysis 0 [get_ports test_mode]
