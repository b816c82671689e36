ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/unit/gates
VERILATE := verilator --binary --timing --timescale 1ns/1ps --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style

CELLS := $(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.sv $(ROOT)/rtl/clock_gate.sv
COLLAR_1R1W ?= $(ROOT)/rtl/memory_collar_1r1w.sv
COLLAR_SINGLE ?= $(ROOT)/rtl/memory_collar_single.sv
ELEMENT_LANE ?= $(ROOT)/rtl/element_lane.sv
PARTITION_TOP ?= $(ROOT)/rtl/reduce_partition.sv
READ_SEQUENCER ?= $(ROOT)/rtl/partition_read_sequencer.sv
REORDER_BUFFER ?= $(ROOT)/rtl/reorder_buffer.sv
PARTITION_EXTRA ?=
REQUEST_INPUT ?= $(ROOT)/rtl/request_input.sv
REQUEST_LOOKUP ?= $(ROOT)/rtl/request_lookup.sv
RESULT_FIFO ?= $(ROOT)/rtl/result_fifo.sv
RESULT_OUTPUT ?= $(ROOT)/rtl/result_output.sv
TAG_ALLOCATOR ?= $(ROOT)/rtl/tag_allocator.sv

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
  $(COLLAR_1R1W) $(PARTITION_EXTRA) \
  $(addprefix $(ROOT)/rtl/,fp32_adder.sv bf16_round.sv) \
  $(READ_SEQUENCER) $(REORDER_BUFFER) $(ELEMENT_LANE) $(PARTITION_TOP) \
  gate_monitor.sv tb_partition_gates.sv

# the whole slice, with the five files that hold the top's gated banks replaceable
TOP_GATED = request_input.sv request_lookup.sv result_fifo.sv result_output.sv tag_allocator.sv
TOP_SOURCES = $(ROOT)/rtl/reduce_pkg.sv $(ROOT)/rtl/partition_pkg.sv \
  $(wildcard $(ROOT)/sim/macros/*.sv) $(wildcard $(ROOT)/sim/cells/*.sv) \
  $(filter-out %_pkg.sv $(addprefix $(ROOT)/rtl/,$(TOP_GATED)),$(wildcard $(ROOT)/rtl/*.sv)) \
  $(REQUEST_INPUT) $(REQUEST_LOOKUP) $(RESULT_FIFO) $(RESULT_OUTPUT) $(TAG_ALLOCATOR) \
  gate_monitor.sv tb_top_gates.sv
TOP_INCLUDES = $(ROOT)/tests/unit/top/slice_bench.svh $(ROOT)/tests/unit/top/link_partners.svh \
  $(ROOT)/tests/unit/tap/tap_host.svh

.PHONY: run collar partition top must-fail open-write open-read open-table open-first-hold open-second-hold \
	open-result shut-read read-absent-member read-member-always write-member-swapped background-swapped \
	open-request-entry open-access-packet open-free-list open-tag-queue open-result-input \
	open-res-data open-res-info free-list-bit-stuck

run: collar partition top

collar: $(OUT)/collar/Vtb_collar_gates
	$(OUT)/collar/Vtb_collar_gates

partition: $(OUT)/partition/Vtb_partition_gates
	$(OUT)/partition/Vtb_partition_gates

top: $(OUT)/top/Vtb_top_gates
	$(OUT)/top/Vtb_top_gates

$(OUT)/collar/Vtb_collar_gates: $(COLLAR_SOURCES)
	mkdir -p $(@D)
	$(VERILATE) --top-module tb_collar_gates -Mdir $(@D) $(COLLAR_SOURCES)

$(OUT)/partition/Vtb_partition_gates: $(PARTITION_SOURCES)
	mkdir -p $(@D)
	$(VERILATE) --top-module tb_partition_gates -Mdir $(@D) $(PARTITION_SOURCES)

$(OUT)/top/Vtb_top_gates: $(TOP_SOURCES) $(TOP_INCLUDES)
	mkdir -p $(@D)
	$(VERILATE) -I$(ROOT)/tests/unit/top -I$(ROOT)/tests/unit/tap --top-module tb_top_gates -Mdir $(@D) $(TOP_SOURCES)

# One gate's enable in a copy of the RTL is tied to a constant, the copy must differ from rtl/ in
# exactly one line, and the test must then report misses on every instance of that gate.
must-fail: open-write open-read open-table open-first-hold open-second-hold open-result shut-read \
	read-absent-member read-member-always write-member-swapped background-swapped \
	open-request-entry open-access-packet open-free-list open-tag-queue open-result-input \
	open-res-data open-res-info free-list-bit-stuck

# name, test, file, variable, instance, enable value
define tied_gate
$(1):
	rm -rf $(OUT)/$(1) && mkdir -p $(OUT)/$(1)
	sed "/$(5) (/,/);/ s/\.enable\( *\)(.*)/.enable\1($(6))/" $(ROOT)/rtl/$(3) > $(OUT)/$(1)/$(3)
	test "$$$$(diff $(ROOT)/rtl/$(3) $(OUT)/$(1)/$(3) | grep -c '^>')" -eq 1
	grep -n "enable *($(6))" $(OUT)/$(1)/$(3)
	! $(MAKE) --no-print-directory $(2) OUT=$(OUT)/$(1) $(4)=$(OUT)/$(1)/$(3) > $(OUT)/$(1)/make.log 2>&1
	grep -m 3 '^miss .*$(5)' $(OUT)/$(1)/make.log
	grep -c '^gate .*$(5):' $(OUT)/$(1)/make.log
	! grep '^gate .*$(5):.*, 0 misses' $(OUT)/$(1)/make.log
	grep 'gates: FAIL' $(OUT)/$(1)/make.log
endef

$(eval $(call tied_gate,open-write,collar,memory_collar_1r1w.sv,COLLAR_1R1W,u_write_gate,1'b1))
$(eval $(call tied_gate,open-read,collar,memory_collar_1r1w.sv,COLLAR_1R1W,u_read_gate,1'b1))
$(eval $(call tied_gate,open-table,collar,memory_collar_single.sv,COLLAR_SINGLE,u_gate,1'b1))
$(eval $(call tied_gate,open-first-hold,partition,element_lane.sv,ELEMENT_LANE,u_first_hold_gate,1'b1))
$(eval $(call tied_gate,open-second-hold,partition,element_lane.sv,ELEMENT_LANE,u_second_hold_gate,1'b1))
$(eval $(call tied_gate,open-result,partition,reduce_partition.sv,PARTITION_TOP,u_result_gate,1'b1))
$(eval $(call tied_gate,shut-read,collar,memory_collar_1r1w.sv,COLLAR_1R1W,u_read_gate,1'b0))
$(eval $(call tied_gate,open-request-entry,top,request_input.sv,REQUEST_INPUT,u_entries_gate,1'b1))
$(eval $(call tied_gate,open-access-packet,top,request_lookup.sv,REQUEST_LOOKUP,u_access_packet_gate,1'b1))
$(eval $(call tied_gate,open-free-list,top,tag_allocator.sv,TAG_ALLOCATOR,u_entry_gate,1'b1))
$(eval $(call tied_gate,open-tag-queue,top,result_fifo.sv,RESULT_FIFO,u_tags_gate,1'b1))
$(eval $(call tied_gate,open-result-input,top,result_fifo.sv,RESULT_FIFO,u_input_data_gate,1'b1))
$(eval $(call tied_gate,open-res-data,top,result_output.sv,RESULT_OUTPUT,u_res_data_gate,1'b1))
$(eval $(call tied_gate,open-res-info,top,result_output.sv,RESULT_OUTPUT,u_res_info_gate,1'b1))

# The partition's surviving mutants, and a swapped write decode for the write schedule, each
# applied to a copy of the RTL. The macro enable pins follow the change, so the pin monitors
# must see no pulse miss while the schedule or background check reports misses.

# name, file, variable, sed script, miss pattern
define mutant
$(1):
	rm -rf $(OUT)/$(1) && mkdir -p $(OUT)/$(1)
	sed "$(4)" $(ROOT)/rtl/$(2) > $(OUT)/$(1)/$(2)
	test "$$$$(diff $(ROOT)/rtl/$(2) $(OUT)/$(1)/$(2) | grep -c '^>')" -eq 1
	diff $(ROOT)/rtl/$(2) $(OUT)/$(1)/$(2) | grep '^>'
	! $(MAKE) --no-print-directory partition OUT=$(OUT)/$(1) $(3)=$(OUT)/$(1)/$(2) > $(OUT)/$(1)/make.log 2>&1
	grep -m 3 '^miss $(5)' $(OUT)/$(1)/make.log
	! grep '^miss .*_gate' $(OUT)/$(1)/make.log
	grep 'gates: FAIL' $(OUT)/$(1)/make.log
endef

$(eval $(call mutant,read-absent-member,partition_read_sequencer.sv,READ_SEQUENCER,\
  s/& command_mask\[member\];/\& (member == 3 ? 1'b1 : command_mask[member]);/,u_rob_member3 read schedule))
$(eval $(call mutant,write-member-swapped,reorder_buffer.sv,REORDER_BUFFER,\
  s/(rob_write0_member == 2'(member))/(rob_write0_member == 2'(3 - member))/,u_rob_member. write schedule))
$(eval $(call mutant,background-swapped,reorder_buffer.sv,REORDER_BUFFER,\
  s/bist_checker_q <= bist_checker;/bist_checker_q <= !bist_checker;/,u_rob_member. background))

# Member 2's collar alone reads in every functional cycle, so its copy of the collar takes
# its own module name. Its pin monitor sees no pulse miss but no idle cycle either, which
# its coverage rule reports.
read-member-always:
	rm -rf $(OUT)/$@ && mkdir -p $(OUT)/$@
	sed -e "s/^module memory_collar_1r1w /module memory_collar_1r1w_member2 /" \
	  -e "/assign macro_read_enable /s/: read_enable;/: 1'b1;/" \
	  $(ROOT)/rtl/memory_collar_1r1w.sv > $(OUT)/$@/memory_collar_1r1w_member2.sv
	sed "/^  memory_collar_1r1w #($$/{N;N;N;/u_rob_member2 (/s/memory_collar_1r1w/memory_collar_1r1w_member2/}" \
	  $(ROOT)/rtl/reorder_buffer.sv > $(OUT)/$@/reorder_buffer.sv
	test "$$(diff $(ROOT)/rtl/memory_collar_1r1w.sv $(OUT)/$@/memory_collar_1r1w_member2.sv | grep -c '^>')" -eq 2
	test "$$(diff $(ROOT)/rtl/reorder_buffer.sv $(OUT)/$@/reorder_buffer.sv | grep -c '^>')" -eq 1
	diff $(ROOT)/rtl/memory_collar_1r1w.sv $(OUT)/$@/memory_collar_1r1w_member2.sv | grep '^>'
	diff -U 3 $(ROOT)/rtl/reorder_buffer.sv $(OUT)/$@/reorder_buffer.sv | grep -A 3 '^-'
	! $(MAKE) --no-print-directory partition OUT=$(OUT)/$@ REORDER_BUFFER=$(OUT)/$@/reorder_buffer.sv \
	  PARTITION_EXTRA=$(OUT)/$@/memory_collar_1r1w_member2.sv > $(OUT)/$@/make.log 2>&1
	grep -m 3 '^miss u_rob_member2 read schedule' $(OUT)/$@/make.log
	! grep '^miss .* in cycle' $(OUT)/$@/make.log | grep -v 'u_rob_member2 read schedule'
	grep '^miss u_rob_member2.u_read_gate: not every kind' $(OUT)/$@/make.log
	grep 'gates: FAIL' $(OUT)/$@/make.log

# Sign-off's surviving slice mutant 10 reaches a stored tag only on a free-tag release with the
# free list full. The slice never offers one, so the demonstration runs the tag tracker's unit test.
free-list-bit-stuck:
	$(MAKE) --no-print-directory -C $(ROOT)/tests/unit/tracker $@ BUILD=$(OUT)
