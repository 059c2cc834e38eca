# SIGN-OFF CHECKS
.PHONY: signoff-checks signoff-checks-eco signoff-checks-row checks-cases checks-standin
CHECK_NAMES := flat_timing insertion_delay scan_shift four_state slvt_share floorplan_figures ir_drop_total clock_slew
.PHONY: $(addprefix check-,$(CHECK_NAMES))

signoff-checks:
	@CHECK_THREADS=$(THREADS) bash checks/run_checks.sh

# The same checks on the ECO'd levels, from their own sign-off runs and with
# the SDCs that those runs read. The top's is the patched copy, in which the
# banks' kill returns are free.
signoff-checks-eco:
	@CHECK_THREADS=$(THREADS) BANK_OUT=build/signoff/vma_bank_eco TOP_OUT=build/signoff/vma_eco \
	  BANK_CHAIN=build/vma_bank_eco/scan_chain.txt TOP_CHAIN=build/vma_eco/scan_chains.txt \
	  BANK_DESIGN=designs/vma_bank_eco.json TOP_DESIGN=designs/vma_eco.json \
	  BANK_SDC=flow/sdc/vma_bank.sdc TOP_SDC=build/eco/src/flow/sdc/vma.sdc \
	  CHECKS_BUILD=build/checks_eco bash checks/run_checks.sh

# The same checks on the one-row derivative, with its own constraints and
# databases. The pending list holds the released levels' misses, so none of
# them excuses a miss of the derivative.
signoff-checks-row:
	@CHECK_THREADS=$(THREADS) PENDING= BANK_OUT=build/signoff/vma_bank_row TOP_OUT=build/signoff/vma_row \
	  BANK_CHAIN=build/vma_bank_row/scan_chain.txt TOP_CHAIN=build/vma_row/scan_chains.txt \
	  BANK_DESIGN=designs/vma_bank_row.json TOP_DESIGN=designs/vma_row.json \
	  BANK_SDC=build/row/src/flow/sdc/vma_bank.sdc TOP_SDC=build/row/src/flow/sdc/vma.sdc \
	  TOP_ODB=build/vma_row/final.odb \
	  BANK_ODB=build/vma_bank_row/final.odb SCAN_ODB=build/vma_bank_row/2_1_scan.odb \
	  CHECKS_BUILD=build/checks_row bash checks/run_checks.sh

$(addprefix check-,$(CHECK_NAMES)): check-%:
	@CHECK_THREADS=$(THREADS) bash checks/$*.sh

# Each check on its bad input from tests/cases, where it must fail.
checks-cases:
	@CHECK_THREADS=$(THREADS) bash checks/run_cases.sh

# Netlists and parasitics of the latest databases, laid out as a sign-off
# run's, for running the checks before sign-off. STANDIN_EXTRACT=1 extracts a
# routed database, and placement estimates are used otherwise.
STANDIN_BANK_ODB ?= $(BANK)/3_4_placed.odb
STANDIN_TOP_ODB ?= $(TOP)/3_4_placed.odb
checks-standin:
	@mkdir -p build/checks
	LEVEL=vma_bank STANDIN_ODB=$(STANDIN_BANK_ODB) STANDIN_DIR=build/checks/standin/vma_bank \
	  $(OPENROAD_RUN) checks/standin.tcl > build/checks/standin_vma_bank.log 2>&1
	LEVEL=vma STANDIN_ODB=$(STANDIN_TOP_ODB) STANDIN_DIR=build/checks/standin/vma \
	  $(OPENROAD_RUN) checks/standin.tcl > build/checks/standin_vma.log 2>&1
