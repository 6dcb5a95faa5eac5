# Murphi models of the shadow memory

MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 600
MODEL_FAULTS := model_no_forward model_seed_ignores_writes
RUMUR := rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --colour off

.PHONY: model model-tools model-pipeline model-messages model-faults
.PRECIOUS: $(MODEL_DIR)/%.m

model: model-pipeline model-messages model-faults

# install the model checker where this machine lacks it
model-tools:
	@command -v rumur >/dev/null 2>&1 || { apt-get update && apt-get install -y rumur; }

# copy each model, or patch it into a faulty one
$(MODEL_DIR)/tru_%.m: model/tru_%.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/model_no_forward.m: model/tru_bank_pipeline.m tests/cases/model_no_forward.patch
	@mkdir -p $(MODEL_DIR)
	patch -s -N -r - -o - $^ > $@ < /dev/null

$(MODEL_DIR)/model_seed_ignores_writes.m: model/tru_messages.m tests/cases/model_seed_ignores_writes.patch
	@mkdir -p $(MODEL_DIR)
	patch -s -N -r - -o - $^ > $@ < /dev/null

# generate the verifier and compile it
$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.m | model-tools
	$(RUMUR) --output $(MODEL_DIR)/$*.c $<
	gcc -O2 -mcx16 -o $@ $(MODEL_DIR)/$*.c -lpthread

# check each model; an error, a time-out or a missing verdict fails
model-pipeline: $(MODEL_DIR)/tru_bank_pipeline.bin
	@echo "model: checking the bank pipeline (about 1 minute)"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/tru_bank_pipeline.log; status=$$?; \
	  grep -A 2 -E 'error trace for|Status:|State Space Explored:' $(MODEL_DIR)/tru_bank_pipeline.log; \
	  test $$status -eq 0 && grep -q 'No error found' $(MODEL_DIR)/tru_bank_pipeline.log

model-messages: $(MODEL_DIR)/tru_messages.bin
	@echo "model: checking the shadow memory messages (about 3 minutes)"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/tru_messages.log; status=$$?; \
	  grep -A 2 -E 'error trace for|Status:|State Space Explored:' $(MODEL_DIR)/tru_messages.log; \
	  test $$status -eq 0 && grep -q 'No error found' $(MODEL_DIR)/tru_messages.log

# show that each faulty model fails with the error its patch names
model-faults: $(MODEL_FAULTS:%=$(MODEL_DIR)/%.bin)
	@for fault in $(MODEL_FAULTS); do \
	  expect=$$(sed -n 's/^Expect: //p' tests/cases/$$fault.patch); \
	  echo "model: $$fault must fail with: $$expect"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$fault.bin > $(MODEL_DIR)/$$fault.log; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -qF "$$expect" $(MODEL_DIR)/$$fault.log; then \
	    echo "model: $$fault was not caught (exit $$status)"; exit 1; \
	  fi; \
	  echo "model: $$fault caught"; \
	done
