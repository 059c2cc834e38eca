# ONE-ROW DERIVATIVE
# The late-kill function in one row of eight tall banks. Every stage runs in
# a working tree that holds the patched sources, the derivative's constraints
# and links to the flow scripts and the build, so the flow's own scripts read
# the derivative's RTL and SDC at their usual paths. Stages follow content
# stamps, as in the flow.
ROW_SRC := build/row/src
ROW_BANK := build/vma_bank_row
ROW_TOP := build/vma_row
ROW_SDC := $(ROW_SRC)/flow/sdc/vma_bank.sdc $(ROW_SRC)/flow/sdc/vma.sdc
.PHONY: row-src row-sdc row-bank-synth row-bank-floorplan row-bank-place row-bank-final row-bank-views

row-src: eco-src
	@mkdir -p $(ROW_SRC)/flow
	@for dir in rtl tb model; do ln -sfn $(abspath $(ECO_SRC))/$$dir $(ROW_SRC)/$$dir; done
	@ln -sfn $(abspath $(FLOW_SCRIPTS)) $(ROW_SRC)/flow/scripts
	@ln -sfn $(abspath build) $(ROW_SRC)/build

# Each level's SDC is the patched one followed by the derivative's clock limits.
$(ROW_SDC): $(ROW_SRC)/flow/sdc/%.sdc: row-src flow/sdc/row/%.sdc
	@mkdir -p $(@D)
	@cat $(ECO_SRC)/flow/sdc/$*.sdc flow/sdc/row/$*.sdc > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

row-sdc: $(ROW_SDC)

# Runs one OpenROAD stage in the working tree: level $(1), script $(2), log
# name $(3), more of the environment in $(4).
define row_openroad
	@mkdir -p $(dir $@)logs
	cd $(ROW_SRC) && LEVEL=$(1) $(4) $(OPENROAD_RUN) flow/scripts/$(2) > $(abspath $(dir $@))/logs/$(3).log 2>&1 || \
	  { tail -30 $(dir $@)logs/$(3).log; exit 1; }
endef

# Stage $(3) of level $(2) in folder $(1): script $(4), input database $(5),
# more stamped files in $(6).
define row_stage
$(1)/stamps/$(3): flow-force $(filter $(ROW_SRC)/%,$(6))
	$$(call flow_stamp,$(FLOW_SCRIPTS)/$(4) $(6),$$(FLOW_TOOLS))
$(1)/$(3).odb: $(5) $(1)/stamps/$(3)
	$$(call row_openroad,$(2),$(4),$(3))
endef

# BANK
ROW_BANK_SETTINGS := $(FLOW_SCRIPTS)/vma_bank_row_settings.tcl $(BANK_SETTINGS)
ROW_BANK_OPEN := $(OPEN) $(ROW_BANK_SETTINGS) $(ROW_SRC)/flow/sdc/vma_bank.sdc
ROW_BANK_BACK_END := $(FLOW_SCRIPTS)/vma_bank_row_back_end_settings.tcl $(FLOW_SCRIPTS)/vma_bank_back_end_settings.tcl \
  $(ROW_BANK_OPEN)
ROW_BANK_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(shell sed -n '/^set rtl_files {/,/^}/{s/^ *//;/^rtl\//p}' \
  $(FLOW_SCRIPTS)/vma_bank_settings.tcl))

$(ROW_BANK)/stamps/synth: flow-force row-src
	$(call flow_stamp,$(ROW_BANK_RTL) $(FLOW_SCRIPTS)/synth.tcl $(ROW_BANK_SETTINGS),$(FLOW_TOOLS))
$(ROW_BANK)/synth.v: $(ROW_BANK)/stamps/synth
	@mkdir -p $(ROW_BANK)/logs
	cd $(ROW_SRC) && LEVEL=vma_bank_row $(YOSYS_RUN) -l $(abspath $(ROW_BANK))/logs/1_synth.log \
	  -c flow/scripts/synth.tcl > /dev/null || { tail -30 $(ROW_BANK)/logs/1_synth.log; exit 1; }
$(ROW_BANK)/stamps/netlist: $(ROW_BANK)/synth.v
	$(call flow_stamp,$(ROW_BANK)/synth.v,)

$(eval $(call row_stage,$(ROW_BANK),vma_bank_row,2_1_scan,scan.tcl,$(ROW_BANK)/stamps/netlist,$(ROW_BANK_SETTINGS)))
$(eval $(call row_stage,$(ROW_BANK),vma_bank_row,2_2_floorplan,floorplan_bank_row.tcl,$(ROW_BANK)/2_1_scan.odb,$(ROW_BANK_SETTINGS)))
$(eval $(call row_stage,$(ROW_BANK),vma_bank_row,2_3_pdn,pdn_bank.tcl,$(ROW_BANK)/2_2_floorplan.odb,$(ROW_BANK_SETTINGS)))
$(eval $(call row_stage,$(ROW_BANK),vma_bank_row,3_1_global_place,global_place.tcl,$(ROW_BANK)/2_3_pdn.odb,$(ROW_BANK_OPEN)))
$(eval $(call row_stage,$(ROW_BANK),vma_bank_row,3_2_repair_design,repair_design.tcl,$(ROW_BANK)/3_1_global_place.odb,$(ROW_BANK_OPEN)))
$(eval $(call row_stage,$(ROW_BANK),vma_bank_row,3_3_repair_timing,repair_timing.tcl,$(ROW_BANK)/3_2_repair_design.odb,$(ROW_BANK_OPEN)))
$(eval $(call row_stage,$(ROW_BANK),vma_bank_row,3_4_placed,detail_place.tcl,$(ROW_BANK)/3_3_repair_timing.odb,$(ROW_BANK_OPEN)))
$(eval $(call row_stage,$(ROW_BANK),vma_bank_row,4_2_clock_tree,clock_tree.tcl,$(ROW_BANK)/4_1_stitch.odb,$(ROW_BANK_BACK_END)))

# The flow's global route, then repair with a slew margin on the tall bank's
# long nets, in one stage.
$(ROW_BANK)/stamps/5_1_global_route: flow-force $(ROW_SRC)/flow/sdc/vma_bank.sdc
	$(call flow_stamp,$(FLOW_SCRIPTS)/global_route.tcl $(FLOW_SCRIPTS)/route_repair_row.tcl $(ROW_BANK_BACK_END),$(FLOW_TOOLS))
$(ROW_BANK)/5_1_global_route.odb: $(ROW_BANK)/4_2_clock_tree.odb $(ROW_BANK)/stamps/5_1_global_route
	$(call row_openroad,vma_bank_row,global_route.tcl,5_1_global_route)
	$(call row_openroad,vma_bank_row,route_repair_row.tcl,5_1_route_repair)
$(eval $(call row_stage,$(ROW_BANK),vma_bank_row,5_2_route,detail_route.tcl,$(ROW_BANK)/5_1_global_route.odb,$(ROW_BANK_BACK_END)))

# The chain is traced on each database that it is written from.
$(ROW_BANK)/stamps/4_1_stitch: flow-force $(ROW_SRC)/flow/sdc/vma_bank.sdc
	$(call flow_stamp,$(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/scan_trace.tcl $(ROW_BANK_BACK_END),$(FLOW_TOOLS))
$(ROW_BANK)/4_1_stitch.odb: $(ROW_BANK)/3_4_placed.odb $(ROW_BANK)/stamps/4_1_stitch
	$(call row_openroad,vma_bank_row,scan_stitch.tcl,4_1_stitch)
	$(call row_openroad,vma_bank_row,scan_trace.tcl,4_1_scan_trace,CHAIN_ODB=$@ CHAIN_FILE=$(ROW_BANK)/reports/4_1_scan_chain.txt)
	@grep '^scan:' $(ROW_BANK)/logs/4_1_scan_trace.log

$(ROW_BANK)/stamps/final: flow-force $(ROW_SRC)/flow/sdc/vma_bank.sdc
	$(call flow_stamp,$(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/scan_trace.tcl $(ROW_BANK_BACK_END),$(FLOW_TOOLS))
$(ROW_BANK)/final.odb $(ROW_BANK)/final.def $(ROW_BANK)/final.spef $(ROW_BANK)/scan_chain.txt &: \
  $(ROW_BANK)/5_2_route.odb $(ROW_BANK)/stamps/final
	$(call row_openroad,vma_bank_row,final.tcl,6_final,FINAL_SOURCE=$(ROW_BANK)/5_2_route.odb)
	$(call row_openroad,vma_bank_row,scan_trace.tcl,6_scan_trace,CHAIN_ODB=$(ROW_BANK)/final.odb CHAIN_FILE=$(ROW_BANK)/scan_chain.txt)
	@grep '^scan:' $(ROW_BANK)/logs/6_scan_trace.log

$(ROW_BANK)/stamps/gds: $(ROW_BANK)/final.def flow-force
	$(call flow_stamp,$(ROW_BANK)/final.def $(FLOW_SCRIPTS)/stream.py,$(BANK_LEFS) $(BANK_CELL_GDS))
$(ROW_BANK)/final.gds: $(ROW_BANK)/stamps/gds
	STREAM_LYT=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt STREAM_LEFS="$(BANK_LEFS)" \
	  STREAM_GDS="$(BANK_CELL_GDS)" STREAM_DEF=$(ROW_BANK)/final.def STREAM_TOP=vma_bank STREAM_GDS_OUT=$(@:.gds=.new.gds) \
	  klayout -b -r $(FLOW_SCRIPTS)/stream.py > $(ROW_BANK)/logs/6_stream.log 2>&1 || \
	  { tail -30 $(ROW_BANK)/logs/6_stream.log; rm -f $(@:.gds=.new.gds); exit 1; }
	@grep '^stream:' $(ROW_BANK)/logs/6_stream.log
	mv -f $(@:.gds=.new.gds) $@

# One corner a session, as for the released bank.
$(ROW_BANK)/stamps/abstract: flow-force $(ROW_SRC)/flow/sdc/vma_bank.sdc
	$(call flow_stamp,$(FLOW_SCRIPTS)/abstract.tcl $(ROW_BANK_BACK_END),$(FLOW_TOOLS))
ROW_BANK_VIEWS := $(addprefix $(ROW_BANK)/views/,vma_bank.lef vma_bank_slow.lib vma_bank_typical.lib vma_bank_fast.lib)
ROW_BANK_HANDOFF := $(ROW_BANK_VIEWS) $(addprefix $(ROW_BANK)/views/,vma_bank.v vma_bank.sdc \
  vma_bank_slow.spef vma_bank_typical.spef vma_bank_fast.spef)
$(ROW_BANK_HANDOFF) &: $(ROW_BANK)/final.odb $(ROW_BANK)/final.spef $(ROW_BANK)/stamps/abstract
	@for corner in ss tt ff; do \
	  cd $(CURDIR)/$(ROW_SRC) && VIEW_CORNER=$$corner LEVEL=vma_bank_row $(OPENROAD_RUN) flow/scripts/abstract.tcl \
	    > $(abspath $(ROW_BANK))/logs/7_views_$$corner.log 2>&1 || { tail -30 $(CURDIR)/$(ROW_BANK)/logs/7_views_$$corner.log; exit 1; }; \
	done
	@echo "views of the routed bank" > $(ROW_BANK)/views/READY
$(ROW_BANK)/stamps/views: $(ROW_BANK_VIEWS)
	$(call flow_stamp,$(ROW_BANK_VIEWS),)

row-bank-synth: $(ROW_BANK)/synth.v
row-bank-floorplan: $(ROW_BANK)/2_3_pdn.odb
row-bank-place: $(ROW_BANK)/3_4_placed.odb
row-bank-final: $(ROW_BANK)/final.odb $(ROW_BANK)/final.gds $(ROW_BANK)/scan_chain.txt
row-bank-views: $(ROW_BANK_HANDOFF)

# TOP
ROW_TOP_SETTINGS := $(FLOW_SCRIPTS)/vma_row_settings.tcl $(TOP_SETTINGS)
ROW_TOP_OPEN := $(OPEN) $(ROW_TOP_SETTINGS) $(ROW_SRC)/flow/sdc/vma.sdc
ROW_TOP_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(shell sed -n '/^set rtl_files {/,/^}/{s/^ *//;/^rtl\//p}' \
  $(FLOW_SCRIPTS)/vma_settings.tcl))
.PHONY: row-top-synth row-top-floorplan row-top-place row-top-cts row-top-final row-top-views

$(ROW_TOP)/stamps/synth: flow-force row-src
	$(call flow_stamp,$(ROW_TOP_RTL) $(FLOW_SCRIPTS)/synth.tcl $(ROW_TOP_SETTINGS),$(FLOW_TOOLS))
$(ROW_TOP)/synth.v: $(ROW_TOP)/stamps/synth
	@mkdir -p $(ROW_TOP)/logs
	cd $(ROW_SRC) && LEVEL=vma_row $(YOSYS_RUN) -l $(abspath $(ROW_TOP))/logs/1_synth.log \
	  -c flow/scripts/synth.tcl > /dev/null || { tail -30 $(ROW_TOP)/logs/1_synth.log; exit 1; }
$(ROW_TOP)/stamps/netlist: $(ROW_TOP)/synth.v
	$(call flow_stamp,$(ROW_TOP)/synth.v,)

$(eval $(call row_stage,$(ROW_TOP),vma_row,2_1_scan,scan.tcl,$(ROW_TOP)/stamps/netlist $(ROW_BANK)/stamps/views,$(ROW_TOP_SETTINGS)))
$(eval $(call row_stage,$(ROW_TOP),vma_row,2_2_floorplan,floorplan_row.tcl,$(ROW_TOP)/2_1_scan.odb,$(ROW_TOP_SETTINGS)))
$(eval $(call row_stage,$(ROW_TOP),vma_row,2_3_pdn,pdn_row.tcl,$(ROW_TOP)/2_2_floorplan.odb,$(ROW_TOP_SETTINGS)))
$(eval $(call row_stage,$(ROW_TOP),vma_row,3_1_global_place,global_place.tcl,$(ROW_TOP)/2_3_pdn.odb,$(ROW_TOP_OPEN)))
$(eval $(call row_stage,$(ROW_TOP),vma_row,3_2_repair_design,repair_design.tcl,$(ROW_TOP)/3_1_global_place.odb,$(ROW_TOP_OPEN)))
$(eval $(call row_stage,$(ROW_TOP),vma_row,3_3_repair_timing,repair_timing.tcl,$(ROW_TOP)/3_2_repair_design.odb,$(ROW_TOP_OPEN)))
$(eval $(call row_stage,$(ROW_TOP),vma_row,3_4_placed,detail_place.tcl,$(ROW_TOP)/3_3_repair_timing.odb,$(ROW_TOP_OPEN)))
$(eval $(call row_stage,$(ROW_TOP),vma_row,4_1_stitch,scan_stitch_top.tcl,$(ROW_TOP)/3_4_placed.odb,$(ROW_TOP_OPEN)))

# The row's own trees, then the balance between the clocks with the port
# budgets read against them, in one stage.
$(ROW_TOP)/stamps/4_2_tree: flow-force $(ROW_SRC)/flow/sdc/vma.sdc
	$(call flow_stamp,$(FLOW_SCRIPTS)/cts_row.tcl $(FLOW_SCRIPTS)/trunk_row.tcl $(ROW_TOP_OPEN) $(ROW_BANK_VIEWS),$(FLOW_TOOLS))
$(ROW_TOP)/4_2_tree.odb: $(ROW_TOP)/4_1_stitch.odb $(ROW_TOP)/stamps/4_2_tree
	$(call row_openroad,vma_row,cts_row.tcl,4_2_tree)
	$(call row_openroad,vma_row,trunk_row.tcl,4_2_trunk)
	@grep '^trunk:' $(ROW_TOP)/logs/4_2_trunk.log
$(eval $(call row_stage,$(ROW_TOP),vma_row,4_3_cts,cts_repair_top.tcl,$(ROW_TOP)/4_2_tree.odb,$(ROW_TOP_OPEN)))

# The row's global route (the released stage's, with a whole route after
# timing repair in place of its incremental one), kept as 5_1_route_top.odb,
# then repair with the row's slew margin after that hold repair.
ROW_TOP_BACK_END := $(FLOW_SCRIPTS)/vma_row_back_end_settings.tcl $(ROW_TOP_OPEN)
$(ROW_TOP)/stamps/5_1_route_top: flow-force $(ROW_SRC)/flow/sdc/vma.sdc
	$(call flow_stamp,$(FLOW_SCRIPTS)/global_route_row.tcl $(ROW_TOP_OPEN),$(FLOW_TOOLS))
$(ROW_TOP)/5_1_route_top.odb: $(ROW_TOP)/4_3_cts.odb $(ROW_TOP)/stamps/5_1_route_top
	$(call row_openroad,vma_row,global_route_row.tcl,5_1_global_route)
	mv -f $(ROW_TOP)/5_1_global_route.odb $@
$(ROW_TOP)/stamps/5_1_global_route: flow-force $(ROW_SRC)/flow/sdc/vma.sdc
	$(call flow_stamp,$(FLOW_SCRIPTS)/route_repair_row.tcl $(ROW_TOP_BACK_END),$(FLOW_TOOLS))
$(ROW_TOP)/5_1_global_route.odb: $(ROW_TOP)/5_1_route_top.odb $(ROW_TOP)/stamps/5_1_global_route
	cp -f $< $@
	cd $(ROW_SRC) && LEVEL=vma_row $(OPENROAD_RUN) flow/scripts/route_repair_row.tcl \
	  > $(abspath $(dir $@))/logs/5_1_route_repair.log 2>&1 || \
	  { rm -f $@; tail -30 $(dir $@)logs/5_1_route_repair.log; exit 1; }

# The flow's detailed route, kept as 5_2_detail.odb, then a repair of slew
# and hold on its extracted wires, routed with all the router's passes.
$(ROW_TOP)/stamps/5_2_detail: flow-force $(ROW_SRC)/flow/sdc/vma.sdc
	$(call flow_stamp,$(FLOW_SCRIPTS)/detail_route_top.tcl $(ROW_TOP_OPEN),$(FLOW_TOOLS))
$(ROW_TOP)/5_2_detail.odb: $(ROW_TOP)/5_1_global_route.odb $(ROW_TOP)/stamps/5_2_detail
	$(call row_openroad,vma_row,detail_route_top.tcl,5_2_detail)
	mv -f $(ROW_TOP)/5_2_route.odb $@
$(ROW_TOP)/stamps/5_2_route: flow-force $(ROW_SRC)/flow/sdc/vma.sdc
	$(call flow_stamp,$(FLOW_SCRIPTS)/extract_row.tcl $(FLOW_SCRIPTS)/route_eco_row.tcl $(FLOW_SCRIPTS)/slow_edges_row.tcl \
	  $(FLOW_SCRIPTS)/vma_row_route_eco_settings.tcl $(ROW_TOP_BACK_END),$(FLOW_TOOLS))
$(ROW_TOP)/5_2_route.odb: $(ROW_TOP)/5_2_detail.odb $(ROW_TOP)/stamps/5_2_route
	$(call row_openroad,vma_row,extract_row.tcl,5_2_extract,EXTRACT_STAGE=5_2_detail)
	$(call row_openroad,vma_row,route_eco_row.tcl,5_2_route)

# Swaps and delay cells on the routed database, then fill, extraction and
# the chain file, with the flow's own scripts.
$(ROW_TOP)/stamps/eco: flow-force $(ROW_SRC)/flow/sdc/vma.sdc
	$(call flow_stamp,$(FLOW_SCRIPTS)/eco_row.tcl $(FLOW_SCRIPTS)/slow_edges_row.tcl $(FLOW_SCRIPTS)/eco_hold_top.tcl \
	  $(ROW_TOP_OPEN),$(FLOW_TOOLS))
$(ROW_TOP)/5_3_eco.tcl: $(ROW_TOP)/5_2_route.odb $(ROW_TOP)/stamps/eco
	$(call row_openroad,vma_row,eco_row.tcl,5_3_eco)
	$(call row_openroad,vma_row,eco_hold_top.tcl,5_3_eco_hold)

$(ROW_TOP)/stamps/final: flow-force $(ROW_SRC)/flow/sdc/vma.sdc
	$(call flow_stamp,$(FLOW_SCRIPTS)/final_top.tcl $(FLOW_SCRIPTS)/scan_chains_top.tcl $(ROW_TOP_OPEN),$(FLOW_TOOLS))
$(ROW_TOP)/final.odb $(ROW_TOP)/final.def $(ROW_TOP)/final.v $(ROW_TOP)/final.spef &: \
  $(ROW_TOP)/5_2_route.odb $(ROW_TOP)/5_3_eco.tcl $(ROW_TOP)/stamps/final
	$(call row_openroad,vma_row,final_top.tcl,6_final)
$(ROW_TOP)/scan_chains.txt: $(ROW_TOP)/final.odb
	$(call row_openroad,vma_row,scan_chains_top.tcl,6_scan_chains,CHAIN_ODB=$< CHAIN_FILE=$@.new)
	@grep '^scan:' $(ROW_TOP)/logs/6_scan_chains.log
	mv -f $@.new $@

ROW_TOP_LEFS = $(subst $(abspath $(BANK)/views/vma_bank.lef),$(abspath $(ROW_BANK)/views/vma_bank.lef),$(TOP_LEFS))
$(ROW_TOP)/stamps/gds: $(ROW_TOP)/final.def $(ROW_BANK)/final.gds flow-force
	$(call flow_stamp,$(ROW_TOP)/final.def $(ROW_BANK)/final.gds $(FLOW_SCRIPTS)/stream.py,$(ROW_TOP_LEFS) $(TOP_CELL_GDS))
$(ROW_TOP)/final.gds: $(ROW_TOP)/stamps/gds
	STREAM_LYT=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt STREAM_LEFS="$(ROW_TOP_LEFS)" \
	  STREAM_GDS="$(TOP_CELL_GDS) $(abspath $(ROW_BANK)/final.gds)" STREAM_DEF=$(ROW_TOP)/final.def STREAM_TOP=vma \
	  STREAM_GDS_OUT=$(ROW_TOP)/final.new.gds klayout -b -r $(FLOW_SCRIPTS)/stream.py > $(ROW_TOP)/logs/6_stream.log 2>&1 || \
	  { tail -30 $(ROW_TOP)/logs/6_stream.log; rm -f $(ROW_TOP)/final.new.gds; exit 1; }
	@grep '^stream:' $(ROW_TOP)/logs/6_stream.log
	mv -f $(ROW_TOP)/final.new.gds $@

# The bump list that pdn_row.tcl derives from the die must be the one that
# the sign-off configuration holds.
check-row-bumps: $(ROW_TOP)/2_3_pdn.odb
	@cmp -s <(sed -n '/^\[power\]/,$$p' signoff/vma_row_power.toml) $(ROW_TOP)/reports/bumps.toml || \
	  { echo "check-row-bumps: signoff/vma_row_power.toml differs from $(ROW_TOP)/reports/bumps.toml"; exit 1; }
	@echo "check-row-bumps: the sign-off bump list matches the die"
.PHONY: check-row-bumps

row-top-synth: $(ROW_TOP)/synth.v
row-top-floorplan: $(ROW_TOP)/2_3_pdn.odb
row-top-place: $(ROW_TOP)/3_4_placed.odb
row-top-cts: $(ROW_TOP)/4_3_cts.odb
row-top-final: $(ROW_TOP)/final.odb $(ROW_TOP)/final.gds $(ROW_TOP)/scan_chains.txt

# A small picture of the routed top, as kept in runs/.
row-top-picture-routed: $(ROW_TOP)/final.gds $(ROW_TOP)/final.def $(ROW_BANK)/final.def
	@mkdir -p $(ROW_TOP)/reports
	PICTURE_GDS=$< PICTURE_PNG=$(abspath $(ROW_TOP)/reports/row_routed.png) PICTURE_WIDTH=900 \
	  PICTURE_TRUNK_DEF=$(ROW_TOP)/final.def \
	  PICTURE_SRAM_LEF=$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef PICTURE_BANK_DEF=$(ROW_BANK)/final.def \
	  klayout -b -r $(FLOW_SCRIPTS)/picture_top.py > $(ROW_TOP)/logs/picture_routed.log 2>&1
.PHONY: row-top-picture-routed
