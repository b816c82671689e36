.PHONY: check-timing-flat check-timing-flat-bad clock-trace

FLAT_DIR = $(CHECKS_DIR)/flat_timing
FLAT_TOP ?= $(RELEASE_SLICE_DIR)/final
FLAT_PARTITION ?= $(RELEASE_PARTITION_DIR)/final
FLAT_MODES = func shift capture bist
FLAT_CORNERS = SS FF
FLAT_FILES = $(FLAT_TOP)/reduce_slice.v $(FLAT_TOP)/reduce_slice.spef \
	$(FLAT_PARTITION)/reduce_partition.v $(FLAT_PARTITION)/reduce_partition.spef

# Inputs are copied first, since layout may rewrite them during the run. A copy that differs
# from its source afterwards, or a SPEF older than its netlist, was caught in a rewrite.
# $(1) run folder, with the inputs in in/
define copy_flat_inputs
	rm -rf $(1) && mkdir -p $(1)/in
	cp -p $(FLAT_FILES) $(1)/in/
	for file in $(FLAT_FILES); do \
		cmp -s $$file $(1)/in/$$(basename $$file) || { echo "flat timing: $$file changed while copied"; exit 1; }; \
	done
	for level in reduce_slice reduce_partition; do \
		test ! $(1)/in/$$level.spef -ot $(1)/in/$$level.v || { echo "flat timing: $$level.spef older than its netlist"; exit 1; }; \
	done
	cd $(1)/in && ls -l --time-style=+%FT%T $(notdir $(FLAT_FILES)) && md5sum $(notdir $(FLAT_FILES)) > inputs.md5
endef

# one timer session per mode and corner
# $(1) inputs, $(2) results, $(3) folder of the mode constraints, $(4) modes, $(5) corners
define flat_timing
	( mkdir -p $(2); status=0; \
	for mode in $(4); do for corner in $(5); do \
		log=$(2)/$$mode.$$corner.log; \
		FLAT_DIR=$(1) REPORT_DIR=$(2)/$$mode.$$corner MODE=$$mode CORNER=$$corner SDC_DIR=$(3) \
			$(RUN_LAYOUT) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
		grep -h '^flat timing' $$log || echo "flat timing $$mode $$corner: FAIL no verdict, see $$log"; \
		grep -q "^flat timing $$mode $$corner: pass" $$log || status=1; \
	done; done; \
	exit $$status )
endef

check-timing-flat:
	$(call copy_flat_inputs,$(FLAT_DIR))
	$(call flat_timing,$(FLAT_DIR)/in,$(FLAT_DIR),constraints/reduce_slice,$(FLAT_MODES),$(FLAT_CORNERS))

# Each bad input must fail with its own message: half the core period, an unknown pin in the
# constraints, a partition net taken out of its SPEF, and a missing SPEF.
FLAT_BAD_DIR = $(CHECKS_DIR)/flat_timing_bad
check-timing-flat-bad:
	$(call copy_flat_inputs,$(FLAT_BAD_DIR))
	mkdir -p $(FLAT_BAD_DIR)/period $(FLAT_BAD_DIR)/pin
	sed 's/^set clk_period 1000$$/set clk_period 500/' constraints/reduce_slice/func.sdc > $(FLAT_BAD_DIR)/period/func.sdc
	grep -c '^set clk_period 500$$' $(FLAT_BAD_DIR)/period/func.sdc
	! $(call flat_timing,$(FLAT_BAD_DIR)/in,$(FLAT_BAD_DIR)/period,$(FLAT_BAD_DIR)/period,func,SS)
	grep -q 'func SS: FAIL setup -' $(FLAT_BAD_DIR)/period/func.SS.log
	sed 's#bus_select\*/QN#bus_selected*/QN#' constraints/reduce_slice/func.sdc > $(FLAT_BAD_DIR)/pin/func.sdc
	grep -c 'bus_selected' $(FLAT_BAD_DIR)/pin/func.sdc
	! $(call flat_timing,$(FLAT_BAD_DIR)/in,$(FLAT_BAD_DIR)/pin,$(FLAT_BAD_DIR)/pin,func,SS)
	grep -q "func SS: FAIL constraints not read in full: .*bus_selected" $(FLAT_BAD_DIR)/pin/func.SS.log
	mkdir -p $(FLAT_BAD_DIR)/net/in
	ln -sf $(abspath $(FLAT_BAD_DIR)/in)/reduce_slice.v $(abspath $(FLAT_BAD_DIR)/in)/reduce_slice.spef \
		$(abspath $(FLAT_BAD_DIR)/in)/reduce_partition.v $(FLAT_BAD_DIR)/net/in/
	awk '/^\*D_NET \*1 /{skip = 1} !skip {print} skip && /^\*END/{skip = 0}' $(FLAT_BAD_DIR)/in/reduce_partition.spef \
		> $(FLAT_BAD_DIR)/net/in/reduce_partition.spef
	grep -c '^\*D_NET' $(FLAT_BAD_DIR)/in/reduce_partition.spef $(FLAT_BAD_DIR)/net/in/reduce_partition.spef
	! $(call flat_timing,$(FLAT_BAD_DIR)/net/in,$(FLAT_BAD_DIR)/net,constraints/reduce_slice,func,SS)
	grep -q 'func SS: FAIL .* without parasitics' $(FLAT_BAD_DIR)/net/func.SS.log
	mkdir -p $(FLAT_BAD_DIR)/missing/in
	ln -sf $(abspath $(FLAT_BAD_DIR)/in)/reduce_slice.v $(abspath $(FLAT_BAD_DIR)/in)/reduce_slice.spef \
		$(abspath $(FLAT_BAD_DIR)/in)/reduce_partition.v $(FLAT_BAD_DIR)/missing/in/
	! $(call flat_timing,$(FLAT_BAD_DIR)/missing/in,$(FLAT_BAD_DIR)/missing,constraints/reduce_slice,func,SS)
	grep -q 'func SS: FAIL missing .*reduce_partition.spef' $(FLAT_BAD_DIR)/missing/func.SS.log
	@echo "flat timing: every bad input failed as expected"

# clock arrival by tree branch and partition, the reference pin of the port budgets, and the port
# paths with their hold buffers, in the functional mode at every corner, with the reference pins of
# the hand-off constraints
CLOCK_TRACE_DIR = $(CHECKS_DIR)/clock_trace
clock-trace:
	$(call copy_flat_inputs,$(CLOCK_TRACE_DIR))
	for corner in SS TT FF; do \
		FLAT_DIR=$(CLOCK_TRACE_DIR)/in REPORT_DIR=$(CLOCK_TRACE_DIR)/func.$$corner MODE=func CORNER=$$corner \
			HANDOFF_SDC_DIR=$(BUILD)/handoff/sdc \
			SDC_DIR=constraints/reduce_slice $(RUN_LAYOUT) scripts/clock_trace.tcl > $(CLOCK_TRACE_DIR)/func.$$corner.log 2>&1 \
			|| { tail -5 $(CLOCK_TRACE_DIR)/func.$$corner.log; exit 1; }; \
	done
