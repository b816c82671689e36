BUILD ?= build
THREADS ?= 4

.PHONY: all model bench signoff clean

all: place

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include flow/backend_top.mk
include scripts/checks.mk
-include scripts/timing.mk
-include scripts/power.mk
include flow/leakage.mk
include flow/handoff.mk
-include tools/sim.mk

model:
	$(MAKE) -C model/protocol

bench:
	signoff run signoff/reduce_slice.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# every level to GDS, partition first, then the leakage recovery on both, the sign-off runs of the
# recovered layouts, the project's own checks on them and the hand-off views, each of which runs even
# when one before it fails
signoff:
	$(MAKE) finish-partition views-partition
	$(MAKE) finish-top views-top
	$(MAKE) leakage
	signoff run signoff/reduce_partition_leakage.toml -j 8; echo $$? > $(BUILD)/signoff_partition.status
	signoff run signoff/reduce_slice_leakage.toml -j 8; echo $$? > $(BUILD)/signoff_slice.status
	$(MAKE) -k checks checks-final check-clock-partition check-clock-top check-floorplan check-timing-flat check-ir-loads \
		handoff check-handoff-signoff clock-trace leakage-table
	test "$$(cat $(BUILD)/signoff_partition.status)" = 0 && test "$$(cat $(BUILD)/signoff_slice.status)" = 0

clean:
	rm -rf $(BUILD)/reduce_partition $(BUILD)/reduce_slice

.PHONY: ci
ci:
	THREADS=$(THREADS) scripts/ci.sh
