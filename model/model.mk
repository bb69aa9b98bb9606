# Murphi models of the request protocol (make model, not run in CI)

MODEL_DIR := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_NAMES := messages pipeline scrub
MODEL_SOURCES := $(addprefix $(MODEL_DIR)/,$(addsuffix .c,$(MODEL_NAMES)))
MODEL_BINARIES := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
MODEL_LOGS := $(addsuffix .log,$(MODEL_BINARIES))

.PHONY: model
model: $(MODEL_LOGS)

$(MODEL_SOURCES): $(MODEL_DIR)/%.c: model/murphi/%.m
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt package rumur)"; exit 1; }
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BINARIES): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A log is kept only when its model passed, so a failed model runs again.
# Running out of time is a failure too.
$(MODEL_LOGS): $(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	rm -f $@ $@.part
	timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1 || { tail -n 60 $@.part; echo "model $* failed"; exit 1; }
	grep -q "No error found" $@.part || { tail -n 60 $@.part; echo "model $* failed"; exit 1; }
	mv $@.part $@
	grep -A3 "State Space Explored" $@

# faulty copies of the scrub engine model, each of which must fail its named check
.PHONY: model-faults
model-faults:
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt package rumur)"; exit 1; }
	MODEL_THREADS=$(MODEL_THREADS) python3 model/scrub_faults.py $(MODEL_DIR)/faults
