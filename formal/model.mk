# protocol models, run outside CI: make model

MODEL_BUILD := build/formal
MODEL_NAMES := bank_handover scheduler_pipeline
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_TARGETS := $(addprefix model-,$(MODEL_NAMES))

.PHONY: model $(MODEL_TARGETS)
model: $(MODEL_TARGETS)

# a model fails on any error it reports, and on running past MODEL_SECONDS
$(MODEL_TARGETS): model-%: formal/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	echo "model $*: $$(( $$(date +%s) - start )) s, $$(grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | grep states | sed 's/^[[:space:]]*//')"; \
	if [ $$status -eq 124 ]; then echo "model $* ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
		grep -A2 'error trace for' $(MODEL_BUILD)/$*.log | sed '/^$$/d'; echo "model $* failed, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi

# the fragment is included ahead of the main rules, so it must not take the default goal
ifeq ($(.DEFAULT_GOAL),model)
.DEFAULT_GOAL :=
endif
