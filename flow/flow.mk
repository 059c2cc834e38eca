# SETTINGS
FLOW_THREADS ?= 8
OPENROAD_RUN := openroad -no_init -exit -threads $(FLOW_THREADS)
YOSYS_RUN := yosys -q
FLOW_TOOLS = $(shell yosys -V 2>&1; openroad -version 2>&1; echo $(FLOW_HOME))

BANK := build/vma_bank
TOP := build/vma
FLOW_SCRIPTS := flow/scripts
FLOW_RTL := $(sort $(wildcard rtl/*.sv))
KIT := $(FLOW_SCRIPTS)/asap7.tcl
OPEN := $(FLOW_SCRIPTS)/open.tcl $(KIT)

.PHONY: bank-synth bank-floorplan bank-place bank-abstract
.PHONY: bank-stitch bank-cts bank-route bank-final bank-views
.PHONY: top-synth top-floorplan top-place
.PHONY: ci-flow check-floorplan check-floorplan-top flow-force
flow-force:

# Writes the stamp $@ from the hashes of the files in $(1) and the words in
# $(2), and leaves its date alone when they are unchanged. Stages depend on
# stamps, so a fresh checkout with new file dates rebuilds nothing that the
# build cache already holds, and any change of content redoes the stage.
define flow_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Runs one OpenROAD stage: level $(1), script $(2), log name $(3).
define flow_openroad
	@mkdir -p $(dir $@)logs
	LEVEL=$(1) $(OPENROAD_RUN) $(FLOW_SCRIPTS)/$(2) > $(dir $@)logs/$(3).log 2>&1 || \
	  { tail -30 $(dir $@)logs/$(3).log; exit 1; }
endef

# BANK
BANK_SETTINGS := $(FLOW_SCRIPTS)/vma_bank_settings.tcl $(KIT)
BANK_SDC := flow/sdc/vma_bank.sdc

$(BANK)/stamps/synth: flow-force
	$(call flow_stamp,$(FLOW_RTL) $(FLOW_SCRIPTS)/synth.tcl $(BANK_SETTINGS),$(FLOW_TOOLS))
$(BANK)/synth.v: $(BANK)/stamps/synth
	@mkdir -p $(BANK)/logs
	LEVEL=vma_bank $(YOSYS_RUN) -l $(BANK)/logs/1_synth.log -c $(FLOW_SCRIPTS)/synth.tcl > /dev/null || \
	  { tail -30 $(BANK)/logs/1_synth.log; exit 1; }

# An RTL change that leaves the netlist as it was, such as one in an
# assertion, stops here.
$(BANK)/stamps/netlist: $(BANK)/synth.v
	$(call flow_stamp,$(BANK)/synth.v,)

$(BANK)/stamps/scan: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/scan.tcl $(BANK_SETTINGS),$(FLOW_TOOLS))
$(BANK)/2_1_scan.odb: $(BANK)/stamps/netlist $(BANK)/stamps/scan
	$(call flow_openroad,vma_bank,scan.tcl,2_1_scan)

$(BANK)/stamps/floorplan: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/floorplan_bank.tcl $(BANK_SETTINGS),$(FLOW_TOOLS))
$(BANK)/2_2_floorplan.odb: $(BANK)/2_1_scan.odb $(BANK)/stamps/floorplan
	$(call flow_openroad,vma_bank,floorplan_bank.tcl,2_2_floorplan)

$(BANK)/stamps/pdn: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/pdn_bank.tcl $(BANK_SETTINGS),$(FLOW_TOOLS))
$(BANK)/2_3_pdn.odb: $(BANK)/2_2_floorplan.odb $(BANK)/stamps/pdn
	$(call flow_openroad,vma_bank,pdn_bank.tcl,2_3_pdn)

$(BANK)/stamps/global_place: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/global_place.tcl $(OPEN) $(BANK_SETTINGS) $(BANK_SDC),$(FLOW_TOOLS))
$(BANK)/3_1_global_place.odb: $(BANK)/2_3_pdn.odb $(BANK)/stamps/global_place
	$(call flow_openroad,vma_bank,global_place.tcl,3_1_global_place)

$(BANK)/stamps/repair_design: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/repair_design.tcl $(OPEN) $(BANK_SETTINGS) $(BANK_SDC),$(FLOW_TOOLS))
$(BANK)/3_2_repair_design.odb: $(BANK)/3_1_global_place.odb $(BANK)/stamps/repair_design
	$(call flow_openroad,vma_bank,repair_design.tcl,3_2_repair_design)

$(BANK)/stamps/repair_timing: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/repair_timing.tcl $(OPEN) $(BANK_SETTINGS) $(BANK_SDC),$(FLOW_TOOLS))
$(BANK)/3_3_repair_timing.odb: $(BANK)/3_2_repair_design.odb $(BANK)/stamps/repair_timing
	$(call flow_openroad,vma_bank,repair_timing.tcl,3_3_repair_timing)

$(BANK)/stamps/detail_place: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/detail_place.tcl $(OPEN) $(BANK_SETTINGS) $(BANK_SDC),$(FLOW_TOOLS))
$(BANK)/3_4_placed.odb: $(BANK)/3_3_repair_timing.odb $(BANK)/stamps/detail_place
	$(call flow_openroad,vma_bank,detail_place.tcl,3_4_placed)

bank-synth: $(BANK)/synth.v
bank-floorplan: $(BANK)/2_3_pdn.odb
bank-place: $(BANK)/3_4_placed.odb

# BANK BACK END
# The chain is traced on each database that it is written from.
BANK_BACK_END := $(FLOW_SCRIPTS)/vma_bank_back_end_settings.tcl $(OPEN) $(BANK_SETTINGS) $(BANK_SDC)
$(BANK)/stamps/scan_stitch: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/scan_trace.tcl $(BANK_BACK_END),$(FLOW_TOOLS))
$(BANK)/4_1_stitch.odb: $(BANK)/3_4_placed.odb $(BANK)/stamps/scan_stitch
	$(call flow_openroad,vma_bank,scan_stitch.tcl,4_1_stitch)
	CHAIN_ODB=$@ CHAIN_FILE=$(BANK)/reports/4_1_scan_chain.txt LEVEL=vma_bank \
	  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/scan_trace.tcl > $(BANK)/logs/4_1_scan_trace.log 2>&1 || \
	  { tail -30 $(BANK)/logs/4_1_scan_trace.log; rm -f $@; exit 1; }
	@grep '^scan:' $(BANK)/logs/4_1_scan_trace.log

$(BANK)/stamps/clock_tree: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/clock_tree.tcl $(BANK_BACK_END),$(FLOW_TOOLS))
$(BANK)/4_2_clock_tree.odb: $(BANK)/4_1_stitch.odb $(BANK)/stamps/clock_tree
	$(call flow_openroad,vma_bank,clock_tree.tcl,4_2_clock_tree)

$(BANK)/stamps/global_route: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/global_route.tcl $(BANK_BACK_END),$(FLOW_TOOLS))
$(BANK)/5_1_global_route.odb: $(BANK)/4_2_clock_tree.odb $(BANK)/stamps/global_route
	$(call flow_openroad,vma_bank,global_route.tcl,5_1_global_route)

$(BANK)/stamps/detail_route: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/detail_route.tcl $(BANK_BACK_END),$(FLOW_TOOLS))
$(BANK)/5_2_route.odb: $(BANK)/5_1_global_route.odb $(BANK)/stamps/detail_route
	$(call flow_openroad,vma_bank,detail_route.tcl,5_2_route)

# Fill, the final database and DEF, one extraction for every corner, and the
# chain file for the shift simulation.
$(BANK)/stamps/final: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/scan_trace.tcl $(BANK_BACK_END),$(FLOW_TOOLS))
$(BANK)/final.odb $(BANK)/final.def $(BANK)/final.spef &: $(BANK)/5_2_route.odb $(BANK)/stamps/final
	@mkdir -p $(BANK)/logs
	FINAL_SOURCE=$(BANK)/5_2_route.odb LEVEL=vma_bank $(OPENROAD_RUN) $(FLOW_SCRIPTS)/final.tcl \
	  > $(BANK)/logs/6_final.log 2>&1 || { tail -30 $(BANK)/logs/6_final.log; exit 1; }
	CHAIN_ODB=$(BANK)/final.odb CHAIN_FILE=$(BANK)/scan_chain.txt LEVEL=vma_bank \
	  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/scan_trace.tcl > $(BANK)/logs/6_scan_trace.log 2>&1 || \
	  { tail -30 $(BANK)/logs/6_scan_trace.log; rm -f $(BANK)/final.odb; exit 1; }
	@grep '^scan:' $(BANK)/logs/6_scan_trace.log

# GDS
# KLayout streams the DEF with the platform's layer map and the kit's cell
# layouts. The SRAM has no layout in the kit and stays an empty cell. The
# stream follows the content of the DEF and the script, not their dates.
BANK_LEFS = $(abspath $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef)
BANK_CELL_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BANK)/stamps/gds: $(BANK)/final.def flow-force
	$(call flow_stamp,$(BANK)/final.def $(FLOW_SCRIPTS)/stream.py,$(BANK_LEFS) $(BANK_CELL_GDS))
$(BANK)/final.gds: $(BANK)/stamps/gds
	STREAM_LYT=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt STREAM_LEFS="$(BANK_LEFS)" \
	  STREAM_GDS="$(BANK_CELL_GDS)" STREAM_DEF=$(BANK)/final.def STREAM_TOP=vma_bank STREAM_GDS_OUT=$(@:.gds=.new.gds) \
	  klayout -b -r $(FLOW_SCRIPTS)/stream.py > $(BANK)/logs/6_stream.log 2>&1 || \
	  { tail -30 $(BANK)/logs/6_stream.log; rm -f $(@:.gds=.new.gds); exit 1; }
	@grep '^stream:' $(BANK)/logs/6_stream.log
	mv -f $(@:.gds=.new.gds) $@

bank-stitch: $(BANK)/4_1_stitch.odb
bank-cts: $(BANK)/4_2_clock_tree.odb
bank-route: $(BANK)/5_2_route.odb
bank-final: $(BANK)/final.odb $(BANK)/final.gds

# CI
# The bank through global placement, then its constraints, macros and supply
# pins in every mode. Unconstrained endpoints, constraints that match nothing,
# an illegal macro or an unconnected supply pin fail the target.
CI_MODES := flow func shift
ci-flow: $(BANK)/3_1_global_place.odb
	@mkdir -p $(BANK)/logs
	@for mode in $(CI_MODES); do \
	  if [ $$mode = flow ]; then unset SIGNOFF_MODE; else export SIGNOFF_MODE=$$mode; fi; \
	  LEVEL=vma_bank $(OPENROAD_RUN) $(FLOW_SCRIPTS)/ci_check.tcl > $(BANK)/logs/ci_$$mode.log 2>&1; \
	  status=$$?; grep '^ci:' $(BANK)/logs/ci_$$mode.log | head -40; \
	  if [ $$status -ne 0 ]; then echo "ci-flow: $$mode mode failed (exit $$status)"; exit 1; fi; \
	  grep -q "^ci: $$mode mode, .* 0 failures" $(BANK)/logs/ci_$$mode.log || \
	    { echo "ci-flow: $$mode mode gave no summary"; exit 1; }; \
	done

# FLOORPLAN AND SCAN TARGETS
# The bank is held to them once its chain is stitched.
check-floorplan: $(BANK)/4_1_stitch.odb
	@CHECK_ODB=$(BANK)/4_1_stitch.odb LEVEL=vma_bank $(OPENROAD_RUN) flow/check_floorplan.tcl \
	  > $(BANK)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep '^floorplan:' $(BANK)/logs/check_floorplan.log; \
	  if [ $$status -ne 0 ]; then echo "check-floorplan: failed (exit $$status)"; exit 1; fi; \
	  grep -q '^floorplan: vma_bank, 0 failures' $(BANK)/logs/check_floorplan.log || \
	    { echo "check-floorplan: no summary"; exit 1; }

# BANK VIEWS
# The abstract, the netlist, the SDC and one timing view and SPEF for each
# corner of the routed bank, each corner written in a session of its own.
# READY tells the top's clock tree that the views hold the bank's own tree.
$(BANK)/stamps/abstract: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/abstract.tcl $(BANK_BACK_END),$(FLOW_TOOLS))
BANK_VIEWS := $(addprefix $(BANK)/views/,vma_bank.lef vma_bank_slow.lib vma_bank_typical.lib vma_bank_fast.lib)
BANK_HANDOFF := $(BANK_VIEWS) $(addprefix $(BANK)/views/,vma_bank.v vma_bank.sdc \
  vma_bank_slow.spef vma_bank_typical.spef vma_bank_fast.spef)
$(BANK_HANDOFF) &: $(BANK)/final.odb $(BANK)/final.spef $(BANK)/stamps/abstract
	@mkdir -p $(BANK)/logs
	@for corner in ss tt ff; do \
	  VIEW_CORNER=$$corner LEVEL=vma_bank $(OPENROAD_RUN) $(FLOW_SCRIPTS)/abstract.tcl \
	    > $(BANK)/logs/7_views_$$corner.log 2>&1 || { tail -30 $(BANK)/logs/7_views_$$corner.log; exit 1; }; \
	done
	@echo "views of the routed bank" > $(BANK)/views/READY
bank-abstract: $(BANK_VIEWS)

# The top follows the content of the bank's views, not their dates.
$(BANK)/stamps/views: $(BANK_VIEWS)
	$(call flow_stamp,$(BANK_VIEWS),)
bank-views: $(BANK_HANDOFF)

# TOP
TOP_SETTINGS := $(FLOW_SCRIPTS)/vma_settings.tcl $(KIT)
TOP_SDC := flow/sdc/vma.sdc

$(TOP)/stamps/synth: flow-force
	$(call flow_stamp,$(FLOW_RTL) $(FLOW_SCRIPTS)/synth.tcl $(TOP_SETTINGS),$(FLOW_TOOLS))
$(TOP)/synth.v: $(TOP)/stamps/synth
	@mkdir -p $(TOP)/logs
	LEVEL=vma $(YOSYS_RUN) -l $(TOP)/logs/1_synth.log -c $(FLOW_SCRIPTS)/synth.tcl > /dev/null || \
	  { tail -30 $(TOP)/logs/1_synth.log; exit 1; }

$(TOP)/stamps/netlist: $(TOP)/synth.v
	$(call flow_stamp,$(TOP)/synth.v,)

$(TOP)/stamps/scan: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/scan.tcl $(TOP_SETTINGS),$(FLOW_TOOLS))
$(TOP)/2_1_scan.odb: $(TOP)/stamps/netlist $(BANK)/stamps/views $(TOP)/stamps/scan
	$(call flow_openroad,vma,scan.tcl,2_1_scan)

$(TOP)/stamps/floorplan: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/floorplan_top.tcl $(TOP_SETTINGS),$(FLOW_TOOLS))
$(TOP)/2_2_floorplan.odb: $(TOP)/2_1_scan.odb $(TOP)/stamps/floorplan
	$(call flow_openroad,vma,floorplan_top.tcl,2_2_floorplan)

$(TOP)/stamps/pdn: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/pdn_top.tcl $(TOP_SETTINGS),$(FLOW_TOOLS))
$(TOP)/2_3_pdn.odb: $(TOP)/2_2_floorplan.odb $(TOP)/stamps/pdn
	$(call flow_openroad,vma,pdn_top.tcl,2_3_pdn)

$(TOP)/stamps/global_place: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/global_place.tcl $(OPEN) $(TOP_SETTINGS) $(TOP_SDC),$(FLOW_TOOLS))
$(TOP)/3_1_global_place.odb: $(TOP)/2_3_pdn.odb $(TOP)/stamps/global_place
	$(call flow_openroad,vma,global_place.tcl,3_1_global_place)

$(TOP)/stamps/repair_design: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/repair_design.tcl $(OPEN) $(TOP_SETTINGS) $(TOP_SDC),$(FLOW_TOOLS))
$(TOP)/3_2_repair_design.odb: $(TOP)/3_1_global_place.odb $(TOP)/stamps/repair_design
	$(call flow_openroad,vma,repair_design.tcl,3_2_repair_design)

$(TOP)/stamps/repair_timing: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/repair_timing.tcl $(OPEN) $(TOP_SETTINGS) $(TOP_SDC),$(FLOW_TOOLS))
$(TOP)/3_3_repair_timing.odb: $(TOP)/3_2_repair_design.odb $(TOP)/stamps/repair_timing
	$(call flow_openroad,vma,repair_timing.tcl,3_3_repair_timing)

$(TOP)/stamps/detail_place: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/detail_place.tcl $(OPEN) $(TOP_SETTINGS) $(TOP_SDC),$(FLOW_TOOLS))
$(TOP)/3_4_placed.odb: $(TOP)/3_3_repair_timing.odb $(TOP)/stamps/detail_place
	$(call flow_openroad,vma,detail_place.tcl,3_4_placed)

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/2_3_pdn.odb
top-place: $(TOP)/3_4_placed.odb

check-floorplan-top: $(TOP)/3_4_placed.odb
	@LEVEL=vma $(OPENROAD_RUN) flow/check_floorplan.tcl > $(TOP)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep '^floorplan:' $(TOP)/logs/check_floorplan.log; \
	  if [ $$status -ne 0 ]; then echo "check-floorplan-top: failed (exit $$status)"; exit 1; fi; \
	  grep -q '^floorplan: vma, 0 failures' $(TOP)/logs/check_floorplan.log || \
	    { echo "check-floorplan-top: no summary"; exit 1; }

# PICTURES
# Small layout pictures of the placed levels, as kept in runs/.
.PHONY: bank-picture top-picture bank-routed-picture
bank-picture: $(BANK)/3_4_placed.odb
	PICTURE_ODB=$< PICTURE_PNG=$(abspath $(BANK)/reports/bank_placed.png) PICTURE_WIDTH=300 \
	  LEVEL=vma_bank $(OPENROAD_RUN) $(FLOW_SCRIPTS)/picture.tcl > $(BANK)/logs/picture.log 2>&1
top-picture: $(TOP)/3_4_placed.odb
	PICTURE_ODB=$< PICTURE_PNG=$(abspath $(TOP)/reports/top_placed.png) PICTURE_WIDTH=720 \
	  LEVEL=vma $(OPENROAD_RUN) $(FLOW_SCRIPTS)/picture.tcl > $(TOP)/logs/picture.log 2>&1

# The routed bank is drawn from its GDS, with the wires of M1 to M5.
bank-routed-picture: $(BANK)/final.gds
	PICTURE_GDS=$< PICTURE_PNG=$(BANK)/reports/bank_routed.png PICTURE_WIDTH=300 \
	  klayout -b -r $(FLOW_SCRIPTS)/picture_routed.py > $(BANK)/logs/picture_routed.log 2>&1
