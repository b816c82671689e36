ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/tracker/unit
SEED ?= 1
THREADS ?= 4
TAG_ALLOCATOR ?= $(ROOT)/rtl/tag_allocator.sv

SOURCES := \
	$(ROOT)/rtl/reduce_pkg.sv \
	$(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.sv \
	$(ROOT)/rtl/clock_gate.sv \
	$(ROOT)/rtl/tag_first.sv \
	$(ROOT)/rtl/tag_picker.sv \
	$(TAG_ALLOCATOR) \
	$(ROOT)/rtl/tag_tracker.sv \
	tag_tracker_tb.sv

.PHONY: run clean free-list-bit-stuck free-list-proof free-list-proof-must-fail free-list-trace

run: $(BUILD)/Vtag_tracker_tb
	$(BUILD)/Vtag_tracker_tb +seed=$(SEED)

$(BUILD)/Vtag_tracker_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 1 -Wno-fatal -Wno-WIDTH -Wno-UNUSEDPARAM \
		--top-module tag_tracker_tb -Mdir $(BUILD) -o Vtag_tracker_tb $(SOURCES)

# Sign-off's surviving slice mutant 10: bit 6 of free list entry 11 set on the entry's hold path,
# so whenever its pair is clocked to write entry 10.
MUTANT_10 = /entry_q <= give_tag;/{n;s/^        end$$/        end else if (pair == 5 \&\& slot == 1) entry_q[6] <= 1'b1;/}

# Only a free-tag release with the list full makes the wrong tag, so the full-list phase must
# offer a tag 64 too high as the first miss, after a random phase without one.
free-list-bit-stuck:
	rm -rf $(BUILD)/$@ && mkdir -p $(BUILD)/$@
	sed "$(MUTANT_10)" $(ROOT)/rtl/tag_allocator.sv > $(BUILD)/$@/tag_allocator.sv
	test "$$(diff $(ROOT)/rtl/tag_allocator.sv $(BUILD)/$@/tag_allocator.sv | grep -c '^>')" -eq 1
	diff $(ROOT)/rtl/tag_allocator.sv $(BUILD)/$@/tag_allocator.sv | grep '^>'
	! $(MAKE) --no-print-directory run BUILD=$(BUILD)/$@ TAG_ALLOCATOR=$(BUILD)/$@/tag_allocator.sv \
	  > $(BUILD)/$@/make.log 2>&1
	grep '^random phase: 0 errors' $(BUILD)/$@/make.log
	grep -m 3 'allocation offers tag' $(BUILD)/$@/make.log
	grep -m 1 '^cycle [0-9]*: ' $(BUILD)/$@/make.log \
	  | awk '$$3 == "allocation" && $$6 == $$10 + 64 { found = 1 } END { exit !found }'

# The same mutant proved to hand out the same tags as the RTL while every release is of a tag
# handed out, and not proved once a free tag may be released.
PROOF = $(BUILD)/proof

$(PROOF)/tag_allocator_mutant.sv: $(ROOT)/rtl/tag_allocator.sv free_list_miter.sv free_list.sby
	rm -rf $(PROOF) && mkdir -p $(PROOF)
	sed -e "s/^module tag_allocator$$/module tag_allocator_mutant/" -e "$(MUTANT_10)" $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -eq 2
	cp $(ROOT)/rtl/reduce_pkg.sv $(ROOT)/rtl/clock_gate.sv $(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.sv $< \
	  free_list_miter.sv free_list.sby $(PROOF)

free-list-proof: $(PROOF)/tag_allocator_mutant.sv
	cd $(PROOF) && sby -f free_list.sby proof > proof.log 2>&1 || { tail -20 $(PROOF)/proof.log; exit 1; }
	grep 'DONE (PASS' $(PROOF)/proof.log

free-list-proof-must-fail: $(PROOF)/tag_allocator_mutant.sv
	cd $(PROOF) && ! sby -f free_list.sby free_releases > free_releases.log 2>&1
	grep -m 1 'failed assertion' $(PROOF)/free_releases.log
	! grep 'DONE (PASS' $(PROOF)/free_releases.log

# The bench's runs over the same mutant, with the free list's ports counted in each
TRACE = $(BUILD)/trace
BENCH_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

free-list-trace: free_list_trace.sv
	rm -rf $(TRACE) && mkdir -p $(TRACE)
	sed "$(MUTANT_10)" $(ROOT)/rtl/tag_allocator.sv > $(TRACE)/tag_allocator.sv
	cd $(ROOT) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --build-jobs $(THREADS) --top-module tb_reduce_slice -Mdir $(TRACE)/obj \
	  sim/macros/macro_fault_pkg.sv rtl/*_pkg.sv sim/cells/*.sv $$(ls rtl/*.sv | grep -v -e _pkg -e tag_allocator) \
	  $(TRACE)/tag_allocator.sv sim/macros/fake*.sv model/reduce_model_pkg.sv tb/bench_pkg.sv tb/crossbar_model.sv \
	  tb/port_logic_model.sv tb/tap_driver.sv tb/tb_reduce_slice.sv tests/unit/tracker/free_list_trace.sv \
	  > $(TRACE)/build.log 2>&1 || { tail -20 $(TRACE)/build.log; exit 1; }
	cd $(ROOT) && $(BENCH_RUNS) | while read -r arguments; do \
	  $(TRACE)/obj/Vtb_reduce_slice $$arguments +period_ns=1 > $(TRACE)/run.log 2>&1 < /dev/null; \
	  echo "$$arguments: $$(grep -m 1 -o 'BENCH [A-Z]*' $(TRACE)/run.log), $$(grep '^free list trace' $(TRACE)/run.log)"; \
	done | tee $(TRACE)/runs.txt
	test "$$(grep -c 'BENCH PASS, free list trace' $(TRACE)/runs.txt)" -eq "$$(cd $(ROOT) && $(BENCH_RUNS) | wc -l)"

clean:
	rm -rf $(BUILD)
