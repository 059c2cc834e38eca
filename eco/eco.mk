# LATE KILL ECO
# The frozen sources stay as they are. The patches apply to a copy, and a
# file of the copy is rewritten only when its content changes.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
.PHONY: eco-src
# Each call patches a folder of its own, since the sign-off steps that run side
# by side all make this target.
eco-src:
	@mkdir -p $(ECO_SRC)
	@copy=$$(mktemp -d $(ECO_SRC).XXXXXX) && \
	  mkdir -p $$copy/flow && cp -r rtl tb model $$copy/ && cp -r flow/sdc $$copy/flow/ && \
	  for patch in $(ECO_PATCHES); do patch -s --no-backup-if-mismatch -p1 -d $$copy < $$patch || exit 1; done && \
	  rsync -rc --delete $$copy/ $(ECO_SRC)/ && rm -rf $$copy
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# BANK ECO
# The patched bank is synthesized with the flow's own script. Its new
# registers and their fan-in cones are copied into the signed-off bank's
# routed database, where only the new cells move and only the changed nets
# are routed again. Stages follow content stamps, as in the flow.
ECO_THREADS ?= 4
ECO_BANK := build/vma_bank_eco
ECO_BANK_ENV := LEVEL=vma_bank BUILD_DIR=$(ECO_BANK)
ECO_OPENROAD := openroad -no_init -exit -threads $(ECO_THREADS)
# The bank's files in the order of its settings, from the patched copy.
ECO_BANK_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(shell sed -n '/^set rtl_files {/,/^}/{s/^ *//;/^rtl\//p}' \
  $(FLOW_SCRIPTS)/vma_bank_settings.tcl))

# Runs one OpenROAD session on the ECO database: script $(1), log name $(2),
# more of the environment in $(3).
define eco_openroad
	@mkdir -p $(ECO_BANK)/logs
	$(ECO_BANK_ENV) $(3) $(ECO_OPENROAD) $(1) > $(ECO_BANK)/logs/$(2).log 2>&1 || \
	  { tail -30 $(ECO_BANK)/logs/$(2).log; exit 1; }
endef

.PHONY: bank-eco-synth bank-eco bank-eco-views

$(ECO_BANK)/stamps/synth: flow-force eco-src
	$(call flow_stamp,$(ECO_BANK_RTL) $(FLOW_SCRIPTS)/synth.tcl $(BANK_SETTINGS),$(FLOW_TOOLS))
$(ECO_BANK)/synth.v: $(ECO_BANK)/stamps/synth
	@mkdir -p $(ECO_BANK)/logs
	$(ECO_BANK_ENV) RTL_FILES="$(ECO_BANK_RTL)" $(YOSYS_RUN) -l $(ECO_BANK)/logs/1_synth.log \
	  -c $(FLOW_SCRIPTS)/synth.tcl > /dev/null || { tail -30 $(ECO_BANK)/logs/1_synth.log; exit 1; }
	@grep -E '^ +[0-9]+ +[0-9.E+]+ cells$$' $(ECO_BANK)/synth_stat.rpt

$(ECO_BANK)/stamps/netlist: $(ECO_BANK)/synth.v
	$(call flow_stamp,$(ECO_BANK)/synth.v,)

# The signed-off database is only read here, so it is in the stamp by its
# content and is no prerequisite that make could rebuild.
$(ECO_BANK)/stamps/eco: flow-force
	$(call flow_stamp,eco/eco_bank.tcl $(BANK)/final.odb $(BANK_BACK_END),$(FLOW_TOOLS))
$(ECO_BANK)/eco_4_global_route.odb: $(ECO_BANK)/stamps/netlist $(ECO_BANK)/stamps/eco
	$(call eco_openroad,eco/eco_bank.tcl,eco_1_4_bank)
	@grep '^eco:' $(ECO_BANK)/logs/eco_1_4_bank.log

$(ECO_BANK)/stamps/route: flow-force
	$(call flow_stamp,eco/eco_route.tcl $(BANK)/final.odb $(BANK_BACK_END),$(FLOW_TOOLS))
$(ECO_BANK)/eco_5_route.odb: $(ECO_BANK)/eco_4_global_route.odb $(ECO_BANK)/stamps/route
	$(call eco_openroad,eco/eco_route.tcl,eco_5_route)
	@grep '^route:' $(ECO_BANK)/logs/eco_5_route.log || true

# Fill, extraction and the chain file, with the flow's own scripts.
$(ECO_BANK)/stamps/final: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/scan_trace.tcl $(BANK_BACK_END),$(FLOW_TOOLS))
$(ECO_BANK)/final.odb $(ECO_BANK)/final.def $(ECO_BANK)/final.spef $(ECO_BANK)/scan_chain.txt &: \
  $(ECO_BANK)/eco_5_route.odb $(ECO_BANK)/stamps/final
	$(call eco_openroad,$(FLOW_SCRIPTS)/final.tcl,6_final,FINAL_SOURCE=$(ECO_BANK)/eco_5_route.odb)
	$(call eco_openroad,$(FLOW_SCRIPTS)/scan_trace.tcl,6_scan_trace,\
	  CHAIN_ODB=$(ECO_BANK)/final.odb CHAIN_FILE=$(ECO_BANK)/scan_chain.txt)
	@grep '^scan:' $(ECO_BANK)/logs/6_scan_trace.log

$(ECO_BANK)/stamps/gds: $(ECO_BANK)/final.def flow-force
	$(call flow_stamp,$(ECO_BANK)/final.def $(FLOW_SCRIPTS)/stream.py,$(BANK_LEFS) $(BANK_CELL_GDS))
$(ECO_BANK)/final.gds: $(ECO_BANK)/stamps/gds
	STREAM_LYT=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt STREAM_LEFS="$(BANK_LEFS)" \
	  STREAM_GDS="$(BANK_CELL_GDS)" STREAM_DEF=$(ECO_BANK)/final.def STREAM_TOP=vma_bank \
	  STREAM_GDS_OUT=$(@:.gds=.new.gds) klayout -b -r $(FLOW_SCRIPTS)/stream.py > $(ECO_BANK)/logs/6_stream.log 2>&1 || \
	  { tail -30 $(ECO_BANK)/logs/6_stream.log; rm -f $(@:.gds=.new.gds); exit 1; }
	@grep '^stream:' $(ECO_BANK)/logs/6_stream.log
	mv -f $(@:.gds=.new.gds) $@

# VIEWS
# One corner a session, as for the signed-off bank.
$(ECO_BANK)/stamps/abstract: flow-force
	$(call flow_stamp,$(FLOW_SCRIPTS)/abstract.tcl $(BANK_BACK_END),$(FLOW_TOOLS))
ECO_BANK_HANDOFF := $(addprefix $(ECO_BANK)/views/,vma_bank.lef vma_bank.v vma_bank.sdc \
  $(foreach role,slow typical fast,vma_bank_$(role).lib vma_bank_$(role).spef))
$(ECO_BANK_HANDOFF) &: $(ECO_BANK)/final.odb $(ECO_BANK)/final.spef $(ECO_BANK)/stamps/abstract
	@for corner in ss tt ff; do \
	  $(ECO_BANK_ENV) VIEW_CORNER=$$corner $(ECO_OPENROAD) $(FLOW_SCRIPTS)/abstract.tcl \
	    > $(ECO_BANK)/logs/7_views_$$corner.log 2>&1 || { tail -30 $(ECO_BANK)/logs/7_views_$$corner.log; exit 1; }; \
	done

bank-eco-synth: $(ECO_BANK)/synth.v
bank-eco: $(ECO_BANK)/final.odb $(ECO_BANK)/final.gds $(ECO_BANK)/scan_chain.txt
bank-eco-views: $(ECO_BANK_HANDOFF)
