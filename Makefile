BUILD ?= build
THREADS ?= 4

.PHONY: all model bench signoff clean

all: place

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include flow/backend_top.mk
include scripts/checks.mk
-include tools/sim.mk

model:
	$(MAKE) -C model/protocol

bench:
	signoff run signoff/reduce_slice.toml --only lock,design,bench --out $(BUILD)/signoff/bench

clean:
	rm -rf $(BUILD)/reduce_partition $(BUILD)/reduce_slice

.PHONY: ci
ci:
	THREADS=$(THREADS) scripts/ci.sh
