# Murphi models of the ordering protocol and the slice pipeline, run outside CI

.PHONY: model model-ordering model-ordering-3 model-ordering-single model-pipeline-4 model-pipeline-2-lower model-pipeline-2-upper

MODEL_OUT := $(BUILD)/model
MODEL_THREADS ?= 4
RUMUR_FLAGS := --deadlock-detection stuck --threads $(MODEL_THREADS) --colour off

# Each run already takes MODEL_THREADS threads, so the runs go one at a time
.NOTPARALLEL: model

model: model-ordering model-ordering-3 model-ordering-single model-pipeline-4 model-pipeline-2-lower model-pipeline-2-upper

# Arguments: run name, model file, sed script that sets the run's constants.
# The verifier exits non-zero on a failed check or a deadlock.
define model_run
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@mkdir -p $(MODEL_OUT)
	sed -e '$(3)' model/murphi/$(2).m > $(MODEL_OUT)/$(1).m
	rumur $(RUMUR_FLAGS) --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	@start=$$(date +%s); \
	if ! $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1 || ! grep -q 'No error found' $(MODEL_OUT)/$(1).log; then \
	  grep -v 'liveness constraints proved\|states explored in' $(MODEL_OUT)/$(1).log | tail -n 80; \
	  echo "model $(1): FAILED"; exit 1; \
	fi; \
	echo "model $(1): passed, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_OUT)/$(1).log), $$(( $$(date +%s) - start )) s"
endef

model-ordering:
	$(call model_run,ordering,ordering,)

model-ordering-3:
	$(call model_run,ordering_3,ordering,s/^  QUADS: .*;/  QUADS: 1;/; s/^  COMMANDS: .*;/  COMMANDS: 3;/)

model-ordering-single:
	$(call model_run,ordering_single,ordering,s/^  SINGLE_COMMAND: .*;/  SINGLE_COMMAND: 1;/)

model-pipeline-4:
	$(call model_run,pipeline_4,pipeline,s/^  BLEND_LANES: .*;/  BLEND_LANES: 4;/)

model-pipeline-2-lower:
	$(call model_run,pipeline_2_lower,pipeline,s/^  BLEND_LANES: .*;/  BLEND_LANES: 2;/; s/^  UPPER_LANE: .*;/  UPPER_LANE: 0;/)

model-pipeline-2-upper:
	$(call model_run,pipeline_2_upper,pipeline,s/^  BLEND_LANES: .*;/  BLEND_LANES: 2;/; s/^  UPPER_LANE: .*;/  UPPER_LANE: 1;/)
