.PHONY: check-ir-loads check-ir-loads-bad ir-loads-partition ir-loads-positions

# static drop at 1.25 times the worse of the sustained workload and self-test
IR_LOADS_DIR ?= $(CHECKS_DIR)/ir_loads
IR_LOADS_LAYOUTS ?= $(RELEASE_PARTITION_DIR)/final/reduce_partition $(RELEASE_SLICE_DIR)/final/reduce_slice
IR_LOADS_VIEWS ?= $(RELEASE_PARTITION_DIR)/views/reduce_partition.lef $(RELEASE_PARTITION_DIR)/views/reduce_partition_TT.lib
IR_LOADS_SETTINGS ?= signoff/reduce_slice.common.toml
IR_LOADS_SCALE ?= 1
IR_LOADS_TIMEOUT ?= 1800
IR_LOADS_LOADS = workload bist
ACTIVITY_DIR = $(IR_LOADS_DIR)/activity
ACTIVITY_CYCLES_workload = 4000
ACTIVITY_CYCLES_bist = 2000
ACTIVITY_SCOPES = reduce_slice=tb_reduce_slice/dut \
	$(foreach index,0 1 2 3,u_partition$(index)=tb_reduce_slice/dut/u_partition$(index))

BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ACTIVITY_FILES = $(CELL_MODELS) $(MACRO_MODELS) $(IR_LOADS_DIR)/inputs/reduce_partition.v \
	$(IR_LOADS_DIR)/inputs/reduce_slice.v $(filter-out $(MACRO_MODELS),$(BENCH_FILES)) scripts/activity_window.sv

IR_LOADS_POWER = $(foreach load,$(IR_LOADS_LOADS),$(foreach level,reduce_partition reduce_slice,\
	$(IR_LOADS_DIR)/power/$(level).$(load).txt))

# positions of the chip's bump grid against the slice, X_Y for a VDD bump X um east and Y um north
# of its origin, over one period of the alternating grid
IR_LOADS_POSITIONS ?= $(foreach x,0 12.5 25 37.5,$(foreach y,0 12.5 25 37.5 50 62.5 75 87.5,$(x)_$(y)))
IR_LOADS_JOBS ?= 6
POSITIONS_DIR = $(IR_LOADS_DIR)/positions

# one step of the layout script, its log beside its figures
# $(1) folder, $(2) level, $(3) step, $(4) load, $(5) log, $(6) load scale
define ir_loads_step
mkdir -p $(dir $(5)) && IR_LOADS_DIR=$(1) LEVEL=$(2) STEP=$(3) LOAD=$(4) IR_LOADS_SCALE=$(6) \
	IR_LOADS_SETTINGS=$(1)/inputs/reduce_slice.toml timeout $(IR_LOADS_TIMEOUT) $(RUN_OPENROAD) scripts/ir_loads.tcl \
	> $(5) 2>&1; status=$$?; grep '^ir-loads:' $(5); exit $$status
endef

# The inputs are copied first, since layout may rewrite them during the run, and the commit and
# the copies' dates are noted.
check-ir-loads:
	rm -rf $(IR_LOADS_DIR) && mkdir -p $(IR_LOADS_DIR)/inputs
	$(foreach layout,$(IR_LOADS_LAYOUTS),cp $(addprefix $(layout).,def v spef) $(IR_LOADS_DIR)/inputs/ &&) \
		cp $(IR_LOADS_VIEWS) $(IR_LOADS_DIR)/inputs/
	cp $(IR_LOADS_SETTINGS) $(IR_LOADS_DIR)/inputs/reduce_slice.toml
	git log -1 --format='commit %h %s' > $(IR_LOADS_DIR)/inputs.txt
	ls -l --time-style=+%F.%T $(addsuffix .def,$(IR_LOADS_LAYOUTS)) $(IR_LOADS_SETTINGS) >> $(IR_LOADS_DIR)/inputs.txt
	$(MAKE) --no-print-directory -j 2 ir-loads-partition
	$(MAKE) --no-print-directory -j $(IR_LOADS_JOBS) ir-loads-positions

ir-loads-partition: $(IR_LOADS_DIR)/drop/reduce_partition/drops.txt

# one row a position, the worst named and compared with sign-off's sources
ir-loads-positions: $(foreach position,$(IR_LOADS_POSITIONS),$(POSITIONS_DIR)/$(position)/status)
	python3 scripts/ir_positions.py $(POSITIONS_DIR) $(IR_LOADS_POSITIONS) \
		--settings $(IR_LOADS_DIR)/inputs/reduce_slice.toml --table $(IR_LOADS_DIR)/positions.txt

.SECONDARY: $(foreach load,$(IR_LOADS_LOADS),$(ACTIVITY_DIR)/$(load).vcd $(ACTIVITY_DIR)/$(load)/reduce_slice.activity)

$(ACTIVITY_DIR)/netlist.f: $(FLAVOUR_CELL_MODELS)
	@mkdir -p $(@D)
	printf '%s\n' $(ACTIVITY_FILES) > $@

# net activity of each netlist, once the window was seen and no check of the testbench failed
$(ACTIVITY_DIR)/%/reduce_slice.activity: $(ACTIVITY_DIR)/%.vcd
	grep '^activity window: test $*,' $(ACTIVITY_DIR)/$*.log
	! grep -m 5 'BENCH FAIL\|rror' $(ACTIVITY_DIR)/$*.log
	python3 scripts/vcd_activity.py $< $(addprefix --scope ,$(ACTIVITY_SCOPES)) --out $(@D)

$(IR_LOADS_DIR)/power/reduce_partition.%.txt: $(ACTIVITY_DIR)/%/reduce_slice.activity
	$(call ir_loads_step,$(IR_LOADS_DIR),reduce_partition,power,$*,$(@:.txt=.log),1)

$(IR_LOADS_DIR)/power/reduce_slice.%.txt: $(ACTIVITY_DIR)/%/reduce_slice.activity
	$(call ir_loads_step,$(IR_LOADS_DIR),reduce_slice,power,$*,$(@:.txt=.log),1)

$(IR_LOADS_DIR)/drop/reduce_partition/drops.txt: $(IR_LOADS_POWER)
	$(call ir_loads_step,$(IR_LOADS_DIR),reduce_partition,drop,,$(@D)/drop.log,1)

# The top at one position, on the run's inputs, power and partition drop. A position may miss the
# limit, so the step's status is kept for the table rather than stopping the other positions.
$(POSITIONS_DIR)/%/status: $(IR_LOADS_DIR)/drop/reduce_partition/drops.txt
	rm -rf $(@D) && mkdir -p $(@D)/inputs $(@D)/drop
	ln -s $(abspath $(IR_LOADS_DIR))/power $(@D)/power
	ln -s $(abspath $(IR_LOADS_DIR))/drop/reduce_partition $(@D)/drop/reduce_partition
	ln -s $(abspath $(filter-out %.toml,$(wildcard $(IR_LOADS_DIR)/inputs/*))) $(@D)/inputs/
	python3 scripts/bump_sources.py $(IR_LOADS_DIR)/inputs/reduce_slice.def --origin $(subst _, ,$*) \
		> $(@D)/inputs/reduce_slice.toml
	( $(call ir_loads_step,$(@D),reduce_slice,drop,,$(@D)/drop/reduce_slice/drop.log,1) ) > /dev/null; echo $$? > $@

# On the last run's inputs and activity, each must fail: the layouts at four times the load, a
# top activity that lacks one net of the layout, a partition draw without its largest point,
# sign-off's settings with the sources of a position other than the worst, and a position whose
# step lost its figures.
IR_LOADS_BAD_DIR = $(CHECKS_DIR)/ir_loads_bad
IR_LOADS_WORST = $(shell sed -n 's/^ir-loads: worst position \([^ ]*\) \([^ ]*\),.*/\1_\2/p' $(IR_LOADS_DIR)/positions.txt)
IR_LOADS_OTHER = $(firstword $(filter-out $(IR_LOADS_WORST),$(IR_LOADS_POSITIONS)))
check-ir-loads-bad:
	rm -rf $(IR_LOADS_BAD_DIR) && mkdir -p $(IR_LOADS_BAD_DIR)/activity/workload
	cp -r $(IR_LOADS_DIR)/inputs $(IR_LOADS_DIR)/power $(IR_LOADS_BAD_DIR)/
	awk '!dropped && /^_/ {dropped = 1; next} {print}' $(ACTIVITY_DIR)/workload/reduce_slice.activity \
		> $(IR_LOADS_BAD_DIR)/activity/workload/reduce_slice.activity
	test $$(wc -l < $(IR_LOADS_BAD_DIR)/activity/workload/reduce_slice.activity) -lt \
		$$(wc -l < $(ACTIVITY_DIR)/workload/reduce_slice.activity)
	! ( $(call ir_loads_step,$(IR_LOADS_BAD_DIR),reduce_slice,power,workload,$(IR_LOADS_BAD_DIR)/missing.log,1) )
	grep 'ir-loads: FAIL .*reduce_slice.activity gives [0-9]* nets of the layout' $(IR_LOADS_BAD_DIR)/missing.log
	rm -r $(IR_LOADS_BAD_DIR)/activity && ln -s $(abspath $(ACTIVITY_DIR)) $(IR_LOADS_BAD_DIR)/activity
	$(call ir_loads_step,$(IR_LOADS_BAD_DIR),reduce_partition,drop,,$(IR_LOADS_BAD_DIR)/drop/reduce_partition/drop.log,4)
	! ( $(call ir_loads_step,$(IR_LOADS_BAD_DIR),reduce_slice,drop,,$(IR_LOADS_BAD_DIR)/drop/reduce_slice/drop.log,4) )
	grep 'ir-loads: FAIL VDD worst drop' $(IR_LOADS_BAD_DIR)/drop/reduce_slice/drop.log
	rm -rf $(IR_LOADS_BAD_DIR)/draw && mkdir -p $(IR_LOADS_BAD_DIR)/draw/drop/reduce_partition
	ln -s $(abspath $(IR_LOADS_BAD_DIR))/inputs $(abspath $(IR_LOADS_BAD_DIR))/power $(IR_LOADS_BAD_DIR)/draw/
	cp $(IR_LOADS_DIR)/drop/reduce_partition/drops.txt $(IR_LOADS_DIR)/drop/reduce_partition/VSS.draw \
		$(IR_LOADS_BAD_DIR)/draw/drop/reduce_partition/
	sort -g -r -k 4 $(IR_LOADS_DIR)/drop/reduce_partition/VDD.draw | tail -n +2 > $(IR_LOADS_BAD_DIR)/draw/drop/reduce_partition/VDD.draw
	! ( $(call ir_loads_step,$(IR_LOADS_BAD_DIR)/draw,reduce_slice,drop,,$(IR_LOADS_BAD_DIR)/draw/drop/reduce_slice/drop.log,1) )
	grep 'ir-loads: FAIL draw points of VDD give' $(IR_LOADS_BAD_DIR)/draw/drop/reduce_slice/drop.log

	test -n "$(IR_LOADS_WORST)" && test -n "$(IR_LOADS_OTHER)"
	python3 scripts/bump_sources.py $(IR_LOADS_DIR)/inputs/reduce_slice.def --origin $(subst _, ,$(IR_LOADS_OTHER)) \
		> $(IR_LOADS_BAD_DIR)/other_sources.toml
	awk -v other=$(IR_LOADS_BAD_DIR)/other_sources.toml \
		'/^sources\.VDD = \[/ {while ((getline line < other) > 0) if (line !~ /^#/) print line; skip = 1} \
		skip && /^\]/ {if (++ended == 2) skip = 0; next} !skip' \
		$(IR_LOADS_DIR)/inputs/reduce_slice.toml > $(IR_LOADS_BAD_DIR)/other_settings.toml
	! python3 scripts/ir_positions.py $(POSITIONS_DIR) $(IR_LOADS_POSITIONS) --settings $(IR_LOADS_BAD_DIR)/other_settings.toml \
		--table $(IR_LOADS_BAD_DIR)/other_positions.txt > $(IR_LOADS_BAD_DIR)/other.log
	grep 'ir-loads: FAIL sources.VDD .* are not those of the worst position' $(IR_LOADS_BAD_DIR)/other.log

	mkdir -p $(IR_LOADS_BAD_DIR)/positions
	ln -s $(addprefix $(abspath $(POSITIONS_DIR))/,$(filter-out $(IR_LOADS_OTHER),$(IR_LOADS_POSITIONS))) \
		$(IR_LOADS_BAD_DIR)/positions/
	mkdir -p $(IR_LOADS_BAD_DIR)/positions/$(IR_LOADS_OTHER)/drop/reduce_slice
	cp $(POSITIONS_DIR)/$(IR_LOADS_OTHER)/status $(IR_LOADS_BAD_DIR)/positions/$(IR_LOADS_OTHER)/
	cp $(POSITIONS_DIR)/$(IR_LOADS_OTHER)/drop/reduce_slice/drops.txt $(IR_LOADS_BAD_DIR)/positions/$(IR_LOADS_OTHER)/drop/reduce_slice/
	! python3 scripts/ir_positions.py $(IR_LOADS_BAD_DIR)/positions $(IR_LOADS_POSITIONS) \
		--settings $(IR_LOADS_DIR)/inputs/reduce_slice.toml --table $(IR_LOADS_BAD_DIR)/lost_positions.txt \
		> $(IR_LOADS_BAD_DIR)/lost.log
	grep 'ir-loads: FAIL $(IR_LOADS_OTHER) step ended with status [01] and without its figures' $(IR_LOADS_BAD_DIR)/lost.log

# maps of the top's drop on M5 and M9 for both rails, on the last check-ir-loads run's inputs
IR_MAP_DIR = $(CHECKS_DIR)/ir_maps
.PHONY: ir-maps
ir-maps: $(IR_LOADS_DIR)/drop/reduce_partition/drops.txt
	rm -rf $(IR_MAP_DIR) && mkdir -p $(IR_MAP_DIR)/drop
	ln -s $(abspath $(IR_LOADS_DIR))/inputs $(abspath $(IR_LOADS_DIR))/power $(IR_MAP_DIR)/
	ln -s $(abspath $(IR_LOADS_DIR))/drop/reduce_partition $(IR_MAP_DIR)/drop/reduce_partition
	-( export QT_QPA_PLATFORM=offscreen IR_LOADS_MAP_LAYERS="M5 M9"; \
		$(call ir_loads_step,$(IR_MAP_DIR),reduce_slice,drop,,$(IR_MAP_DIR)/drop/reduce_slice/drop.log,1) )
	for map in VDD_M5 VDD_M9 VSS_M5 VSS_M9; do \
		convert $(IR_MAP_DIR)/drop/reduce_slice/$$map.png -colors 16 doc/images/reduce_slice_drop_$$map.png || exit 1; done
