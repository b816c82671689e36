ROOT := ../../..
BUILD := $(ROOT)/build/top/unit
RTL := $(addprefix $(ROOT)/rtl/,reduce_pkg.sv credit_return.sv credit_counter.sv request_input.sv result_output.sv)

.PHONY: test
test: $(BUILD)/Vtb_top_units
	$(BUILD)/Vtb_top_units

$(BUILD)/Vtb_top_units: tb_top_units.sv $(RTL)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module tb_top_units -Mdir $(BUILD) -j 1 $(RTL) tb_top_units.sv

SLICE_RTL := $(ROOT)/rtl/reduce_pkg.sv $(ROOT)/rtl/partition_pkg.sv $(ROOT)/sim/macros/*.sv $(ROOT)/sim/cells/*.sv \
             $(filter-out %_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv))

.PHONY: smoke
smoke: $(BUILD)/smoke/Vtb_slice_smoke
	$(BUILD)/smoke/Vtb_slice_smoke

$(BUILD)/smoke/Vtb_slice_smoke: tb_slice_smoke.sv $(SLICE_RTL)
	mkdir -p $(BUILD)/smoke
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module tb_slice_smoke -Mdir $(BUILD)/smoke -j 1 $(SLICE_RTL) tb_slice_smoke.sv

# a copy given in REPLACED stands in for the RTL file of its name
RESET_BUILD ?= $(BUILD)/reset
REPLACED ?=
RESET_RTL = $(filter-out $(ROOT)/rtl/$(notdir $(REPLACED)),$(SLICE_RTL)) $(REPLACED)

.PHONY: reset reset-must-fail reset-status-kept reset-allocator-kept
reset: $(RESET_BUILD)/Vtb_slice_reset
	$(RESET_BUILD)/Vtb_slice_reset

$(RESET_BUILD)/Vtb_slice_reset: tb_slice_reset.sv ../gates/gate_monitor.sv $(RESET_RTL)
	mkdir -p $(RESET_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module tb_slice_reset -Mdir $(RESET_BUILD) -j 1 $(RESET_RTL) ../gates/gate_monitor.sv tb_slice_reset.sv

# Copies in which rst_n leaves the self-test result or the tag allocator's head alone, each of
# which the test must fail.
reset-must-fail: reset-status-kept reset-allocator-kept

reset-status-kept:
	rm -rf $(BUILD)/$@ && mkdir -p $(BUILD)/$@
	sed "/logic \[MACRO_COUNT-1:0\] result;/,/endmodule/ s/if (reset) begin/if (1'b0) begin/" \
		$(ROOT)/rtl/bist_controller.sv > $(BUILD)/$@/bist_controller.sv
	test "$$(diff $(ROOT)/rtl/bist_controller.sv $(BUILD)/$@/bist_controller.sv | grep -c '^>')" -eq 1
	! $(MAKE) --no-print-directory reset RESET_BUILD=$(BUILD)/$@ REPLACED=$(BUILD)/$@/bist_controller.sv > $(BUILD)/$@/make.log 2>&1
	grep '^MISS rst_n after the run' $(BUILD)/$@/make.log

reset-allocator-kept:
	rm -rf $(BUILD)/$@ && mkdir -p $(BUILD)/$@
	sed "/head of the list/,/^  end/ s/if (reset) begin/if (1'b0) begin/" \
		$(ROOT)/rtl/tag_allocator.sv > $(BUILD)/$@/tag_allocator.sv
	test "$$(diff $(ROOT)/rtl/tag_allocator.sv $(BUILD)/$@/tag_allocator.sv | grep -c '^>')" -eq 1
	! $(MAKE) --no-print-directory reset RESET_BUILD=$(BUILD)/$@ REPLACED=$(BUILD)/$@/tag_allocator.sv > $(BUILD)/$@/make.log 2>&1
	grep '^MISS .*\(allocations\|tags\)' $(BUILD)/$@/make.log
