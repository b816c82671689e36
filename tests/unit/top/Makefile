ROOT := ../../..
BUILD := $(ROOT)/build/top/unit
RTL := $(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.sv $(addprefix $(ROOT)/rtl/,reduce_pkg.sv clock_gate.sv credit_return.sv credit_counter.sv request_input.sv result_output.sv)

.PHONY: test
test: $(BUILD)/Vtb_top_units
	$(BUILD)/Vtb_top_units

$(BUILD)/Vtb_top_units: tb_top_units.sv $(RTL)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module tb_top_units -Mdir $(BUILD) -j 1 $(RTL) tb_top_units.sv

SLICE_RTL := $(ROOT)/rtl/reduce_pkg.sv $(ROOT)/rtl/partition_pkg.sv $(ROOT)/sim/macros/*.sv $(ROOT)/sim/cells/*.sv \
             $(filter-out %_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv))
SLICE_BENCH := slice_bench.svh link_partners.svh ../tap/tap_host.svh

.PHONY: smoke
smoke: $(BUILD)/smoke/Vtb_slice_smoke
	$(BUILD)/smoke/Vtb_slice_smoke

$(BUILD)/smoke/Vtb_slice_smoke: tb_slice_smoke.sv slice_bench.svh $(SLICE_RTL)
	mkdir -p $(BUILD)/smoke
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module tb_slice_smoke -Mdir $(BUILD)/smoke -j 1 $(SLICE_RTL) tb_slice_smoke.sv

# a copy given in REPLACED stands in for the RTL file of its name
RESET_BUILD ?= $(BUILD)/reset
REPLACED ?=
TEST_RTL = $(filter-out $(ROOT)/rtl/$(notdir $(REPLACED)),$(SLICE_RTL)) $(REPLACED)

.PHONY: reset reset-must-fail reset-status-kept reset-allocator-kept
reset: $(RESET_BUILD)/Vtb_slice_reset
	$(RESET_BUILD)/Vtb_slice_reset

$(RESET_BUILD)/Vtb_slice_reset: tb_slice_reset.sv $(SLICE_BENCH) ../check.svh ../gates/gate_monitor.sv $(TEST_RTL)
	mkdir -p $(RESET_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -I.. -I../tap --top-module tb_slice_reset -Mdir $(RESET_BUILD) -j 1 $(TEST_RTL) ../gates/gate_monitor.sv tb_slice_reset.sv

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

TABLES_BUILD ?= $(BUILD)/tables

.PHONY: tables tables-must-fail table-b-read-always table-a-read-always
tables: $(TABLES_BUILD)/Vtb_table_clocks
	$(TABLES_BUILD)/Vtb_table_clocks

$(TABLES_BUILD)/Vtb_table_clocks: tb_table_clocks.sv $(SLICE_BENCH) ../gates/gate_monitor.sv $(TEST_RTL)
	mkdir -p $(TABLES_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -I../tap --top-module tb_table_clocks -Mdir $(TABLES_BUILD) -j 1 $(TEST_RTL) ../gates/gate_monitor.sv tb_table_clocks.sv

# Sign-off's surviving mutant 102 and its twin for table A, each a read space term of the
# lookup's table enables stuck at 1. The pin monitors must see no miss while the table clock
# misses against the required accesses.
tables-must-fail: table-b-read-always table-a-read-always

# name, space, table name
define read_always
$(1):
	rm -rf $$(BUILD)/$(1) && mkdir -p $$(BUILD)/$(1)
	sed "s/packet\[52:51\] == 2'b$(2)/1'b1/" $$(ROOT)/rtl/request_lookup.sv > $$(BUILD)/$(1)/request_lookup.sv
	test "$$$$(diff $$(ROOT)/rtl/request_lookup.sv $$(BUILD)/$(1)/request_lookup.sv | grep -c '^>')" -eq 1
	diff $$(ROOT)/rtl/request_lookup.sv $$(BUILD)/$(1)/request_lookup.sv | grep '^>'
	! $$(MAKE) --no-print-directory tables TABLES_BUILD=$$(BUILD)/$(1) REPLACED=$$(BUILD)/$(1)/request_lookup.sv > $$(BUILD)/$(1)/make.log 2>&1
	grep -m 3 '^MISS $(3) clock in cycle' $$(BUILD)/$(1)/make.log
	grep '^MISS $(3): clock against the required accesses' $$(BUILD)/$(1)/make.log
	! grep '^miss ' $$(BUILD)/$(1)/make.log
	grep 'table clocks: FAIL' $$(BUILD)/$(1)/make.log
endef

$(eval $(call read_always,table-b-read-always,01,u_group_table_b))
$(eval $(call read_always,table-a-read-always,00,u_group_table_a))
