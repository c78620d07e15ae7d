MODEL_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := $(MODEL_DIR)/../build/model
MODELS      := rseq_protocol rseq_pipeline

# Four verifier threads and a five-minute cap on each model
RUMUR       := rumur --threads 4 --deadlock-detection stuck
MODEL_CC    := cc -O2 -mcx16
MODEL_LIMIT := 300

.PHONY: model model-reference

model: $(addprefix $(MODEL_BUILD)/,$(MODELS))
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A2 "error trace for" $(MODEL_BUILD)/$$name.log; \
	  grep -A3 "^State Space Explored" $(MODEL_BUILD)/$$name.log | grep states; \
	  echo "  $$(( $$(date +%s) - start )) s, log in $(MODEL_BUILD)/$$name.log"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name FAILED"; exit 1; \
	  fi; \
	done

model-reference:
	python3 $(MODEL_DIR)/rseq_model.py --selftest

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(@D)
	$(RUMUR) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread
