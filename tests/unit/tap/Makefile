ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/unit/tap

SOURCES := \
  $(ROOT)/rtl/reduce_pkg.sv \
  $(ROOT)/rtl/sync_2.sv \
  $(ROOT)/rtl/tap_state_machine.sv \
  $(ROOT)/rtl/tap_controller.sv \
  tb_tap_controller.sv

.PHONY: run

run: $(OUT)/Vtb_tap_controller $(OUT)/update/Vtb_tap_update
	$(OUT)/Vtb_tap_controller
	$(OUT)/update/Vtb_tap_update > $(OUT)/update/run.log 2>&1; status=$$?; cat $(OUT)/update/run.log; \
	  test $$status -eq 0 && grep -qx 'TEST PASS' $(OUT)/update/run.log

$(OUT)/Vtb_tap_controller: $(SOURCES) ../check.svh
	mkdir -p $(OUT)
	verilator --binary --timing --timescale 1ns/1ps --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style -I.. \
	  --top-module tb_tap_controller -Mdir $(OUT) $(SOURCES)

# the update states with tck stopped low after their falling edge
UPDATE_SOURCES := $(filter-out tb_tap_controller.sv,$(SOURCES)) tb_tap_update.sv

$(OUT)/update/Vtb_tap_update: $(UPDATE_SOURCES) tap_host.svh ../check.svh
	mkdir -p $(OUT)/update
	verilator --binary --timing --timescale 1ns/1ps --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style -I.. \
	  --top-module tb_tap_update -Mdir $(OUT)/update $(UPDATE_SOURCES)
