ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/unit/tap

SOURCES := \
  $(ROOT)/rtl/reduce_pkg.sv \
  $(ROOT)/rtl/sync_2.sv \
  $(ROOT)/rtl/tap_state_machine.sv \
  $(ROOT)/rtl/tap_controller.sv \
  tb_tap_controller.sv

.PHONY: run

run: $(OUT)/Vtb_tap_controller
	$(OUT)/Vtb_tap_controller

$(OUT)/Vtb_tap_controller: $(SOURCES)
	mkdir -p $(OUT)
	verilator --binary --timing --timescale 1ns/1ps --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_tap_controller -Mdir $(OUT) $(SOURCES)
