REPO := $(abspath ../../..)
BUILD ?= $(REPO)/build/partition/unit
SEED ?= 1
READS ?= 6000
SUMS ?= 200000
JOBS ?= 2

RTL := $(addprefix $(REPO)/rtl/,partition_pkg.sv fp32_adder.sv bf16_round.sv element_lane.sv partition_read_sequencer.sv reorder_buffer.sv reduce_partition.sv)
COLLAR_FILES ?= $(addprefix $(REPO)/,sim/cells/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.sv sim/macros/macro_fault_pkg.sv sim/macros/fakeregfile_128x64.sv sim/macros/fakeregfile_64x64.sv rtl/sram_1r1w_128x64.sv rtl/sram_1r1w_64x64.sv rtl/memory_collar_1r1w.sv)
TEST_PACKAGE := $(CURDIR)/partition_test_pkg.sv
VERILATE := verilator --binary --timing -j $(JOBS) --timescale 1ns/1ps

.PHONY: all lint adder partition_w1 partition_w2 partition_w3

all: lint adder partition_w1 partition_w2 partition_w3

lint:
	verilator --lint-only -Wall $(CURDIR)/lint.vlt $(REPO)/rtl/reduce_pkg.sv $(RTL) $(COLLAR_FILES) --top-module reduce_partition

adder:
	mkdir -p $(BUILD)/adder
	$(VERILATE) --top-module tb_fp32_adder -Mdir $(BUILD)/adder $(TEST_PACKAGE) $(REPO)/rtl/fp32_adder.sv $(REPO)/rtl/bf16_round.sv $(CURDIR)/tb_fp32_adder.sv
	$(BUILD)/adder/Vtb_fp32_adder +seed=$(SEED) +count=$(SUMS) +vectors=$(REPO)/tests/cases/fp32_add_vectors.hex

# the package is copied with another member count, and the copy must differ from it in exactly one line
partition_w1 partition_w2 partition_w3: partition_w%:
	mkdir -p $(BUILD)/w$*
	sed 's/MEMBERS_PER_CYCLE = [0-9]*;/MEMBERS_PER_CYCLE = $*;/' $(REPO)/rtl/reduce_pkg.sv > $(BUILD)/w$*/reduce_pkg.sv
	grep -q 'MEMBERS_PER_CYCLE = $*;' $(BUILD)/w$*/reduce_pkg.sv
	test "$$(diff $(REPO)/rtl/reduce_pkg.sv $(BUILD)/w$*/reduce_pkg.sv | grep -c '^>')" -le 1
	$(VERILATE) --top-module tb_reduce_partition -Mdir $(BUILD)/w$* $(BUILD)/w$*/reduce_pkg.sv $(TEST_PACKAGE) $(RTL) $(COLLAR_FILES) $(CURDIR)/tb_reduce_partition.sv
	$(BUILD)/w$*/Vtb_reduce_partition +seed=$(SEED) +reads=$(READS) +vectors=$(REPO)/tests/cases/reduce_vectors.hex
