.PHONY: handoff handoff-sdc check-handoff-signoff check-handoff-bad

# Hand-off views of the slice, from the release's layouts of both levels, in one folder with their
# checksums; doc/integration.rst lists them.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_MODES = func shift capture bist
HANDOFF_CORNERS = SS TT FF
HANDOFF_CASES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SDC = $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/sdc/reduce_slice_$(case).sdc)
HANDOFF_READ = $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/timing/$(case).read.log)
HANDOFF_FILES = $(RELEASE_SLICE_DIR)/final/reduce_slice.gds $(RELEASE_SLICE_DIR)/views/reduce_slice.lef \
	$(foreach corner,$(CORNERS),$(RELEASE_SLICE_DIR)/views/reduce_slice_$(corner).lib) \
	$(RELEASE_SLICE_DIR)/final/reduce_slice.v $(RELEASE_PARTITION_DIR)/final/reduce_partition.v \
	$(RELEASE_SLICE_DIR)/final/reduce_slice.spef $(RELEASE_PARTITION_DIR)/final/reduce_partition.spef \
	$(RELEASE_SLICE_DIR)/final/reduce_slice.chains $(RELEASE_PARTITION_DIR)/final/reduce_partition.chains
HANDOFF_THREADS = 2
.SECONDARY: $(HANDOFF_SDC)
# a path of this machine in a written constraint file
MACHINE_PATH = (^|[[:space:]{])/(opt|var|work|tmp|home|usr|root)/

HANDOFF_ENV = $(SLICE_ENV) BUILD_DIR=$(RELEASE_SLICE_DIR)

handoff: $(HANDOFF_FILES)
	$(MAKE) --no-print-directory -j 4 handoff-sdc THREADS=$(HANDOFF_THREADS)
	rm -rf $(HANDOFF_DIR)/views && mkdir -p $(HANDOFF_DIR)/views
	cp $(HANDOFF_FILES) $(HANDOFF_DIR)/views/
	cp $(HANDOFF_SDC) $(HANDOFF_DIR)/views/
	cd $(HANDOFF_DIR)/views && sha256sum * > ../MANIFEST.sha256
	@echo "handoff: $$(ls $(HANDOFF_DIR)/views | wc -l) files in $(HANDOFF_DIR)/views"

# the constraints of each mode and corner, written from the final timing session and read back
# alone into a fresh session of the final netlist and its parasitics
handoff-sdc: $(HANDOFF_READ)
	cat $(HANDOFF_DIR)/timing/*.write.log $(HANDOFF_READ) | grep '^handoff ' > $(HANDOFF_DIR)/timing.log
	! grep -l -E "$(MACHINE_PATH)" $(HANDOFF_SDC)
	python3 scripts/handoff_compare.py $(HANDOFF_DIR)/timing.log --modes $(HANDOFF_MODES) \
		--corners $(HANDOFF_CORNERS) > $(HANDOFF_DIR)/comparison.txt; status=$$?; cat $(HANDOFF_DIR)/comparison.txt; \
		exit $$status

$(HANDOFF_DIR)/sdc/reduce_slice_%.sdc: $(RELEASE_SLICE_DIR)/final/reduce_slice.odb $(RELEASE_SLICE_DIR)/final/reduce_slice.spef \
		$(foreach corner,$(CORNERS),$(RELEASE_PARTITION_DIR)/views/reduce_partition_$(corner).lib) \
		$(wildcard constraints/reduce_slice/*.sdc) flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_DIR)/timing
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) STEP=write HANDOFF_DIR=$(HANDOFF_DIR) \
		$(HANDOFF_ENV) $(RUN_LAYOUT) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/timing/$*.write.log 2>&1 \
		|| { tail -5 $(HANDOFF_DIR)/timing/$*.write.log; rm -f $@; exit 1; }
	grep '^handoff ' $(HANDOFF_DIR)/timing/$*.write.log

$(HANDOFF_DIR)/timing/%.read.log: $(HANDOFF_DIR)/sdc/reduce_slice_%.sdc $(RELEASE_SLICE_DIR)/final/reduce_slice.v
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) STEP=read HANDOFF_DIR=$(HANDOFF_DIR) \
		$(HANDOFF_ENV) $(RUN_LAYOUT) flow/handoff_sdc.tcl > $@.running 2>&1 \
		|| { tail -5 $@.running; exit 1; }
	grep '^handoff ' $@.running
	mv $@.running $@

# the hand-off constraints' worst slack against sign-off's, from the slice's sign-off report
SIGNOFF_SLICE_REPORT ?= $(BUILD)/signoff/reduce_slice_leakage/report.json
check-handoff-signoff:
	python3 scripts/handoff_compare.py $(HANDOFF_DIR)/timing.log --modes $(HANDOFF_MODES) \
		--corners $(HANDOFF_CORNERS) --signoff $(SIGNOFF_SLICE_REPORT) > $(HANDOFF_DIR)/signoff_comparison.txt; \
		status=$$?; cat $(HANDOFF_DIR)/signoff_comparison.txt; exit $$status

# Each bad input must fail: hand-off constraints of func at SS with half the core period, which
# must differ from the project's; one that sources a file of this machine; and a sign-off report
# whose func setup at SS is 100 ps better than the hand-off figure.
HANDOFF_BAD_DIR = $(BUILD)/checks/handoff_bad
check-handoff-bad: handoff-sdc
	rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)/sdc $(HANDOFF_BAD_DIR)/timing
	sed 's/^create_clock -name clk -period 1000.0000 /create_clock -name clk -period 500.0000 /' \
		$(HANDOFF_DIR)/sdc/reduce_slice_func_SS.sdc > $(HANDOFF_BAD_DIR)/sdc/reduce_slice_func_SS.sdc
	grep -c 'period 500.0000' $(HANDOFF_BAD_DIR)/sdc/reduce_slice_func_SS.sdc
	MODE=func CORNER=SS STEP=read HANDOFF_DIR=$(HANDOFF_BAD_DIR) $(HANDOFF_ENV) THREADS=$(HANDOFF_THREADS) \
		$(RUN_LAYOUT) flow/handoff_sdc.tcl > $(HANDOFF_BAD_DIR)/timing/func_SS.read.log 2>&1
	grep '^handoff func SS write' $(HANDOFF_DIR)/timing.log > $(HANDOFF_BAD_DIR)/timing.log
	grep '^handoff ' $(HANDOFF_BAD_DIR)/timing/func_SS.read.log >> $(HANDOFF_BAD_DIR)/timing.log
	! python3 scripts/handoff_compare.py $(HANDOFF_BAD_DIR)/timing.log --modes func --corners SS \
		> $(HANDOFF_BAD_DIR)/period.txt
	grep 'FAIL func SS: setup' $(HANDOFF_BAD_DIR)/period.txt
	( echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF_DIR)/sdc/reduce_slice_func_SS.sdc ) \
		> $(HANDOFF_BAD_DIR)/sdc/sourcing.sdc
	grep -l -E "$(MACHINE_PATH)" $(HANDOFF_BAD_DIR)/sdc/sourcing.sdc
	python3 -c "import json; print(json.dumps({'checks': {'slack': {'items': [\
		{'name': 'setup/func/SS', 'text': '%.4f ns' % (float(open('$(HANDOFF_BAD_DIR)/timing.log').readline().split()[5]) / 1000 + 0.1)}, \
		{'name': 'hold/func/SS', 'text': '%.4f ns' % (float(open('$(HANDOFF_BAD_DIR)/timing.log').readline().split()[7]) / 1000)}]}}}))" \
		> $(HANDOFF_BAD_DIR)/report.json
	grep '^handoff func SS write' $(HANDOFF_DIR)/timing.log > $(HANDOFF_BAD_DIR)/same.log
	grep '^handoff func SS write' $(HANDOFF_DIR)/timing.log | sed 's/ write / read /' >> $(HANDOFF_BAD_DIR)/same.log
	! python3 scripts/handoff_compare.py $(HANDOFF_BAD_DIR)/same.log --modes func --corners SS \
		--signoff $(HANDOFF_BAD_DIR)/report.json > $(HANDOFF_BAD_DIR)/signoff.txt
	grep 'FAIL func SS: setup .* at sign-off' $(HANDOFF_BAD_DIR)/signoff.txt
	@echo "check-handoff-bad: every bad input failed"
