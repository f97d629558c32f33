--- a/flow/chains.tcl
+++ b/flow/chains.tcl
@@ -29,6 +29,11 @@
       if {![$iterm isInputSignal]} continue
       set inst [$iterm getInst]
       set inverts [scan_repeater_inverts [[$inst getMaster] getName]]
+
+      # Release 1.1 gates each scan_out with scan_en, which is high in shift
+      if {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
+        set inverts 0
+      }
       if {$inverts >= 0} {
         foreach out [$inst getITerms] {
           if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
--- a/flow/eco_route.tcl
+++ b/flow/eco_route.tcl
@@ -1,6 +1,7 @@
-# ECO round on the routed database, second session: routing of the changed nets, fill and hand-off
+# ECO round on the routed database, second session: routing of the changed nets, fill and hand-off.
+# Release 1.1 runs this copy, whose scan chains pass the scan_out gates.
 source flow/backend.tcl
-source flow/chains.tcl
+source $::env(ECO_SOURCES)/flow/chains.tcl
 read_stage $out/eco_repair.odb
 set ::clock_tree_built 1
 read_constraints
