# TOP BACK END
# Read after flow/flow.mk, whose stamps, stage macro and bank views it uses.
.PHONY: top-stitch top-cts top-route top-final top-picture-routed check-floorplan-top-final
TOP_BACK_END := $(OPEN) $(TOP_SETTINGS) $(TOP_SDC)

$(TOP)/stamps/scan_stitch: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/scan_stitch_top.tcl $(TOP_BACK_END),$(FLOW_TOOLS))
$(TOP)/4_1_stitch.odb: $(TOP)/3_4_placed.odb $(TOP)/stamps/scan_stitch
	$(call flow_openroad,vma,scan_stitch_top.tcl,4_1_stitch)

# The trees, the bank trunk and their balance, then timing repair in a
# session of its own on the built tree.
$(TOP)/stamps/clock_tree: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/cts_top.tcl $(TOP_BACK_END) $(BANK_VIEWS),$(FLOW_TOOLS))
$(TOP)/4_2_tree.odb: $(TOP)/4_1_stitch.odb $(TOP)/stamps/clock_tree
	$(call flow_openroad,vma,cts_top.tcl,4_2_tree)

$(TOP)/stamps/cts_repair: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/cts_repair_top.tcl $(TOP_BACK_END),$(FLOW_TOOLS))
$(TOP)/4_3_cts.odb: $(TOP)/4_2_tree.odb $(TOP)/stamps/cts_repair
	$(call flow_openroad,vma,cts_repair_top.tcl,4_3_cts)

$(TOP)/stamps/global_route: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/global_route_top.tcl $(TOP_BACK_END),$(FLOW_TOOLS))
$(TOP)/5_1_global_route.odb: $(TOP)/4_3_cts.odb $(TOP)/stamps/global_route
	$(call flow_openroad,vma,global_route_top.tcl,5_1_global_route)

$(TOP)/stamps/detail_route: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/detail_route_top.tcl $(TOP_BACK_END),$(FLOW_TOOLS))
$(TOP)/5_2_detail.odb: $(TOP)/5_1_global_route.odb $(TOP)/stamps/detail_route
	$(call flow_openroad,vma,detail_route_top.tcl,5_2_detail)
	mv -f $(TOP)/5_2_route.odb $@

# ROUTED REPAIR
# Repeaters on register-tree nets with slow wires, and hold margin on the
# ingress inputs, on the extracted routed top. Extraction runs in a session
# of its own (extract_row.tcl, shared with the derivative).
$(TOP)/stamps/route_eco: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/extract_row.tcl $(FLOW_SCRIPTS)/route_eco_top.tcl \
	  $(FLOW_SCRIPTS)/vma_route_eco_settings.tcl $(TOP_BACK_END),$(FLOW_TOOLS))
$(TOP)/5_2_route.odb: export EXTRACT_STAGE := 5_2_detail
$(TOP)/5_2_route.odb: $(TOP)/5_2_detail.odb $(TOP)/stamps/route_eco
	$(call flow_openroad,vma,extract_row.tcl,5_2_extract)
	$(call flow_openroad,vma,route_eco_top.tcl,5_2_route)

# ECO ON THE ROUTED DATABASE
# Extracts the routed top and writes the swaps and the delay cells for hold
# that the final stage applies. The second session judges hold at the fast
# corner alone and appends to the first one's script, so both always run.
$(TOP)/stamps/eco: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/eco_top.tcl $(FLOW_SCRIPTS)/eco_hold_top.tcl $(TOP_BACK_END),$(FLOW_TOOLS))
$(TOP)/5_3_eco.tcl: $(TOP)/5_2_route.odb $(TOP)/stamps/eco
	$(call flow_openroad,vma,eco_top.tcl,5_3_eco)
	$(call flow_openroad,vma,eco_hold_top.tcl,5_3_eco_hold)

# FINAL
# Fill, the database, DEF, netlist and one extraction, then the chain file
# for the shift simulation, traced on the final database.
$(TOP)/stamps/final: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/final_top.tcl $(FLOW_SCRIPTS)/scan_chains_top.tcl $(TOP_BACK_END),$(FLOW_TOOLS))
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/5_2_route.odb $(TOP)/5_3_eco.tcl $(TOP)/stamps/final
	@mkdir -p $(TOP)/logs
	LEVEL=vma $(OPENROAD_RUN) $(FLOW_SCRIPTS)/final_top.tcl \
	  > $(TOP)/logs/6_final.log 2>&1 || { tail -30 $(TOP)/logs/6_final.log; exit 1; }
$(TOP)/scan_chains.txt: $(TOP)/final.odb
	CHAIN_ODB=$< CHAIN_FILE=$@.new LEVEL=vma $(OPENROAD_RUN) $(FLOW_SCRIPTS)/scan_chains_top.tcl \
	  > $(TOP)/logs/6_scan_chains.log 2>&1 || { tail -30 $(TOP)/logs/6_scan_chains.log; rm -f $@.new; exit 1; }
	@grep '^scan:' $(TOP)/logs/6_scan_chains.log
	mv -f $@.new $@

# GDS
# The banks' own GDS is merged under their cell, like the kit's cells. KLayout
# takes the format from the name, so the new file ends in .gds.
TOP_LEFS = $(abspath $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(BANK)/views/vma_bank.lef)
TOP_CELL_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(TOP)/stamps/gds: $(TOP)/final.def $(BANK)/final.gds flow-force
	$(call flow_stamp,$(TOP)/final.def $(BANK)/final.gds $(FLOW_SCRIPTS)/stream.py,$(TOP_LEFS) $(TOP_CELL_GDS))
$(TOP)/final.gds: $(TOP)/stamps/gds
	STREAM_LYT=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt STREAM_LEFS="$(TOP_LEFS)" \
	  STREAM_GDS="$(TOP_CELL_GDS) $(abspath $(BANK)/final.gds)" STREAM_DEF=$(TOP)/final.def STREAM_TOP=vma \
	  STREAM_GDS_OUT=$(TOP)/final.new.gds klayout -b -r $(FLOW_SCRIPTS)/stream.py > $(TOP)/logs/6_stream.log 2>&1 || \
	  { tail -30 $(TOP)/logs/6_stream.log; rm -f $(TOP)/final.new.gds; exit 1; }
	@grep '^stream:' $(TOP)/logs/6_stream.log
	mv -f $(TOP)/final.new.gds $@

top-stitch: $(TOP)/4_1_stitch.odb
top-cts: $(TOP)/4_3_cts.odb
top-route: $(TOP)/5_2_route.odb
top-final: $(TOP)/final.odb $(TOP)/final.gds $(TOP)/scan_chains.txt

# CHECKS AND PICTURE
# The routed top against the floorplan targets, with its chains stitched.
check-floorplan-top-final: $(TOP)/final.odb
	@CHECK_ODB=$< SCAN_STITCHED=1 LEVEL=vma $(OPENROAD_RUN) flow/check_floorplan.tcl \
	  > $(TOP)/logs/check_floorplan_final.log 2>&1; \
	  status=$$?; grep '^floorplan:' $(TOP)/logs/check_floorplan_final.log; \
	  if [ $$status -ne 0 ]; then echo "check-floorplan-top-final: failed (exit $$status)"; exit 1; fi; \
	  grep -q '^floorplan: vma, 0 failures' $(TOP)/logs/check_floorplan_final.log || \
	    { echo "check-floorplan-top-final: no summary"; exit 1; }

top-picture-routed: $(TOP)/final.gds $(BANK)/final.def
	@mkdir -p $(TOP)/reports
	PICTURE_GDS=$< PICTURE_PNG=$(abspath $(TOP)/reports/top_routed.png) PICTURE_WIDTH=720 \
	  PICTURE_SRAM_LEF=$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef PICTURE_BANK_DEF=$(BANK)/final.def \
	  klayout -b -r $(FLOW_SCRIPTS)/picture_top.py > $(TOP)/logs/picture_routed.log 2>&1
