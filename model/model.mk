# Murphi models of the miss table protocol and the tag pipeline

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_NAMES := kse_protocol kse_pipeline
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck --pack-state off --set-capacity 536870912

.PHONY: model
model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).pass)

$(MODEL_BUILD)/%.pass: $(MODEL_DIR)/%.m
	@command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating the $* verifier"
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model: checking $*"
	@rm -f $@
	timeout 600 $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || (tail -n 60 $(MODEL_BUILD)/$*.log; echo "model: $* FAILED"; exit 1)
	@grep -q "No error found" $(MODEL_BUILD)/$*.log || (echo "model: $* gave no verdict"; exit 1)
	@grep "states, " $(MODEL_BUILD)/$*.log
	@echo "model: $* passed"
	@touch $@
