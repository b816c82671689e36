.PHONY: FORCE checks checks-final check-x-reset-final check-scan-final check-bad check-cells check-cells-bad count-complement-inputs check-complement-inputs-bad check-x-reset check-x-reset-placed check-x-reset-bad \
	check-scan-partition check-scan-partition-layout check-scan-top check-scan-partition-bad check-scan-structure-bad \
	scan-structure-partition scan-structure-top

CHECKS_DIR = $(BUILD)/checks

checks: check-x-reset check-x-reset-placed check-scan-partition check-scan-partition-layout check-scan-top \
	check-cells
checks-final: check-x-reset-final check-scan-final check-cells
check-bad: check-x-reset-bad check-scan-partition-bad check-scan-structure-bad check-cells-bad check-complement-inputs-bad

# cell models for netlist simulation
# The kit models only its RVT cells. The LVT and SLVT cells differ from them in name alone, so
# renamed copies of the RVT models stand in for them.
KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS = $(sort $(wildcard $(KIT_CELLS)/asap7sc7p5t_*.v)) $(KIT_CELLS)/empty.v
FLAVOUR_CELL_MODELS = $(foreach flavour,L SL,$(patsubst $(KIT_CELLS)/%.v,$(CHECKS_DIR)/cells/%_$(flavour).v,$(KIT_CELL_MODELS)))
CELL_MODELS = $(KIT_CELL_MODELS) $(FLAVOUR_CELL_MODELS)
MACRO_MODELS = sim/macros/macro_fault_pkg.sv $(sort $(wildcard sim/macros/fake*.sv))

$(CHECKS_DIR)/cells/%_L.v: $(KIT_CELLS)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS_DIR)/cells/%_SL.v: $(KIT_CELLS)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# control outputs after reset
XCHECK_DIR ?= $(CHECKS_DIR)/xcheck
XCHECK_NETLIST ?= $(SLICE_DIR)/synth/reduce_slice.v
XCHECK_PARTITION_NETLIST ?=
XCHECK_BENCH = tests/xcheck/tb_xcheck.sv
XCHECK_PARTITION = $(if $(XCHECK_PARTITION_NETLIST),$(XCHECK_DIR)/reduce_partition.v,$(PARTITION_FILES))
XCHECK_RTL_FILES = $(KIT_CELL_MODELS) $(TOP_FILES) $(MACRO_MODELS) $(XCHECK_BENCH)
XCHECK_NETLIST_FILES = $(CELL_MODELS) $(XCHECK_PARTITION) $(MACRO_MODELS) $(XCHECK_DIR)/reduce_slice.v $(XCHECK_BENCH)

check-x-reset: x-reset-rtl x-reset-netlist

# The checks read the netlists and chain files that the flow left and never start synthesis or
# layout themselves, so that they can run beside the flow. A missing input fails the check.
$(XCHECK_DIR)/reduce_slice.v: FORCE
	@mkdir -p $(@D)
	cp $(XCHECK_NETLIST) $@
	$(if $(XCHECK_PARTITION_NETLIST),cp $(XCHECK_PARTITION_NETLIST) $(XCHECK_DIR)/reduce_partition.v)

FORCE:

# placed netlists of both levels
check-x-reset-placed:
	$(MAKE) --no-print-directory x-reset-netlist XCHECK_DIR=$(CHECKS_DIR)/xcheck_placed \
		XCHECK_NETLIST=$(SLICE_DIR)/place/reduce_slice.v XCHECK_PARTITION_NETLIST=$(PARTITION_DIR)/place/reduce_partition.v

# final netlists of both levels
check-x-reset-final:
	$(MAKE) --no-print-directory x-reset-netlist XCHECK_DIR=$(CHECKS_DIR)/xcheck_final \
		XCHECK_NETLIST=$(RELEASE_SLICE_DIR)/final/reduce_slice.v XCHECK_PARTITION_NETLIST=$(RELEASE_PARTITION_DIR)/final/reduce_partition.v

# result valid driven to X, must fail
XCHECK_BAD_DIR = $(CHECKS_DIR)/xcheck_bad
check-x-reset-bad:
	rm -rf $(XCHECK_BAD_DIR) && mkdir -p $(XCHECK_BAD_DIR)
	sed -e 's/(res_valid)/(res_valid_cut)/' -e "s/^endmodule/  assign res_valid = 1'bx;\nendmodule/" \
		$(SLICE_DIR)/synth/reduce_slice.v > $(XCHECK_BAD_DIR)/forced.v
	grep -c "res_valid_cut\|assign res_valid = 1'bx" $(XCHECK_BAD_DIR)/forced.v
	! $(MAKE) --no-print-directory x-reset-netlist XCHECK_DIR=$(XCHECK_BAD_DIR) \
		XCHECK_NETLIST=$(XCHECK_BAD_DIR)/forced.v > $(XCHECK_BAD_DIR)/make.log 2>&1
	grep -m 3 'res_valid x' $(XCHECK_BAD_DIR)/netlist.log

# scan chains
SCAN_PARTITION_NETLIST ?= $(PARTITION_DIR)/place/reduce_partition.v
SCAN_TOP_NETLIST ?= $(SLICE_DIR)/place/reduce_slice.v
SCAN_PARTITION_DIR ?= $(CHECKS_DIR)/scan/reduce_partition
SCAN_TOP_DIR ?= $(CHECKS_DIR)/scan/reduce_slice
SCAN_BENCH = tests/scan/tb_scan.sv

check-scan-partition: scan-shift-partition
check-scan-top: scan-shift-top

# all 24 chains through the final netlists of both levels, with the chain files of their layouts
check-scan-final:
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLIST=$(RELEASE_SLICE_DIR)/final/reduce_slice.v \
		SCAN_PARTITION_NETLIST=$(RELEASE_PARTITION_DIR)/final/reduce_partition.v SCAN_TOP_DIR=$(CHECKS_DIR)/scan/reduce_slice_final

# Inputs are copied first, since layout may rewrite them during the run.
scan-structure-partition:
	rm -rf $(SCAN_PARTITION_DIR) && mkdir -p $(SCAN_PARTITION_DIR)
	cp $(SCAN_PARTITION_NETLIST) $(SCAN_PARTITION_DIR)/reduce_partition.v
	cp $(SCAN_PARTITION_NETLIST:.v=.chains) $(SCAN_PARTITION_DIR)/reduce_partition.chains
	python3 scripts/check_scan.py --level reduce_partition --netlist $(SCAN_PARTITION_DIR)/reduce_partition.v \
		--chains $(SCAN_PARTITION_DIR)/reduce_partition.chains --bench $(SCAN_PARTITION_DIR)/scan_setup.svh \
		> $(SCAN_PARTITION_DIR)/structure.log 2>&1; status=$$?; grep -v '^ok ' $(SCAN_PARTITION_DIR)/structure.log; exit $$status

# all 24 chains of the slice
scan-structure-top:
	rm -rf $(SCAN_TOP_DIR) && mkdir -p $(SCAN_TOP_DIR)
	cp $(SCAN_TOP_NETLIST) $(SCAN_TOP_DIR)/reduce_slice.v
	cp $(SCAN_TOP_NETLIST:.v=.chains) $(SCAN_TOP_DIR)/reduce_slice.chains
	cp $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_DIR)/reduce_partition.v
	cp $(SCAN_PARTITION_NETLIST:.v=.chains) $(SCAN_TOP_DIR)/reduce_partition.chains
	python3 scripts/check_scan.py --level reduce_slice --netlist $(SCAN_TOP_DIR)/reduce_slice.v \
		--chains $(SCAN_TOP_DIR)/reduce_slice.chains --partition-netlist $(SCAN_TOP_DIR)/reduce_partition.v \
		--partition-chains $(SCAN_TOP_DIR)/reduce_partition.chains --bench $(SCAN_TOP_DIR)/scan_setup.svh \
		> $(SCAN_TOP_DIR)/structure.log 2>&1; status=$$?; grep -v '^ok ' $(SCAN_TOP_DIR)/structure.log; exit $$status

# partition after its clock tree
# The clock tree stage stitches the chains again and writes no netlist, so one is written from
# its DEF.
CHECK_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
SCAN_LAYOUT_DEF ?= $(firstword $(wildcard $(foreach stage,final route cts,$(PARTITION_DIR)/$(stage)/reduce_partition.def)))
SCAN_LAYOUT_DIR = $(CHECKS_DIR)/scan/reduce_partition_layout
check-scan-partition-layout:
	test -n "$(SCAN_LAYOUT_DEF)"
	rm -rf $(SCAN_LAYOUT_DIR) && mkdir -p $(SCAN_LAYOUT_DIR)
	cp $(SCAN_LAYOUT_DEF) $(SCAN_LAYOUT_DIR)/reduce_partition.def
	cp $(SCAN_LAYOUT_DEF:.def=.chains) $(SCAN_LAYOUT_DIR)/reduce_partition.chains
	LEFS="$(CHECK_LEFS)" DEF=$(SCAN_LAYOUT_DIR)/reduce_partition.def NETLIST=$(SCAN_LAYOUT_DIR)/reduce_partition.v \
		$(RUN_OPENROAD) scripts/check_scan_netlist.tcl > $(SCAN_LAYOUT_DIR)/netlist.log 2>&1 \
		|| { tail -5 $(SCAN_LAYOUT_DIR)/netlist.log; exit 1; }
	$(MAKE) --no-print-directory check-scan-partition SCAN_PARTITION_NETLIST=$(SCAN_LAYOUT_DIR)/reduce_partition.v \
		SCAN_PARTITION_DIR=$(SCAN_LAYOUT_DIR)/run

SCAN_PARTITION_FILES = $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_PARTITION_DIR)/reduce_partition.v $(SCAN_BENCH)
SCAN_TOP_FILES = $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_TOP_DIR)/reduce_partition.v $(SCAN_TOP_DIR)/reduce_slice.v $(SCAN_BENCH)

# swapped flops, must fail
SCAN_BAD_DIR = $(CHECKS_DIR)/scan_bad
check-scan-partition-bad:
	rm -rf $(SCAN_BAD_DIR) && mkdir -p $(SCAN_BAD_DIR)
	cp $(SCAN_PARTITION_NETLIST) $(SCAN_BAD_DIR)/swapped.v
	python3 tests/scan/bad_chains.py swap $(SCAN_PARTITION_NETLIST:.v=.chains) $(SCAN_BAD_DIR)/swapped.chains
	! $(MAKE) --no-print-directory check-scan-partition SCAN_PARTITION_NETLIST=$(SCAN_BAD_DIR)/swapped.v \
		SCAN_PARTITION_DIR=$(SCAN_BAD_DIR)/run > $(SCAN_BAD_DIR)/make.log 2>&1
	grep -m 4 'error: chain on scan_in\[0\]' $(SCAN_BAD_DIR)/run/shift.log

# broken chain files and an unscanned register on clk, each must fail
STRUCTURE_BAD_DIR = $(CHECKS_DIR)/scan_structure_bad
check-scan-structure-bad:
	rm -rf $(STRUCTURE_BAD_DIR) && mkdir -p $(STRUCTURE_BAD_DIR)
	python3 tests/scan/bad_chains.py synchronizer $(SCAN_TOP_NETLIST:.v=.chains) $(STRUCTURE_BAD_DIR)/synchronizer.chains
	! python3 scripts/check_scan.py --level reduce_slice --netlist $(SCAN_TOP_NETLIST) \
		--chains $(STRUCTURE_BAD_DIR)/synchronizer.chains --bench $(STRUCTURE_BAD_DIR)/bench.svh \
		> $(STRUCTURE_BAD_DIR)/synchronizer.log
	grep 'FAIL.*synchronizer' $(STRUCTURE_BAD_DIR)/synchronizer.log
	python3 tests/scan/bad_chains.py unbalanced $(SCAN_PARTITION_NETLIST:.v=.chains) $(STRUCTURE_BAD_DIR)/unbalanced.chains
	! python3 scripts/check_scan.py --level reduce_partition --netlist $(SCAN_PARTITION_NETLIST) \
		--chains $(STRUCTURE_BAD_DIR)/unbalanced.chains --bench $(STRUCTURE_BAD_DIR)/bench.svh \
		> $(STRUCTURE_BAD_DIR)/unbalanced.log
	grep 'FAIL.*longest chain' $(STRUCTURE_BAD_DIR)/unbalanced.log
	python3 tests/scan/bad_chains.py extra $(SCAN_TOP_NETLIST:.v=.chains) $(STRUCTURE_BAD_DIR)/extra.chains
	! python3 scripts/check_scan.py --level reduce_slice --netlist $(SCAN_TOP_NETLIST) \
		--chains $(STRUCTURE_BAD_DIR)/extra.chains --partition-netlist $(SCAN_PARTITION_NETLIST) \
		--partition-chains $(SCAN_PARTITION_NETLIST:.v=.chains) --bench $(STRUCTURE_BAD_DIR)/bench.svh \
		> $(STRUCTURE_BAD_DIR)/extra.log
	grep 'FAIL.*25 chains' $(STRUCTURE_BAD_DIR)/extra.log
	sed '/u_tap.data_shift\[0\]\$$_DFFE_PP_ /s/\.CLK(tck)/.CLK(clk)/' $(SCAN_TOP_NETLIST) > $(STRUCTURE_BAD_DIR)/unscanned.v
	grep -c 'u_tap.data_shift\[0\].*CLK(clk)' $(STRUCTURE_BAD_DIR)/unscanned.v
	! python3 scripts/check_scan.py --level reduce_slice --netlist $(STRUCTURE_BAD_DIR)/unscanned.v \
		--chains $(SCAN_TOP_NETLIST:.v=.chains) --bench $(STRUCTURE_BAD_DIR)/bench.svh \
		> $(STRUCTURE_BAD_DIR)/unscanned.log
	grep 'FAIL.*registers outside the chains' $(STRUCTURE_BAD_DIR)/unscanned.log

# cell use
layout_of = $(firstword $(wildcard $(foreach stage,final route cts place,$(1)/$(stage)/$(2).def)) $(1)/synth/$(2).v)
CELLS_PARTITION ?= $(firstword $(wildcard $(RELEASE_PARTITION_DIR)/final/reduce_partition.def) \
	$(call layout_of,$(PARTITION_DIR),reduce_partition))
CELLS_TOP ?= $(firstword $(wildcard $(RELEASE_SLICE_DIR)/final/reduce_slice.def) $(call layout_of,$(SLICE_DIR),reduce_slice))

check-cells:
	python3 scripts/check_cells.py --partition $(CELLS_PARTITION) --top $(CELLS_TOP)

# SLVT and hold buffer excess, must fail
CELLS_BAD_DIR = $(CHECKS_DIR)/cells_bad
check-cells-bad:
	rm -rf $(CELLS_BAD_DIR) && mkdir -p $(CELLS_BAD_DIR)
	sed -E 's/^( *[A-Za-z0-9]+)_ASAP7_75t_(R|L) /\1_ASAP7_75t_SL /' $(PARTITION_DIR)/synth/reduce_partition.v \
		> $(CELLS_BAD_DIR)/slvt.v
	! python3 scripts/check_cells.py --partition $(CELLS_BAD_DIR)/slvt.v --top $(CELLS_TOP) > $(CELLS_BAD_DIR)/slvt.log
	grep 'FAIL.*SLVT' $(CELLS_BAD_DIR)/slvt.log
	sed -E 's/^( *- )_([0-9]+)_ (AO[0-9]+x[0-9]+_ASAP7_75t_)/\1hold\2 \3/' $(PARTITION_DIR)/place/reduce_partition.def > $(CELLS_BAD_DIR)/hold.def
	! python3 scripts/check_cells.py --partition $(CELLS_BAD_DIR)/hold.def --top $(CELLS_TOP) > $(CELLS_BAD_DIR)/hold.log
	grep 'FAIL.*hold buffers' $(CELLS_BAD_DIR)/hold.log

# cells that read a net and its inverse, counted at both levels
COMPLEMENT_NETLISTS ?= $(PARTITION_DIR)/final/reduce_partition.v $(SLICE_DIR)/final/reduce_slice.v
count-complement-inputs:
	python3 scripts/complement_inputs.py --block reduce_partition $(COMPLEMENT_NETLISTS)

# A planted pair must be found, and a cell without a view or a connection that is not read must
# stop the count.
COMPLEMENT_BAD_DIR = $(CHECKS_DIR)/complement_bad
check-complement-inputs-bad:
	rm -rf $(COMPLEMENT_BAD_DIR) && mkdir -p $(COMPLEMENT_BAD_DIR)
	printf '%s\n' 'module pair (a, b, c, y);' 'input a, b, c;' 'output y;' 'wire a_n;' \
		'INVx1_ASAP7_75t_R u_inverter (.A(a), .Y(a_n));' \
		'AO22x1_ASAP7_75t_R u_mux (.A1(a), .A2(b), .B1(a_n), .B2(c), .Y(y));' 'endmodule' > $(COMPLEMENT_BAD_DIR)/pair.v
	! python3 scripts/complement_inputs.py --none --list $(COMPLEMENT_BAD_DIR)/pair.v > $(COMPLEMENT_BAD_DIR)/pair.log
	grep -q 'u_mux AO22x1_ASAP7_75t_R A1 = !B1' $(COMPLEMENT_BAD_DIR)/pair.log
	grep -q 'complement inputs: 1 cells' $(COMPLEMENT_BAD_DIR)/pair.log
	sed 's/AO22x1_ASAP7_75t_R/AO22x7_ASAP7_75t_R/' $(COMPLEMENT_BAD_DIR)/pair.v > $(COMPLEMENT_BAD_DIR)/view.v
	! python3 scripts/complement_inputs.py $(COMPLEMENT_BAD_DIR)/view.v > $(COMPLEMENT_BAD_DIR)/view.log 2>&1
	grep -q 'FAIL  cells without a Liberty view: AO22x7_ASAP7_75t_R' $(COMPLEMENT_BAD_DIR)/view.log
	sed 's/\.B2(c)/.B2(c[)/' $(COMPLEMENT_BAD_DIR)/pair.v > $(COMPLEMENT_BAD_DIR)/connection.v
	! python3 scripts/complement_inputs.py $(COMPLEMENT_BAD_DIR)/connection.v > $(COMPLEMENT_BAD_DIR)/connection.log 2>&1
	grep -q 'FAIL .*connections of u_mux not read' $(COMPLEMENT_BAD_DIR)/connection.log
	@echo "complement inputs: every bad input failed as expected"
