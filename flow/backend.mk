.PHONY: cts-partition groute-partition route-partition finish-partition gds-partition check-clock-partition \
	check-clock-broken signoff-partition

PARTITION_LIBS_GDS = $(foreach tag,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
PARTITION_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(MACRO_LEF_DIR)/fakeregfile_128x64.lef

cts-partition: $(PARTITION_DIR)/cts/reduce_partition.odb
groute-partition: $(PARTITION_DIR)/groute/reduce_partition.odb
route-partition: $(PARTITION_DIR)/route/reduce_partition.odb
finish-partition: $(PARTITION_DIR)/final/reduce_partition.gds doc/images/reduce_partition_final.png

# partition, after placement
$(PARTITION_DIR)/cts/reduce_partition.odb: $(PARTITION_DIR)/place/reduce_partition.odb $(PARTITION_SDC) \
		flow/cts.tcl flow/reduce_partition/cts.tcl flow/reduce_partition/settings.tcl
	$(call run_stage,$(PARTITION_ENV),flow/cts.tcl,$(@D)/cts.log)

$(PARTITION_DIR)/cts/reduce_partition.def: $(PARTITION_DIR)/cts/reduce_partition.odb

$(PARTITION_DIR)/groute/reduce_partition.odb: $(PARTITION_DIR)/cts/reduce_partition.odb flow/route_global.tcl \
		flow/reduce_partition/route_global.tcl flow/reduce_partition/settings.tcl
	$(call run_stage,$(PARTITION_ENV),flow/route_global.tcl,$(@D)/groute.log)

$(PARTITION_DIR)/route/reduce_partition.odb: $(PARTITION_DIR)/groute/reduce_partition.odb flow/route.tcl
	$(call run_stage,$(PARTITION_ENV),flow/route.tcl,$(@D)/route.log)

$(PARTITION_DIR)/eco/reduce_partition.odb: $(PARTITION_DIR)/route/reduce_partition.odb flow/eco.tcl \
		flow/reduce_partition/eco.tcl flow/reduce_partition/complement_inputs.tcl flow/reduce_partition/settings.tcl
	$(call run_stage,$(PARTITION_ENV),flow/eco.tcl,$(@D)/eco.log)

$(PARTITION_DIR)/final/reduce_partition.odb: $(PARTITION_DIR)/eco/reduce_partition.odb flow/reduce_partition/finish.tcl
	$(call run_stage,$(PARTITION_ENV),flow/reduce_partition/finish.tcl,$(@D)/finish.log)

$(PARTITION_DIR)/final/reduce_partition.def: $(PARTITION_DIR)/final/reduce_partition.odb

# The DEF is written with the database, so rules that read it depend on the database.
$(PARTITION_DIR)/final/reduce_partition.gds: $(PARTITION_DIR)/final/reduce_partition.odb
	$(call merge_gds,reduce_partition,$(PARTITION_LEFS),$(PARTITION_LIBS_GDS))

doc/images/reduce_partition_final.png: $(PARTITION_DIR)/final/reduce_partition.odb flow/reduce_partition/finish_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PARTITION_DIR)/final/reduce_partition.def IMAGE=$(PARTITION_DIR)/final/final.png IMAGE_WIDTH=600 \
		$(RUN_OPENROAD) flow/reduce_partition/finish_image.tcl
	convert $(PARTITION_DIR)/final/final.png -colors 8 -strip -define png:exclude-chunk=date,time $@

# timing views of the partition from its final layout
PARTITION_VIEW_STAGE = final
$(foreach corner,$(CORNERS),$(PARTITION_DIR)/views/reduce_partition_$(corner).lib): \
	$(PARTITION_DIR)/final/reduce_partition.odb

# insertion delay, skew and port registers at the slow and fast corners, and the clock pin
# slew at the typical one, after the tree and at the end
check-clock-partition: $(PARTITION_DIR)/cts/reduce_partition.def $(RELEASE_PARTITION_DIR)/final/reduce_partition.def
	for corner in SS TT FF; do \
		DEF=$(PARTITION_DIR)/cts/reduce_partition.def CORNER=$$corner DESIGN=reduce_partition \
			$(RUN_OPENROAD) scripts/check_clock.tcl || exit 1; \
		DEF=$(RELEASE_PARTITION_DIR)/final/reduce_partition.def CORNER=$$corner DESIGN=reduce_partition ROUTED=1 \
			$(RUN_OPENROAD) scripts/check_clock.tcl || exit 1; \
	done

# $(1) layout, $(2) copy without its extension, $(3) settings of the edit, $(4) check and its
# settings; passes only when the check fails naming the edited memory clock pin
define fail_on_memory_pin
	DEF=$(1) OUT=$(2).def $(3) $(RUN_OPENROAD) scripts/edit_clock_pins.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	pin=$$(sed -n 's/^edited clock pins: //p' $(2).log); test -n "$$pin" && \
	! DEF=$(2).def $(4) > $(2)_check.log 2>&1 && \
	grep '^FAIL: ' $(2)_check.log | grep -F "$$pin"
endef

# the same check on a tree with one leaf buffer turned into a delay cell, one whose first memory
# clock pin is fed through a clock gate and two delay cells, and one whose first memory clock pin
# hangs on scan_en instead of the tree; all must fail, the last two naming that pin
LATE_MEMORY_CELLS = ICGx1_ASAP7_75t_R HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
PARTITION_CLOCK_CHECK = CORNER=SS DESIGN=reduce_partition $(RUN_OPENROAD) scripts/check_clock.tcl
check-clock-broken: $(PARTITION_DIR)/cts/reduce_partition.def scripts/edit_clock_pins.tcl
	awk '!done && /^ *- clkbuf_leaf_.* BUFx(4|8|12f)_ASAP7_75t_L / { sub(/BUFx(4|8|12f)_ASAP7_75t_L/, "HB4xp67_ASAP7_75t_L"); done = 1 } 1' \
		$< > $(PARTITION_DIR)/cts/slow_leaf.def
	grep -c 'HB4xp67_ASAP7_75t_L' $(PARTITION_DIR)/cts/slow_leaf.def
	! DEF=$(PARTITION_DIR)/cts/slow_leaf.def $(PARTITION_CLOCK_CHECK)
	$(call fail_on_memory_pin,$<,$(PARTITION_DIR)/cts/late_memory,CELLS="$(LATE_MEMORY_CELLS)",$(PARTITION_CLOCK_CHECK))
	$(call fail_on_memory_pin,$<,$(PARTITION_DIR)/cts/memory_off_tree,FEED=scan_en,$(PARTITION_CLOCK_CHECK))

signoff-partition: $(PARTITION_DIR)/final/reduce_partition.gds
	signoff run signoff/reduce_partition.toml -j 8 --out $(BUILD)/signoff/reduce_partition
