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

.PHONY: reset
reset: $(BUILD)/reset/Vtb_slice_reset
	$(BUILD)/reset/Vtb_slice_reset

$(BUILD)/reset/Vtb_slice_reset: tb_slice_reset.sv ../gates/gate_monitor.sv $(SLICE_RTL)
	mkdir -p $(BUILD)/reset
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module tb_slice_reset -Mdir $(BUILD)/reset -j 1 $(SLICE_RTL) ../gates/gate_monitor.sv tb_slice_reset.sv
