diff -ruN a/flow/sdc/vma.sdc b/flow/sdc/vma.sdc
--- a/flow/sdc/vma.sdc
+++ b/flow/sdc/vma.sdc
@@ -52,11 +52,6 @@
   set_case_analysis 0 [get_ports scan_en]
 }
 
-# RESERVED BANK OUTPUTS
-# The bank ties po_rsvd and pi_rsvd low until the late kill drives them, and
-# its timing view has no arc to them, so the top holds them at 0.
-set_case_analysis 0 [get_pins {u_bank*/po_rsvd u_bank*/pi_rsvd}]
-
 # DRIVERS AND LOADS
 if {![info exists ::env(TIMING_VIEW)]} {
   set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
