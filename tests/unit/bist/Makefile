ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/unit/bist

SOURCES := \
  $(ROOT)/rtl/reduce_pkg.sv \
  $(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.sv \
  $(ROOT)/rtl/clock_gate.sv \
  $(ROOT)/sim/macros/macro_fault_pkg.sv \
  $(ROOT)/sim/macros/fakeregfile_128x64.sv \
  $(ROOT)/sim/macros/fakeregfile_64x64.sv \
  $(ROOT)/sim/macros/fakeram_32x46.sv \
  $(ROOT)/rtl/sram_1r1w_128x64.sv \
  $(ROOT)/rtl/sram_1r1w_64x64.sv \
  $(ROOT)/rtl/sram_single_32x46.sv \
  $(ROOT)/rtl/memory_collar_1r1w.sv \
  $(ROOT)/rtl/memory_collar_single.sv \
  $(ROOT)/rtl/sync_2.sv \
  $(ROOT)/rtl/sync_reset.sv \
  $(ROOT)/rtl/tap_state_machine.sv \
  $(ROOT)/rtl/tap_controller.sv \
  $(ROOT)/rtl/bist_start_detect.sv \
  $(ROOT)/rtl/bist_march.sv \
  $(ROOT)/rtl/bist_controller.sv \
  tb_bist.sv

# the self-test environment and the TAP host that both benches include
BENCH := bist_bench.svh ../check.svh ../tap/tap_host.svh

.PHONY: run

run: $(OUT)/Vtb_bist $(OUT)/cells/Vtb_sync_and_gate $(OUT)/tap/Vtb_bist_tap
	$(OUT)/cells/Vtb_sync_and_gate
	$(OUT)/Vtb_bist
	$(OUT)/tap/Vtb_bist_tap > $(OUT)/tap/run.log 2>&1; status=$$?; cat $(OUT)/tap/run.log; \
	  test $$status -eq 0 && grep -qx 'TEST PASS' $(OUT)/tap/run.log

$(OUT)/Vtb_bist: $(SOURCES) $(BENCH)
	mkdir -p $(OUT)
	verilator --binary --timing --timescale 1ns/1ps --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style -I.. -I../tap \
	  --top-module tb_bist -Mdir $(OUT) $(SOURCES)

CELL_SOURCES := \
  $(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.sv \
  $(ROOT)/rtl/clock_gate.sv \
  $(ROOT)/rtl/sync_2.sv \
  $(ROOT)/rtl/sync_reset.sv \
  tb_sync_and_gate.sv

$(OUT)/cells/Vtb_sync_and_gate: $(CELL_SOURCES)
	mkdir -p $(OUT)/cells
	verilator --binary --timing --timescale 1ns/1ps --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_sync_and_gate -Mdir $(OUT)/cells $(CELL_SOURCES)

# start and status through the TAP with tck stopped low
TAP_SOURCES := $(filter-out tb_bist.sv,$(SOURCES)) tb_bist_tap.sv

$(OUT)/tap/Vtb_bist_tap: $(TAP_SOURCES) $(BENCH)
	mkdir -p $(OUT)/tap
	verilator --binary --timing --timescale 1ns/1ps --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style -I.. -I../tap \
	  --top-module tb_bist_tap -Mdir $(OUT)/tap $(TAP_SOURCES)
