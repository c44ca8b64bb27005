# Reference model: bench vectors and the model's own tests

MODEL_RUNS := full_load partial_load idle config late_fetch write_stall pix_reset mem_reset source_switch line_events prime_order restart
MODEL_SOURCES := $(wildcard model/*.py)
VECTOR_DIR := build/vectors

.PHONY: vectors model-test model-taps

vectors: $(foreach run,$(MODEL_RUNS),$(VECTOR_DIR)/$(run)/expect.hex)

# The stamp only changes with TAPS, so a new value rebuilds every run
$(VECTOR_DIR)/taps: model-taps
	@mkdir -p $(@D)
	@echo $(TAPS) | cmp -s - $@ || echo $(TAPS) > $@

$(VECTOR_DIR)/%/expect.hex: tests/cases/%.py $(MODEL_SOURCES) $(VECTOR_DIR)/taps
	$(PYTHON) model/make_vectors.py --taps $(TAPS) --out $(VECTOR_DIR) $*

model-test:
	$(PYTHON) -m unittest discover -s model/tests
