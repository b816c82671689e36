# commands
RUN_SYNTH = gatesyn
RUN_LAYOUT = laypnr -exit -no_splash -threads $(THREADS)
RUN_SIMULATION = poppy sim
RUN_EQCHECK = eqcheck
# sourced where the layout estimates wires that should read as extracted
ESTIMATE_HOOK = tools/estimate.tcl

# synthesis settings
SYNTH_VT ?= RVT LVT SLVT
SYNTH_AIM ?= 0.85
RTL_DIR ?= rtl
PARTITION_DESIGN ?= designs/reduce_partition.json
TOP_DESIGN ?= design.json

LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))))
MACRO_LIBS = $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46,$(LIB_DIR)/$(macro).lib)

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) | sed 's#\(^\| \)rtl/#\1$(RTL_DIR)/#g')
PARTITION_FILES = $(call design_files,$(PARTITION_DESIGN))
TOP_FILES = $(call design_files,$(TOP_DESIGN))

PARTITION_SYNTH = $(BUILD)/reduce_partition/synth
TOP_SYNTH = $(BUILD)/reduce_slice/synth

.PHONY: synth synth-partition synth-top equivalence-partition equivalence-partition-place equivalence-top

synth: synth-partition synth-top
synth-partition: $(PARTITION_SYNTH)/reduce_partition.v
synth-top: $(TOP_SYNTH)/reduce_slice.v

# synthesis at the slow corner
# $(1) level, $(2) sources
define synthesize
	mkdir -p $(@D) && rm -rf $(@D)/stages
	printf '%s\n' $(2) > $(@D)/files.txt
	$(RUN_SYNTH) tools/synth.tcl $(1) $(@D)/files.txt $(@D) constraints/$(1)/func.sdc "$(SYNTH_VT)" $(SYNTH_AIM) $(THREADS) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(@D)/synth.log
endef

$(PARTITION_SYNTH)/reduce_partition.v: $(PARTITION_FILES) $(PARTITION_DESIGN) $(wildcard constraints/reduce_partition/*.sdc) tools/synth.tcl
	$(call synthesize,reduce_partition,$(PARTITION_FILES))

$(TOP_SYNTH)/reduce_slice.v: $(TOP_FILES) $(TOP_DESIGN) $(wildcard constraints/reduce_slice/*.sdc) tools/synth.tcl
	$(call synthesize,reduce_slice,$(TOP_FILES))

# equivalence of the netlists with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below. Scan is compared with scan_en at 0, and the
# chain outputs, which the RTL ties to 0, are taken off both sides.
# $(1) level, $(2) netlist, $(3) folder, $(4) job, $(5) sources, $(6) ports to take off, $(7) black boxes
define equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	$(RUN_SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) $(addprefix --blackbox ,$(7)) \
		$(addprefix --remove-port ,$(6)) -o $(3)/in/$(1).ref.v $(5) > $(3)/ref.log 2>&1 || { cat $(3)/ref.log; exit 1; }
	$(if $(6),python3 tools/drop_outputs.py $(2) $(1) $(3)/in/$(1).v $(6),cp $(2) $(3)/in/$(1).v)
	cp -r $(BUILD)/$(1)/synth/stages $(3)/in/stages
	@cp $(4) $(3)/job.yaml
	@echo "liberty_files: [$(subst $() ,$(comma) ,$(SLOW_LIBS) $(MACRO_LIBS))]" >> $(3)/job.yaml
	cd $(3) && $(RUN_EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; grep -h 'Verdict' $(3)/eqcheck.out; exit $$status
endef
comma = ,

EQCHECK_ROOT = $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))
PLACED_PARTITION ?= $(BUILD)/reduce_partition/place/reduce_partition.v

equivalence-partition: $(PARTITION_SYNTH)/reduce_partition.v
	$(call equivalence,reduce_partition,$<,$(EQCHECK_ROOT)/reduce_partition/eqcheck/synth,tools/eqcheck_partition.yaml,$(PARTITION_FILES),,)

equivalence-partition-place: $(PLACED_PARTITION) $(PARTITION_SYNTH)/reduce_partition.v
	$(call equivalence,reduce_partition,$<,$(EQCHECK_ROOT)/reduce_partition/eqcheck/place,tools/eqcheck_partition_place.yaml,$(PARTITION_FILES),scan_out,)

equivalence-top: $(TOP_SYNTH)/reduce_slice.v
	$(call equivalence,reduce_slice,$<,$(EQCHECK_ROOT)/reduce_slice/eqcheck/synth,tools/eqcheck_top.yaml,$(TOP_FILES),,reduce_partition)
