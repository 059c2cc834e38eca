# MODEL CHECKING
# Included from the top Makefile, so the first target here must not become its default.
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_NAMES   := vma_messages vma_bank_pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_RUNS    := $(addprefix model-,$(MODEL_NAMES))

.PHONY: model model-tools $(MODEL_RUNS)

model: $(MODEL_RUNS)

model-tools:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: no C compiler (cc) found" >&2; exit 1; }

# Every failure of the verifier counts: an error, a deadlock, a cover never hit,
# a crash or the time-out. A log without the closing verdict is a failure too.
$(MODEL_RUNS): model-%: model-tools
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --colour off --output $(MODEL_BUILD)/$*.c $(MODEL_DIR)/$*.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* ran past $(MODEL_TIMEOUT) s, see $(MODEL_BUILD)/$*.log" >&2; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  grep -v 'states explored in' $(MODEL_BUILD)/$*.log | tail -n 40 >&2; \
	  echo "model: $* failed (exit $$status), see $(MODEL_BUILD)/$*.log" >&2; exit 1; \
	fi; \
	grep -q 'No error found' $(MODEL_BUILD)/$*.log || { echo "model: $* gave no verdict, see $(MODEL_BUILD)/$*.log" >&2; exit 1; }; \
	echo "model: $* passed, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$*.log)"

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
