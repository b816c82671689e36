ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/tracker/unit
SEED ?= 1

SOURCES := \
	$(ROOT)/rtl/reduce_pkg.sv \
	$(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.sv \
	$(ROOT)/rtl/clock_gate.sv \
	$(ROOT)/rtl/tag_first.sv \
	$(ROOT)/rtl/tag_picker.sv \
	$(ROOT)/rtl/tag_allocator.sv \
	$(ROOT)/rtl/tag_tracker.sv \
	tag_tracker_tb.sv

.PHONY: run clean

run: $(BUILD)/Vtag_tracker_tb
	$(BUILD)/Vtag_tracker_tb +seed=$(SEED)

$(BUILD)/Vtag_tracker_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 1 -Wno-fatal -Wno-WIDTH -Wno-UNUSEDPARAM \
		--top-module tag_tracker_tb -Mdir $(BUILD) -o Vtag_tracker_tb $(SOURCES)

clean:
	rm -rf $(BUILD)
