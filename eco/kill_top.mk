# LATE KILL AT THE TOP
# The signed-off top with eight copies of the ECO'd bank. The top's own
# change is its SDC, patched in the copy, and delay cells for hold on the
# newly timed reserved-bit paths, placed and routed on the routed database.
ECO_TOP := build/vma_eco
ECO_BANK ?= build/vma_bank_eco
ECO_BANK_VIEW_FILES = $(addprefix $(ECO_BANK)/views/,vma_bank.lef vma_bank_fast.lib)
.PHONY: top-eco

$(ECO_TOP)/stamps/kill: flow-force eco-src
	$(call flow_stamp,eco/kill_top.tcl $(TOP_SETTINGS) $(ECO_SRC)/flow/sdc/vma.sdc $(ECO_BANK_VIEW_FILES) \
	  $(TOP)/stamps/final,$(FLOW_TOOLS))
$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef &: $(TOP)/final.odb $(ECO_TOP)/stamps/kill
	@mkdir -p $(ECO_TOP)/logs
	BUILD_DIR=$(ECO_TOP) ECO_SOURCE=$(TOP)/final.odb ECO_SPEF=$(TOP)/final.spef ECO_BANK_VIEWS=$(ECO_BANK)/views \
	  ECO_SDC=$(ECO_SRC)/flow/sdc/vma.sdc $(OPENROAD_RUN) eco/kill_top.tcl > $(ECO_TOP)/logs/kill_top.log 2>&1 || \
	  { tail -30 $(ECO_TOP)/logs/kill_top.log; exit 1; }
	@grep '^kill_top:' $(ECO_TOP)/logs/kill_top.log

$(ECO_TOP)/scan_chains.txt: $(ECO_TOP)/final.odb
	CHAIN_ODB=$< CHAIN_FILE=$@.new LEVEL=vma $(OPENROAD_RUN) $(FLOW_SCRIPTS)/scan_chains_top.tcl \
	  > $(ECO_TOP)/logs/scan_chains.log 2>&1 || { tail -30 $(ECO_TOP)/logs/scan_chains.log; rm -f $@.new; exit 1; }
	@grep '^scan:' $(ECO_TOP)/logs/scan_chains.log
	mv -f $@.new $@

ECO_TOP_LEFS = $(subst $(abspath $(BANK)/views/vma_bank.lef),$(abspath $(ECO_BANK)/views/vma_bank.lef),$(TOP_LEFS))
$(ECO_TOP)/stamps/gds: $(ECO_TOP)/final.def $(ECO_BANK)/final.gds flow-force
	$(call flow_stamp,$(ECO_TOP)/final.def $(ECO_BANK)/final.gds $(FLOW_SCRIPTS)/stream.py,$(ECO_TOP_LEFS) $(TOP_CELL_GDS))
$(ECO_TOP)/final.gds: $(ECO_TOP)/stamps/gds
	STREAM_LYT=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt STREAM_LEFS="$(ECO_TOP_LEFS)" \
	  STREAM_GDS="$(TOP_CELL_GDS) $(abspath $(ECO_BANK)/final.gds)" STREAM_DEF=$(ECO_TOP)/final.def STREAM_TOP=vma \
	  STREAM_GDS_OUT=$(ECO_TOP)/final.new.gds klayout -b -r $(FLOW_SCRIPTS)/stream.py > $(ECO_TOP)/logs/stream.log 2>&1 || \
	  { tail -30 $(ECO_TOP)/logs/stream.log; rm -f $(ECO_TOP)/final.new.gds; exit 1; }
	@grep '^stream:' $(ECO_TOP)/logs/stream.log
	mv -f $(ECO_TOP)/final.new.gds $@

top-eco: $(ECO_TOP)/final.odb $(ECO_TOP)/final.gds $(ECO_TOP)/scan_chains.txt
