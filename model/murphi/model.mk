# Protocol models

MURPHI_OUT ?= build/work_murphi
MURPHI_THREADS ?= 2
MURPHI_MODELS := rou_messages bank_pipeline

.PHONY: model $(addprefix model-,$(MURPHI_MODELS))

# Check the models one after the other, so that each has the threads to itself
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@for name in $(MURPHI_MODELS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-$$name || exit 1; done
	@echo "model: every model passed"

# Generate the verifier, build it and run it
$(addprefix model-,$(MURPHI_MODELS)): model-%: model/murphi/%.m
	@mkdir -p $(MURPHI_OUT)
	@echo "model: generating the verifier of $*"
	rumur --quiet --threads $(MURPHI_THREADS) --deadlock-detection stuck --output $(MURPHI_OUT)/$*.c $<
	cc -O2 -mcx16 -o $(MURPHI_OUT)/$* $(MURPHI_OUT)/$*.c -lpthread
	@echo "model: checking $*, full log in $(MURPHI_OUT)/$*.log"
	@$(MURPHI_OUT)/$* > $(MURPHI_OUT)/$*.log 2>&1; status=$$?; \
	  grep -E 'cover "|liveness property|error|failed|states, .* rules fired' $(MURPHI_OUT)/$*.log; \
	  if [ $$status -ne 0 ]; then echo "model: $* FAILED"; exit 1; fi; \
	  echo "model: $* passed"
