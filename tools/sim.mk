.PHONY: x-reset-rtl x-reset-netlist scan-shift-partition scan-shift-top

SIM_OPTIONS = --top tb --seed 1 --threads 2 --build-threads 2
NETLIST_SIM_OPTIONS = $(SIM_OPTIONS) -nospecify

# $(1) file list, $(2) log, $(3) line that the bench prints when it passes, $(4) more options
define simulate
	$(RUN_SIMULATION) -f $(1) $(4) > $(2) 2>&1; status=$$?; \
		grep -E '^(error|scan|x-reset|ERROR)' $(2) | head -30; \
		test $$status -eq 0 && grep -q '^$(3)$$' $(2)
endef

x-reset-rtl:
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_RTL_FILES) > $(XCHECK_DIR)/rtl.f
	$(call simulate,$(XCHECK_DIR)/rtl.f,$(XCHECK_DIR)/rtl.log,x-reset passed,$(SIM_OPTIONS))

x-reset-netlist: $(XCHECK_DIR)/reduce_slice.v $(FLAVOUR_CELL_MODELS)
	printf '%s\n' $(XCHECK_NETLIST_FILES) > $(XCHECK_DIR)/netlist.f
	$(call simulate,$(XCHECK_DIR)/netlist.f,$(XCHECK_DIR)/netlist.log,x-reset passed,$(NETLIST_SIM_OPTIONS))

scan-shift-partition: scan-structure-partition $(FLAVOUR_CELL_MODELS)
	printf '%s\n' $(SCAN_PARTITION_FILES) > $(SCAN_PARTITION_DIR)/files.f
	$(call simulate,$(SCAN_PARTITION_DIR)/files.f,$(SCAN_PARTITION_DIR)/shift.log,scan shift passed,\
		$(NETLIST_SIM_OPTIONS) +incdir+$(SCAN_PARTITION_DIR))

scan-shift-top: scan-structure-top $(FLAVOUR_CELL_MODELS)
	printf '%s\n' $(SCAN_TOP_FILES) > $(SCAN_TOP_DIR)/files.f
	$(call simulate,$(SCAN_TOP_DIR)/files.f,$(SCAN_TOP_DIR)/shift.log,scan shift passed,\
		$(NETLIST_SIM_OPTIONS) +incdir+$(SCAN_TOP_DIR))

# gate-level activity of one testbench run over a window of its steady part
# The registers start from a random state, as in silicon, so that those that no reset reaches
# hold a level in the window instead of X.
ACTIVITY_DIR ?= $(BUILD)/checks/ir_loads/activity
ACTIVITY_SIM_OPTIONS = --top tb_reduce_slice --top activity_window --seed 1 --threads 2 --build-threads 2 \
	-nospecify -initreg random:1

$(ACTIVITY_DIR)/%.vcd: $(ACTIVITY_DIR)/netlist.f
	$(RUN_SIMULATION) -f $< $(ACTIVITY_SIM_OPTIONS) +test=$* +activity_vcd=$@ +activity_cycles=$(ACTIVITY_CYCLES_$*) \
		> $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
