# Nantes-VMA build and checks.
SHELL := /bin/bash
.DEFAULT_GOAL := all

THREADS ?= 8
export THREADS

include flow/flow.mk
include flow/top.mk
include checks/checks.mk
include model/model.mk
include eco/eco.mk
include eco/kill_top.mk
include flow/row.mk
include flow/handoff.mk

.PHONY: all test signoff signoff-function release

all: bank-final bank-views top-final

# CHECKS RUN ON EVERY LANDING
test:
	bash tests/ci.sh

signoff-function:
	signoff run signoff/vma_bank.toml --only lock,design,bench -j $(THREADS) --out build/signoff/function_vma_bank
	signoff run signoff/vma.toml --only lock,design,bench -j $(THREADS) --out build/signoff/function_vma

# SIGN-OFF
# Every level from the checkout to GDS, the ECO'd ones after the frozen ones,
# the sign-off command at each level, our own checks at each pair of levels,
# and the hand-off views. Each step below waits for the steps whose results
# it reads, so the derivative's bank is built beside the released bank and a
# bank's sign-off run beside the next build. A top's run needs its bank's to
# have passed, and our checks read both runs, so every step runs, and the
# target fails at the end if any step did. A step's output is in its log.
STEPS := build/signoff/steps
SIGNOFF_BANK_JOBS ?= 4

# Runs step $@ as command $(1) and adds it to the failed list if it fails.
define signoff_step
	@echo "step $(@F): started $$(date -u +%H:%M)"
	@$(1) > $@.log 2>&1 || { echo $(@F) >> $(STEPS)/failed; tail -5 $@.log; }
	@grep -h '^SIGNOFF ' $@.log || true
	@echo "step $(@F): ended $$(date -u +%H:%M)"
	@touch $@
endef

$(STEPS)/bank:
	$(call signoff_step,$(MAKE) -j1 bank-final bank-views)
$(STEPS)/run_vma_bank: $(STEPS)/bank
	$(call signoff_step,signoff run signoff/vma_bank.toml -j $(SIGNOFF_BANK_JOBS) --record)
$(STEPS)/top: $(STEPS)/bank
	$(call signoff_step,$(MAKE) -j1 top-final)
$(STEPS)/run_vma: $(STEPS)/top $(STEPS)/run_vma_bank | $(STEPS)/top_eco
	$(call signoff_step,signoff run signoff/vma.toml -j $(THREADS) --record)
$(STEPS)/checks: $(STEPS)/run_vma
	$(call signoff_step,$(MAKE) -j1 signoff-checks)

$(STEPS)/bank_eco: $(STEPS)/bank
	$(call signoff_step,$(MAKE) -j1 bank-eco bank-eco-views)
$(STEPS)/run_vma_bank_eco: $(STEPS)/bank_eco
	$(call signoff_step,signoff run signoff/vma_bank_eco.toml -j $(SIGNOFF_BANK_JOBS) --record)
# A top's route stages and its sign-off run hold more memory than any other
# step, so no two of them run at once. The three tops are routed one at a
# time (the released top, the derivative, then the ECO'd top), and their
# sign-off runs follow in the same order. The derivative is placed and gets
# its trees beside the released top.
$(STEPS)/top_eco: $(STEPS)/top $(STEPS)/bank_eco | $(STEPS)/row_top
	$(call signoff_step,$(MAKE) -j1 top-eco)
$(STEPS)/run_vma_eco: $(STEPS)/top_eco $(STEPS)/run_vma_bank_eco | $(STEPS)/run_vma_row
	$(call signoff_step,signoff run signoff/vma_eco.toml -j $(THREADS) --record)
$(STEPS)/checks_eco: $(STEPS)/run_vma_eco
	$(call signoff_step,$(MAKE) -j1 signoff-checks-eco)

$(STEPS)/row_bank:
	$(call signoff_step,$(MAKE) -j1 row-bank-final row-bank-views)
$(STEPS)/run_vma_bank_row: $(STEPS)/row_bank
	$(call signoff_step,signoff run signoff/vma_bank_row.toml -j $(SIGNOFF_BANK_JOBS) --record)
$(STEPS)/row_top_cts: $(STEPS)/row_bank
	$(call signoff_step,$(MAKE) -j1 row-top-cts check-row-bumps)
$(STEPS)/row_top: $(STEPS)/row_top_cts | $(STEPS)/top
	$(call signoff_step,$(MAKE) -j1 row-top-final)
$(STEPS)/run_vma_row: $(STEPS)/row_top $(STEPS)/run_vma_bank_row | $(STEPS)/run_vma
	$(call signoff_step,signoff run signoff/vma_row.toml -j $(THREADS) --record)
$(STEPS)/checks_row: $(STEPS)/run_vma_row
	$(call signoff_step,$(MAKE) -j1 signoff-checks-row)

# The views are written once every layout is final.
$(STEPS)/handoff: $(STEPS)/top_eco $(STEPS)/row_top
	$(call signoff_step,$(MAKE) -j1 handoff)

signoff:
	@rm -rf $(STEPS)
	@mkdir -p $(STEPS)
	@$(MAKE) -j8 -k --no-print-directory $(addprefix $(STEPS)/,checks checks_eco checks_row handoff)
	@if [ -s $(STEPS)/failed ]; then echo "signoff: failed steps: $$(tr '\n' ' ' < $(STEPS)/failed)"; exit 1; fi
	@echo "signoff: every step passed"

# RELEASE BARS
# After make signoff, each level against the release bars, in folders of their
# own so that the sign-off runs that the tops read stay in place.
release:
	@status=0; \
	for level in vma_bank vma vma_bank_eco vma_eco vma_bank_row vma_row; do \
	  signoff run signoff/$$level.toml --release -j $(THREADS) --out build/signoff/release_$$level || status=1; \
	done; \
	exit $$status
