.PHONY: cts-top route-top finish-top views-top signoff-top check-clock-top check-clock-top-broken

SLICE_LIBS_GDS = $(PARTITION_LIBS_GDS) $(PARTITION_DIR)/final/reduce_partition.gds
SLICE_LEFS = $(PARTITION_LEFS) $(PARTITION_DIR)/views/reduce_partition.lef \
	$(MACRO_LEF_DIR)/fakeregfile_64x64.lef $(MACRO_LEF_DIR)/fakeram_32x46.lef
SLICE_VIEWS = $(foreach corner,SS FF,$(PARTITION_DIR)/views/reduce_partition_$(corner).lib)

cts-top: $(SLICE_DIR)/cts/reduce_slice.odb
route-top: $(SLICE_DIR)/route/reduce_slice.odb
finish-top: $(SLICE_DIR)/final/reduce_slice.gds doc/images/reduce_slice_final.png

# top, after placement
$(SLICE_DIR)/cts/reduce_slice.odb: $(SLICE_DIR)/place/reduce_slice.odb $(SLICE_VIEWS) \
		$(PARTITION_DIR)/views/reduce_partition_SS.clock $(wildcard constraints/reduce_slice/*.sdc) \
		flow/cts.tcl flow/reduce_slice/cts.tcl flow/reduce_slice/settings.tcl
	$(call run_stage,$(SLICE_ENV),flow/cts.tcl,$(@D)/cts.log)

$(SLICE_DIR)/cts/reduce_slice.def: $(SLICE_DIR)/cts/reduce_slice.odb

$(SLICE_DIR)/groute/reduce_slice.odb: $(SLICE_DIR)/cts/reduce_slice.odb flow/route_global.tcl \
		flow/reduce_slice/settings.tcl
	$(call run_stage,$(SLICE_ENV),flow/route_global.tcl,$(@D)/groute.log)

$(SLICE_DIR)/route/reduce_slice.odb: $(SLICE_DIR)/groute/reduce_slice.odb flow/route.tcl
	$(call run_stage,$(SLICE_ENV),flow/route.tcl,$(@D)/route.log)

$(SLICE_DIR)/eco/reduce_slice.odb: $(SLICE_DIR)/route/reduce_slice.odb flow/eco.tcl \
		flow/reduce_slice/settings.tcl
	$(call run_stage,$(SLICE_ENV),flow/eco.tcl,$(@D)/eco.log)

$(SLICE_DIR)/final/reduce_slice.odb: $(SLICE_DIR)/eco/reduce_slice.odb flow/reduce_slice/finish.tcl
	$(call run_stage,$(SLICE_ENV),flow/reduce_slice/finish.tcl,$(@D)/finish.log)

$(SLICE_DIR)/final/reduce_slice.def: $(SLICE_DIR)/final/reduce_slice.odb

# The DEF is written with the database, so rules that read it depend on the database.
$(SLICE_DIR)/final/reduce_slice.gds: $(SLICE_DIR)/final/reduce_slice.odb $(PARTITION_DIR)/final/reduce_partition.gds
	$(call merge_gds,reduce_slice,$(SLICE_LEFS),$(SLICE_LIBS_GDS))

# timing views and abstract of the slice for the level above, one session a corner
views-top: $(foreach corner,$(CORNERS),$(SLICE_DIR)/views/reduce_slice_$(corner).lib)

$(SLICE_DIR)/views/reduce_slice_%.lib: $(SLICE_DIR)/final/reduce_slice.odb flow/reduce_slice/views.tcl flow/view_sdc.tcl
	$(call run_stage,CORNER=$* $(SLICE_ENV),flow/reduce_slice/views.tcl,$(@D)/views_$*.log)

# the merged layout with the memories' outlines from both DEFs, since their GDS cells are empty
doc/images/reduce_slice_final.png: $(SLICE_DIR)/final/reduce_slice.gds $(SLICE_DIR)/final/reduce_slice.def \
		$(PARTITION_DIR)/final/reduce_partition.def flow/reduce_slice/slice_image.py
	$(PYTHON_EXE) flow/reduce_slice/slice_image.py --gds $(SLICE_DIR)/final/reduce_slice.gds \
		--top-def $(SLICE_DIR)/final/reduce_slice.def --partition-def $(PARTITION_DIR)/final/reduce_partition.def \
		--lef $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46,$(MACRO_LEF_DIR)/$(macro).lef) \
		--output $(SLICE_DIR)/final/final.png --width 1200
	convert $(SLICE_DIR)/final/final.png -strip -define png:exclude-chunk=date,time $@

# insertion delay, skew and port registers at the slow and fast corners, after the tree and on the
# final layout, with the partitions' registers placed behind their pins by their views
check-clock-top: $(SLICE_DIR)/cts/reduce_slice.odb $(RELEASE_SLICE_DIR)/final/reduce_slice.odb
	for corner in SS FF; do \
		DEF=$(SLICE_DIR)/cts/reduce_slice.def CORNER=$$corner PARTITION_VIEWS=$(PARTITION_DIR)/views \
			ESTIMATE_HOOK=$(ESTIMATE_HOOK) $(RUN_LAYOUT) flow/reduce_slice/check_clock_top.tcl || exit 1; \
		DEF=$(RELEASE_SLICE_DIR)/final/reduce_slice.def SPEF=$(RELEASE_SLICE_DIR)/final/reduce_slice.spef CORNER=$$corner \
			PARTITION_VIEWS=$(RELEASE_PARTITION_DIR)/views $(RUN_LAYOUT) flow/reduce_slice/check_clock_top.tcl || exit 1; \
	done

# the same check on a tree whose tap below the east partition is a delay cell, and on the two
# memory clock pin edits of the partition's broken target
TOP_CLOCK_CHECK = CORNER=SS PARTITION_VIEWS=$(PARTITION_DIR)/views ESTIMATE_HOOK=$(ESTIMATE_HOOK) $(RUN_LAYOUT) \
	flow/reduce_slice/check_clock_top.tcl
TOP_EDIT = PARTITION_LEF=$(PARTITION_DIR)/views/reduce_partition.lef
check-clock-top-broken: $(SLICE_DIR)/cts/reduce_slice.odb scripts/edit_clock_pins.tcl
	sed -E '/^ *- clock_trunk_south3 BUFx12f_ASAP7_75t_L / s/BUFx12f_ASAP7_75t_L/HB4xp67_ASAP7_75t_L/' \
		$(SLICE_DIR)/cts/reduce_slice.def > $(SLICE_DIR)/cts/slow_tap.def
	grep -c 'clock_trunk_south3 HB4xp67_ASAP7_75t_L' $(SLICE_DIR)/cts/slow_tap.def
	! DEF=$(SLICE_DIR)/cts/slow_tap.def $(TOP_CLOCK_CHECK)
	$(call fail_on_memory_pin,$(SLICE_DIR)/cts/reduce_slice.def,$(SLICE_DIR)/cts/late_memory,\
		$(TOP_EDIT) CELLS="$(LATE_MEMORY_CELLS)",$(TOP_CLOCK_CHECK))
	$(call fail_on_memory_pin,$(SLICE_DIR)/cts/reduce_slice.def,$(SLICE_DIR)/cts/memory_off_tree,\
		$(TOP_EDIT) FEED=scan_en,$(TOP_CLOCK_CHECK))

signoff-top: $(SLICE_DIR)/final/reduce_slice.gds
	signoff run signoff/reduce_slice.toml -j 8 --out $(BUILD)/signoff/reduce_slice
