.PHONY: leakage leakage-partition leakage-top leakage-table check-leakage-bad

# Leakage recovery on the final layouts of both levels. Each level's result stands in a build
# folder of its own, with final/ and views/ where the flow keeps them, so that the views, the checks
# and the hand-off read it as they read the flow's.
LEAKAGE_PARTITION_VIEWS = $(foreach corner,$(CORNERS),$(LEAKAGE_PARTITION_DIR)/views/reduce_partition_$(corner).lib)
LEAKAGE_SLICE_VIEWS = $(foreach corner,$(CORNERS),$(LEAKAGE_SLICE_DIR)/views/reduce_slice_$(corner).lib)

leakage: leakage-partition leakage-top
leakage-partition: $(LEAKAGE_PARTITION_DIR)/final/reduce_partition.gds $(LEAKAGE_PARTITION_VIEWS)
leakage-top: $(LEAKAGE_SLICE_DIR)/final/reduce_slice.gds $(LEAKAGE_SLICE_VIEWS)

# partition
$(LEAKAGE_PARTITION_DIR)/final/reduce_partition.odb: $(PARTITION_DIR)/final/reduce_partition.odb flow/leakage.tcl \
		$(wildcard constraints/reduce_partition/*.sdc)
	$(call run_stage,$(PARTITION_ENV) SOURCE_DIR=$(PARTITION_DIR) BUILD_DIR=$(LEAKAGE_PARTITION_DIR),flow/leakage.tcl,$(@D)/leakage.log)

$(addprefix $(LEAKAGE_PARTITION_DIR)/final/reduce_partition.,def v spef chains): $(LEAKAGE_PARTITION_DIR)/final/reduce_partition.odb

$(LEAKAGE_PARTITION_DIR)/final/reduce_partition.gds: $(LEAKAGE_PARTITION_DIR)/final/reduce_partition.odb
	$(call merge_gds,reduce_partition,$(PARTITION_LEFS),$(PARTITION_LIBS_GDS))

$(LEAKAGE_PARTITION_DIR)/views/reduce_partition_%.lib: $(LEAKAGE_PARTITION_DIR)/final/reduce_partition.odb \
		flow/reduce_partition/views.tcl flow/view_sdc.tcl
	$(call run_stage,CORNER=$* VIEW_STAGE=final $(PARTITION_ENV) BUILD_DIR=$(LEAKAGE_PARTITION_DIR),flow/reduce_partition/views.tcl,$(@D)/views_$*.log)

$(foreach corner,$(CORNERS),$(LEAKAGE_PARTITION_DIR)/views/reduce_partition_$(corner).clock): \
		$(LEAKAGE_PARTITION_DIR)/views/reduce_partition_%.clock: $(LEAKAGE_PARTITION_DIR)/views/reduce_partition_%.lib

$(LEAKAGE_PARTITION_DIR)/views/reduce_partition.lef: $(LEAKAGE_PARTITION_DIR)/views/reduce_partition_SS.lib

# top, timed with the partition's recovered views
$(LEAKAGE_SLICE_DIR)/final/reduce_slice.odb: $(SLICE_DIR)/final/reduce_slice.odb $(LEAKAGE_PARTITION_VIEWS) flow/leakage.tcl \
		$(wildcard constraints/reduce_slice/*.sdc)
	$(call run_stage,$(SLICE_ENV) SOURCE_DIR=$(SLICE_DIR) BUILD_DIR=$(LEAKAGE_SLICE_DIR),flow/leakage.tcl,$(@D)/leakage.log)

$(addprefix $(LEAKAGE_SLICE_DIR)/final/reduce_slice.,def v spef chains): $(LEAKAGE_SLICE_DIR)/final/reduce_slice.odb

$(LEAKAGE_SLICE_DIR)/final/reduce_slice.gds: $(LEAKAGE_SLICE_DIR)/final/reduce_slice.odb \
		$(LEAKAGE_PARTITION_DIR)/final/reduce_partition.gds
	$(call merge_gds,reduce_slice,$(SLICE_LEFS),$(PARTITION_LIBS_GDS) $(LEAKAGE_PARTITION_DIR)/final/reduce_partition.gds)

$(LEAKAGE_SLICE_DIR)/views/reduce_slice_%.lib: $(LEAKAGE_SLICE_DIR)/final/reduce_slice.odb flow/reduce_slice/views.tcl \
		flow/view_sdc.tcl
	$(call run_stage,CORNER=$* $(SLICE_ENV) BUILD_DIR=$(LEAKAGE_SLICE_DIR),flow/reduce_slice/views.tcl,$(@D)/views_$*.log)

$(LEAKAGE_SLICE_DIR)/views/reduce_slice.lef: $(LEAKAGE_SLICE_DIR)/views/reduce_slice_SS.lib

# leakage by flavour, kind and slack, before and after the recovery, with sign-off's power tables of
# both configurations where they were made
LEAKAGE_TABLE = $(LEAKAGE_BUILD)/leakage_table.txt
leakage_signoff = $(if $(wildcard $(BUILD)/signoff/$(1)/power/instances.tsv),$(2) $(3)=$(BUILD)/signoff/$(1)/power/instances.tsv)
leakage-table:
	python3 scripts/leakage_table.py $(foreach level,reduce_partition reduce_slice,\
		--cells $(level)=$(LEAKAGE_BUILD)/$(level)/final/cells.tsv \
		$(call leakage_signoff,$(level),--signoff-before,$(level)) \
		$(call leakage_signoff,$(level)_leakage,--signoff-after,$(level))) > $(LEAKAGE_TABLE)
	cat $(LEAKAGE_TABLE)

# The partition's recovery with two cells of its worst path forced into RVT must stop at the floor,
# and the table must refuse a cell table that lost a column.
LEAKAGE_BAD_DIR = $(CHECKS_DIR)/leakage_bad
check-leakage-bad: $(PARTITION_DIR)/final/reduce_partition.odb
	rm -rf $(LEAKAGE_BAD_DIR) && mkdir -p $(LEAKAGE_BAD_DIR)/reduce_partition
	! $(PARTITION_ENV) SOURCE_DIR=$(PARTITION_DIR) BUILD_DIR=$(LEAKAGE_BAD_DIR)/reduce_partition \
		LEAKAGE_FORCE="_34353_ _35652_" $(RUN_LAYOUT) flow/leakage.tcl > $(LEAKAGE_BAD_DIR)/forced.log 2>&1
	grep 'endpoints under the floor with no swapped cell on their paths' $(LEAKAGE_BAD_DIR)/forced.log
	cut -f 1-11 $(LEAKAGE_PARTITION_DIR)/final/cells.tsv > $(LEAKAGE_BAD_DIR)/cells.tsv
	! python3 scripts/leakage_table.py --cells reduce_partition=$(LEAKAGE_BAD_DIR)/cells.tsv > $(LEAKAGE_BAD_DIR)/table.log 2>&1
	grep 'leakage table: FAIL .*columns' $(LEAKAGE_BAD_DIR)/table.log
	@echo "leakage: every bad input failed as expected"
