ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/unit/gates
VERILATE := verilator --binary --timing --timescale 1ns/1ps --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style

CELLS := $(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.sv $(ROOT)/rtl/clock_gate.sv
COLLAR_1R1W ?= $(ROOT)/rtl/memory_collar_1r1w.sv
COLLAR_SINGLE ?= $(ROOT)/rtl/memory_collar_single.sv
ELEMENT_LANE ?= $(ROOT)/rtl/element_lane.sv
PARTITION_TOP ?= $(ROOT)/rtl/reduce_partition.sv

COLLAR_SOURCES = $(CELLS) \
  $(ROOT)/sim/macros/macro_fault_pkg.sv \
  $(ROOT)/sim/macros/fakeregfile_128x64.sv \
  $(ROOT)/sim/macros/fakeregfile_64x64.sv \
  $(ROOT)/sim/macros/fakeram_32x46.sv \
  $(ROOT)/rtl/sram_1r1w_128x64.sv \
  $(ROOT)/rtl/sram_1r1w_64x64.sv \
  $(ROOT)/rtl/sram_single_32x46.sv \
  $(COLLAR_1R1W) $(COLLAR_SINGLE) \
  gate_monitor.sv tb_collar_gates.sv

PARTITION_SOURCES = $(ROOT)/rtl/reduce_pkg.sv $(ROOT)/rtl/partition_pkg.sv $(CELLS) \
  $(ROOT)/sim/macros/macro_fault_pkg.sv \
  $(ROOT)/sim/macros/fakeregfile_128x64.sv \
  $(ROOT)/sim/macros/fakeregfile_64x64.sv \
  $(ROOT)/rtl/sram_1r1w_128x64.sv \
  $(ROOT)/rtl/sram_1r1w_64x64.sv \
  $(COLLAR_1R1W) \
  $(addprefix $(ROOT)/rtl/,fp32_adder.sv bf16_round.sv partition_read_sequencer.sv reorder_buffer.sv) \
  $(ELEMENT_LANE) $(PARTITION_TOP) \
  gate_monitor.sv tb_partition_gates.sv

.PHONY: run collar partition must-fail open-write open-read open-table open-first-hold open-second-hold \
	open-result shut-read

run: collar partition

collar: $(OUT)/collar/Vtb_collar_gates
	$(OUT)/collar/Vtb_collar_gates

partition: $(OUT)/partition/Vtb_partition_gates
	$(OUT)/partition/Vtb_partition_gates

$(OUT)/collar/Vtb_collar_gates: $(COLLAR_SOURCES)
	mkdir -p $(@D)
	$(VERILATE) --top-module tb_collar_gates -Mdir $(@D) $(COLLAR_SOURCES)

$(OUT)/partition/Vtb_partition_gates: $(PARTITION_SOURCES)
	mkdir -p $(@D)
	$(VERILATE) --top-module tb_partition_gates -Mdir $(@D) $(PARTITION_SOURCES)

# One gate's enable in a copy of the RTL is tied to a constant, the copy must differ from rtl/ in
# exactly one line, and the test must then report misses on that gate.
must-fail: open-write open-read open-table open-first-hold open-second-hold open-result shut-read

# name, test, file, variable, instance, enable value
define tied_gate
$(1):
	rm -rf $(OUT)/$(1) && mkdir -p $(OUT)/$(1)
	sed "/$(5) (/,/);/ s/\.enable\( *\)(.*)/.enable\1($(6))/" $(ROOT)/rtl/$(3) > $(OUT)/$(1)/$(3)
	test "$$$$(diff $(ROOT)/rtl/$(3) $(OUT)/$(1)/$(3) | grep -c '^>')" -eq 1
	grep -n "enable *($(6))" $(OUT)/$(1)/$(3)
	! $(MAKE) --no-print-directory $(2) OUT=$(OUT)/$(1) $(4)=$(OUT)/$(1)/$(3) > $(OUT)/$(1)/make.log 2>&1
	grep -m 3 '^miss .*$(5)' $(OUT)/$(1)/make.log
	grep 'gates: FAIL' $(OUT)/$(1)/make.log
endef

$(eval $(call tied_gate,open-write,collar,memory_collar_1r1w.sv,COLLAR_1R1W,u_write_gate,1'b1))
$(eval $(call tied_gate,open-read,collar,memory_collar_1r1w.sv,COLLAR_1R1W,u_read_gate,1'b1))
$(eval $(call tied_gate,open-table,collar,memory_collar_single.sv,COLLAR_SINGLE,u_gate,1'b1))
$(eval $(call tied_gate,open-first-hold,partition,element_lane.sv,ELEMENT_LANE,u_first_hold_gate,1'b1))
$(eval $(call tied_gate,open-second-hold,partition,element_lane.sv,ELEMENT_LANE,u_second_hold_gate,1'b1))
$(eval $(call tied_gate,open-result,partition,reduce_partition.sv,PARTITION_TOP,u_result_gate,1'b1))
$(eval $(call tied_gate,shut-read,collar,memory_collar_1r1w.sv,COLLAR_1R1W,u_read_gate,1'b0))
