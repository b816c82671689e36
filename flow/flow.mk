RUN_OPENROAD ?= openroad -no_init -exit

PARTITION_DIR := $(BUILD)/reduce_partition
SLICE_DIR := $(BUILD)/reduce_slice
PARTITION_NETLIST ?= $(PARTITION_DIR)/synth/reduce_partition.v
SLICE_NETLIST ?= $(SLICE_DIR)/synth/reduce_slice.v
PARTITION_SDC ?= constraints/reduce_partition/func.sdc
SLICE_SDC ?= constraints/reduce_slice/func.sdc
CORNERS := SS TT FF
LEAKAGE_BUILD = $(BUILD)/leakage
LEAKAGE_PARTITION_DIR = $(LEAKAGE_BUILD)/reduce_partition
LEAKAGE_SLICE_DIR = $(LEAKAGE_BUILD)/reduce_slice
# the layouts that the final checks and the hand-off read: the leakage recovery's
RELEASE_PARTITION_DIR ?= $(LEAKAGE_PARTITION_DIR)
RELEASE_SLICE_DIR ?= $(LEAKAGE_SLICE_DIR)
MACRO_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

PARTITION_ENV = BUILD_DIR=$(PARTITION_DIR) THREADS=$(THREADS) DESIGN=reduce_partition \
	NETLIST=$(PARTITION_NETLIST) SDC=$(PARTITION_SDC)
SLICE_ENV = BUILD_DIR=$(SLICE_DIR) THREADS=$(THREADS) DESIGN=reduce_slice \
	NETLIST=$(SLICE_NETLIST) SDC=$(SLICE_SDC) ESTIMATE_HOOK=$(ESTIMATE_HOOK)

# a stage writes its log beside its database and shows the tail when it fails
define run_stage
	@mkdir -p $(dir $(3))
	$(1) $(RUN_LAYOUT) $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

# The merge takes the cell layouts of all three flavours and the blocks' GDS. The memories have
# only an abstract, so their cells are allowed to stay empty.
# $(1) design, $(2) LEF files, $(3) GDS files
define merge_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(@D)/klayout.lyt --lef-files $(2) --reference-dir $(abspath $(@D))
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(abspath $(@D))/$(1).def \
		-rd in_files="$(3)" -rd seal_file="" -rd layer_map="" \
		-rd tech_file=$(abspath $(@D))/klayout.lyt -rd out_file=$(abspath $(@D))/merging.gds \
		-r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	mv $(@D)/merging.gds $@
endef

.PHONY: floorplan-partition place-partition views-partition floorplan-top place-top \
	ir-estimate check-floorplan check-floorplan-turned check-floorplan-turned-top layout-images

# partition
floorplan-partition: $(PARTITION_DIR)/floorplan/reduce_partition.odb
place-partition: $(PARTITION_DIR)/place/reduce_partition.odb
views-partition: $(foreach corner,$(CORNERS),$(PARTITION_DIR)/views/reduce_partition_$(corner).lib)

$(PARTITION_DIR)/floorplan/reduce_partition.odb: $(PARTITION_NETLIST) flow/common.tcl \
		flow/reduce_partition/floorplan.tcl flow/reduce_partition/settings.tcl flow/reduce_partition/pdn.tcl
	$(call run_stage,$(PARTITION_ENV),flow/reduce_partition/floorplan.tcl,$(@D)/floorplan.log)

$(PARTITION_DIR)/scan/reduce_partition.odb: $(PARTITION_DIR)/floorplan/reduce_partition.odb flow/scan_swap.tcl
	$(call run_stage,$(PARTITION_ENV),flow/scan_swap.tcl,$(@D)/scan.log)

$(PARTITION_DIR)/place/reduce_partition.odb: $(PARTITION_DIR)/scan/reduce_partition.odb $(PARTITION_SDC) \
		flow/place.tcl flow/reduce_partition/settings.tcl flow/scan_stitch.tcl flow/congestion.tcl
	$(call run_stage,$(PARTITION_ENV),flow/place.tcl,$(@D)/place.log)

# the top takes the partition's views from this stage's database
PARTITION_VIEW_STAGE ?= place
$(PARTITION_DIR)/views/reduce_partition_%.lib: $(PARTITION_DIR)/$(PARTITION_VIEW_STAGE)/reduce_partition.odb \
		flow/reduce_partition/views.tcl flow/view_sdc.tcl
	$(call run_stage,CORNER=$* VIEW_STAGE=$(PARTITION_VIEW_STAGE) $(PARTITION_ENV),flow/reduce_partition/views.tcl,$(@D)/views_$*.log)

$(foreach corner,$(CORNERS),$(PARTITION_DIR)/views/reduce_partition_$(corner).clock): \
		$(PARTITION_DIR)/views/reduce_partition_%.clock: $(PARTITION_DIR)/views/reduce_partition_%.lib

$(PARTITION_DIR)/views/reduce_partition.lef: $(PARTITION_DIR)/views/reduce_partition_SS.lib

# top
floorplan-top: $(SLICE_DIR)/floorplan/reduce_slice.odb
place-top: $(SLICE_DIR)/place/reduce_slice.odb

$(SLICE_DIR)/floorplan/reduce_slice.odb: $(SLICE_NETLIST) $(PARTITION_DIR)/views/reduce_partition.lef \
		$(PARTITION_DIR)/views/reduce_partition_SS.lib flow/common.tcl \
		flow/reduce_slice/floorplan.tcl flow/reduce_slice/settings.tcl flow/reduce_slice/pdn.tcl
	$(call run_stage,$(SLICE_ENV),flow/reduce_slice/floorplan.tcl,$(@D)/floorplan.log)

$(SLICE_DIR)/scan/reduce_slice.odb: $(SLICE_DIR)/floorplan/reduce_slice.odb flow/scan_swap.tcl
	$(call run_stage,$(SLICE_ENV),flow/scan_swap.tcl,$(@D)/scan.log)

$(SLICE_DIR)/place/reduce_slice.odb: $(SLICE_DIR)/scan/reduce_slice.odb $(SLICE_SDC) \
		flow/place.tcl flow/reduce_slice/settings.tcl flow/scan_stitch.tcl flow/congestion.tcl
	$(call run_stage,$(SLICE_ENV),flow/place.tcl,$(@D)/place.log)

# early static drop on the first floorplan, the partition first since the top takes its load
ir-estimate: $(SLICE_DIR)/floorplan/reduce_slice.odb $(PARTITION_DIR)/floorplan/reduce_partition.odb \
		$(PARTITION_DIR)/views/reduce_partition_TT.lib
	$(call run_stage,LEVEL=reduce_partition $(PARTITION_ENV),flow/ir_estimate.tcl,$(PARTITION_DIR)/ir/ir_estimate.log)
	$(call run_stage,LEVEL=reduce_slice $(SLICE_ENV),flow/ir_estimate.tcl,$(SLICE_DIR)/ir/ir_estimate.log)
	@grep -h '^ir:' $(PARTITION_DIR)/ir/ir_estimate.log $(SLICE_DIR)/ir/ir_estimate.log

# floorplan and scan targets on the placed layouts
check-floorplan: $(PARTITION_DIR)/place/reduce_partition.def $(SLICE_DIR)/place/reduce_slice.def
	DEF=$(PARTITION_DIR)/place/reduce_partition.def DESIGN=reduce_partition $(RUN_OPENROAD) scripts/check_floorplan.tcl
	DEF=$(SLICE_DIR)/place/reduce_slice.def DESIGN=reduce_slice PARTITION_LEF=$(PARTITION_DIR)/views/reduce_partition.lef \
		$(RUN_OPENROAD) scripts/check_floorplan.tcl

$(PARTITION_DIR)/place/reduce_partition.def: $(PARTITION_DIR)/place/reduce_partition.odb
$(SLICE_DIR)/place/reduce_slice.def: $(SLICE_DIR)/place/reduce_slice.odb

# the same check on a partition with one reorder buffer macro turned; it must fail, and on that macro
check-floorplan-turned: $(PARTITION_DIR)/place/reduce_partition.def
	sed -E '/u_rob_member3[./].* FIXED / s/\) F?N \+/) E +/' $< > $(PARTITION_DIR)/place/turned.def
	grep -c 'u_rob_member3.* ) E +' $(PARTITION_DIR)/place/turned.def
	DEF=$(PARTITION_DIR)/place/turned.def DESIGN=reduce_partition $(RUN_OPENROAD) scripts/check_floorplan.tcl \
		> $(PARTITION_DIR)/place/turned.log 2>&1; test $$? -ne 0
	grep 'FAIL' $(PARTITION_DIR)/place/turned.log
	grep -q 'FAIL: member 3 upright' $(PARTITION_DIR)/place/turned.log

# the same check on a top with the tag metadata turned on its side; it must fail, and on that memory
check-floorplan-turned-top: $(SLICE_DIR)/place/reduce_slice.def
	sed -E '/u_tag_metadata[./].* FIXED / s/\) F?N \+/) E +/' $< > $(SLICE_DIR)/place/turned.def
	grep -c 'u_tag_metadata.* ) E +' $(SLICE_DIR)/place/turned.def
	DEF=$(SLICE_DIR)/place/turned.def DESIGN=reduce_slice PARTITION_LEF=$(PARTITION_DIR)/views/reduce_partition.lef \
		$(RUN_OPENROAD) scripts/check_floorplan.tcl > $(SLICE_DIR)/place/turned.log 2>&1; test $$? -ne 0
	grep 'FAIL' $(SLICE_DIR)/place/turned.log
	grep -q 'FAIL: u_tag_metadata upright' $(SLICE_DIR)/place/turned.log

# layout pictures for the documents, cut to a few colours to stay small
layout-images: $(PARTITION_DIR)/place/reduce_partition.def $(SLICE_DIR)/place/reduce_slice.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(PARTITION_DIR)/place/reduce_partition.def IMAGE=$(PARTITION_DIR)/place/place.png \
		IMAGE_WIDTH=700 MACRO_LEFS="$(MACRO_LEF_DIR)/fakeregfile_128x64.lef" $(RUN_OPENROAD) flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE_DIR)/place/reduce_slice.def IMAGE=$(SLICE_DIR)/place/place.png \
		IMAGE_WIDTH=1600 MACRO_LEFS="$(PARTITION_DIR)/views/reduce_partition.lef $(MACRO_LEF_DIR)/fakeregfile_128x64.lef \
		$(MACRO_LEF_DIR)/fakeregfile_64x64.lef $(MACRO_LEF_DIR)/fakeram_32x46.lef" $(RUN_OPENROAD) flow/image.tcl
	convert $(PARTITION_DIR)/place/place.png -colors 8 -strip -define png:exclude-chunk=date,time doc/images/reduce_partition_place.png
	convert $(SLICE_DIR)/place/place.png -colors 8 -strip -define png:exclude-chunk=date,time doc/images/reduce_slice_place.png
