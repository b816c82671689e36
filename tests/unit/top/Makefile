ROOT := ../../..
BUILD := $(ROOT)/build/top/unit
RTL := $(addprefix $(ROOT)/rtl/,reduce_pkg.sv credit_return.sv credit_counter.sv request_input.sv result_output.sv)

.PHONY: test
test: $(BUILD)/Vtb_top_units
	$(BUILD)/Vtb_top_units

$(BUILD)/Vtb_top_units: tb_top_units.sv $(RTL)
	verilator --binary --timing -Wno-fatal --top-module tb_top_units -Mdir $(BUILD) -j 1 $(RTL) tb_top_units.sv
