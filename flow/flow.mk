FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

DESIGN_JSON ?= design.json
FLOW_BUILD ?= build/kochab_eqa
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
THREADS ?= 8

# design
design_field = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) $(1))
DESIGN_TOP ?= $(call design_field,top)
RTL_FILES ?= $(call design_field,files)
RTL_INCLUDES ?= $(call design_field,inc)
RTL_DEFINES ?= $(call design_field,defines)

# libraries
# the first flavor gives flops and clock buffers, the others serve repair
VT_FLAVORS ?= L SL R
SYNTH_VT ?= L
lib_dir = $(PLATFORM_DIR)/lib/NLDM
lib_groups = AO_$(1)VT_$(2)_nldm_211120 INVBUF_$(1)VT_$(2)_nldm_220122 OA_$(1)VT_$(2)_nldm_211120 SIMPLE_$(1)VT_$(2)_nldm_211120 SEQ_$(1)VT_$(2)_nldm_220123
corner_libs = $(foreach vt,$(2),$(foreach group,$(call lib_groups,$(vt),$(1)),$(FLOW_BUILD)/lib/asap7sc7p5t_$(group).lib))
SLOW_LIBS = $(call corner_libs,SS,$(VT_FLAVORS))
FAST_LIBS = $(call corner_libs,FF,$(VT_FLAVORS))
SYNTH_LIBS = $(filter-out %_SEQ_$(SYNTH_VT)VT_SS_nldm_220123.lib,$(call corner_libs,SS,$(SYNTH_VT)))
SYNTH_DFF_LIB = $(FLOW_BUILD)/lib/asap7sc7p5t_SEQ_$(SYNTH_VT)VT_SS_nldm_220123.lib
MACROS ?= fakeram_256x64 fakeregfile_128x64
MACRO_LIBS = $(foreach macro,$(MACROS),$(lib_dir)/$(macro).lib)
# the macros' one view serves both corners, as a copy of its own name for the fast one
FAST_MACRO_LIBS = $(foreach macro,$(MACROS),$(FLOW_BUILD)/lib/$(macro)_fast.lib)
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# synthesis
SYNTH_CLOCK_PS ?= 941
# parallel-prefix carries, because ripple adders miss 941 ps in the 24-bit accumulators
SYNTH_ADDER_MAP ?= +/choices/kogge-stone.v
ABC_DRIVER_CELL ?= BUFx2_ASAP7_75t_$(SYNTH_VT)
ABC_LOAD_FF ?= 3.898
TIEHI_CELL ?= TIEHIx1_ASAP7_75t_$(SYNTH_VT) H
TIELO_CELL ?= TIELOx1_ASAP7_75t_$(SYNTH_VT) L
PASS_BUFFER ?= BUFx2_ASAP7_75t_$(SYNTH_VT) A Y

# floorplan
# the outline fixed at RTL freeze: 2:3 near 52% utilization, the height a multiple of 8.64 um so that
# abutted copies put their M4 and M6 pins on the same tracks, the core a whole number of sites
# (with both empty, the outline follows from the synthesized area)
DIE_WIDTH ?= 132.516
DIE_HEIGHT ?= 198.72
CORE_UTILIZATION ?= 52
CORE_ASPECT ?= 1.5
CORE_MARGIN ?= 1.35
CHANNEL_WIDTH ?= 16.2
EAST_WIDTH ?= 15.12
MACRO_HALO ?= 1.0
SRAM_STACK_GAP ?= 0.288
KEEPOUT_SIZE ?= 12
CHAIN_BAND_X ?=
TAP_CELL ?= TAPCELL_ASAP7_75t_L
TAP_DISTANCE ?= 25

# power grid
PDN_M5_PITCH ?= 5.4
PDN_M5_OFFSET ?= 2.7
PDN_M6_PITCH ?= 5.4
PDN_M6_OFFSET ?= 2.7
PDN_M7_PITCH ?= 10.8
PDN_M7_OFFSET ?= 5.4

# placement
PLACE_DENSITY ?= 0.62
# repair margins for placement, clock trees and global route, from the change of slack between global and detailed
# route on run R07's worst endpoints (scripts/route_correlation.sh): setup lost at most 9.5 ps (func, SS), and hold at
# most 15.9 ps between registers; the inputs, which lost more, get their own margin in the flow's constraints
SETUP_MARGIN ?= 10
HOLD_MARGIN ?= 20
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M7

flow_settings = DESIGN_TOP PLATFORM_DIR FLOW_BUILD THREADS VT_FLAVORS SYNTH_VT DONT_USE_CELLS \
  SYNTH_CLOCK_PS SYNTH_ADDER_MAP ABC_DRIVER_CELL ABC_LOAD_FF TIEHI_CELL TIELO_CELL PASS_BUFFER \
  DIE_WIDTH DIE_HEIGHT CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CHANNEL_WIDTH EAST_WIDTH MACRO_HALO SRAM_STACK_GAP KEEPOUT_SIZE \
  CHAIN_BAND_X TAP_CELL TAP_DISTANCE PDN_M5_PITCH PDN_M5_OFFSET PDN_M6_PITCH PDN_M6_OFFSET PDN_M7_PITCH PDN_M7_OFFSET \
  PLACE_DENSITY SETUP_MARGIN HOLD_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER
flow_lists = RTL_FILES RTL_INCLUDES RTL_DEFINES SLOW_LIBS FAST_LIBS SYNTH_LIBS SYNTH_DFF_LIB MACROS MACRO_LIBS FAST_MACRO_LIBS MACRO_LEFS TECH_LEF CELL_LEFS
flow_env = env $(foreach name,$(flow_settings) $(flow_lists),$(name)='$(strip $($(name)))')

# stage signatures
# a stage reruns only when its scripts, its settings or its input database change in content
# the stages read the flow's constraints, and the views the functional mode's too
FLOW_SDC = constraints/$(DESIGN_TOP).flow.sdc constraints/$(DESIGN_TOP).common.sdc
VIEW_SDC = constraints/$(DESIGN_TOP).func.sdc
stage_settings.synth = DESIGN_TOP RTL_FILES RTL_INCLUDES RTL_DEFINES SYNTH_VT DONT_USE_CELLS SYNTH_CLOCK_PS SYNTH_ADDER_MAP ABC_DRIVER_CELL ABC_LOAD_FF TIEHI_CELL TIELO_CELL PASS_BUFFER
stage_settings.floorplan = VT_FLAVORS DIE_WIDTH DIE_HEIGHT CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CHANNEL_WIDTH EAST_WIDTH MACRO_HALO SRAM_STACK_GAP KEEPOUT_SIZE TAP_CELL TAP_DISTANCE
stage_settings.pdn = KEEPOUT_SIZE CHAIN_BAND_X PDN_M5_PITCH PDN_M5_OFFSET PDN_M6_PITCH PDN_M6_OFFSET PDN_M7_PITCH PDN_M7_OFFSET
stage_settings.scan =
stage_settings.gplace = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER
stage_settings.place = DONT_USE_CELLS SETUP_MARGIN HOLD_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER
stage_inputs.synth = $(DESIGN_JSON) $(RTL_FILES) $(FLOW_DIR)/synth.tcl
stage_inputs.floorplan = $(FLOW_BUILD)/synth.v $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/floorplan.tcl
stage_inputs.pdn = $(FLOW_BUILD)/floorplan.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/pdn.tcl
stage_inputs.scan = $(FLOW_BUILD)/pdn.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/scan.tcl
stage_inputs.gplace = $(FLOW_BUILD)/scan.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/chain_edge.tcl $(FLOW_SDC)
stage_inputs.place = $(FLOW_BUILD)/gplace.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/place.tcl $(FLOW_SDC)

define stage_signature
$(FLOW_BUILD)/$(1).sig: $(stage_inputs.$(1)) flow-force | $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@{ echo '$(foreach name,$(stage_settings.$(1)),$(name)=$(strip $($(name))))'; md5sum $(stage_inputs.$(1)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach stage,synth floorplan pdn scan gplace place,$(eval $(call stage_signature,$(stage))))

.PHONY: flow-force
flow-force:

$(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/lib:
	mkdir -p $@

# run-time copies of the kit's Liberty, uncompressed for abc
$(FLOW_BUILD)/lib/%.lib: | $(FLOW_BUILD)/lib
	@if [ -f $(lib_dir)/$*.lib.gz ]; then gzip -dc $(lib_dir)/$*.lib.gz > $@; else cp $(lib_dir)/$*.lib $@; fi

$(FLOW_BUILD)/lib/%_fast.lib: $(lib_dir)/%.lib | $(FLOW_BUILD)/lib
	@sed 's/^library *( *$* *)/library($*_fast)/' $< > $@

# stages
openroad_stage = @echo $(1): $(FLOW_BUILD)/$(1).odb; start=$$(date +%s); \
  $(flow_env) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(FLOW_DIR)/$(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || \
  { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(FLOW_BUILD)/logs/$(1).time

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.sig $(SYNTH_LIBS) $(SYNTH_DFF_LIB)
	@echo synth: $(DESIGN_TOP); start=$$(date +%s); \
	$(flow_env) $(YOSYS) -q -l $(FLOW_BUILD)/logs/synth.log -c $(FLOW_DIR)/synth.tcl && \
	echo "synth $$(( $$(date +%s) - start )) s" | tee $(FLOW_BUILD)/logs/synth.time
	@grep -E '^ +[0-9]+ .* cells$$|Chip area' $(FLOW_BUILD)/reports/synth_stat.txt

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.sig $(SLOW_LIBS) $(FAST_LIBS) $(FAST_MACRO_LIBS)
	$(call openroad_stage,floorplan,floorplan.tcl)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.sig
	$(call openroad_stage,pdn,pdn.tcl)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.sig
	$(call openroad_stage,scan,scan.tcl)

$(FLOW_BUILD)/gplace.odb: $(FLOW_BUILD)/gplace.sig
	$(call openroad_stage,gplace,global_place.tcl)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.sig
	$(call openroad_stage,place,place.tcl)

# trial global route of the placement, for its overflow; nothing is kept
$(FLOW_BUILD)/reports/congestion.txt: $(FLOW_BUILD)/place.odb $(FLOW_DIR)/congestion.tcl
	@$(flow_env) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(FLOW_DIR)/congestion.tcl > $(FLOW_BUILD)/logs/congestion.log 2>&1
	@sed -n '/Final congestion report/,/^Total /p' $(FLOW_BUILD)/logs/congestion.log | tee $@

# placement picture, drawn by klayout from the placed DEF
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
$(FLOW_BUILD)/reports/place.png: $(FLOW_BUILD)/place.odb $(FLOW_DIR)/image.py
	@$(flow_env) $(KLAYOUT_PYTHON) $(FLOW_DIR)/image.py $(FLOW_BUILD)/place.def $@

.PHONY: flow-synth flow-floorplan flow-pdn flow-scan flow-gplace flow-place flow-image flow-congestion
flow-synth: $(FLOW_BUILD)/synth.v
flow-floorplan: $(FLOW_BUILD)/floorplan.odb
flow-pdn: $(FLOW_BUILD)/pdn.odb
flow-scan: $(FLOW_BUILD)/scan.odb
flow-gplace: $(FLOW_BUILD)/gplace.odb
flow-place: $(FLOW_BUILD)/place.odb
flow-image: $(FLOW_BUILD)/reports/place.png
flow-congestion: $(FLOW_BUILD)/reports/congestion.txt

# checks
# CI fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply
# CI stops after global placement, since detailed placement and repair double the time at full size
CI_STAGE ?= gplace
CHECK_DB ?= $(FLOW_BUILD)/$(CI_STAGE).odb
CHECK_MODES ?= func shift flow

.PHONY: flow-check floorplan-check floorplan-test flow-ci
# the modes are checked in parallel sessions, each pinned to THREADS
flow-check: $(CHECK_DB)
	@for mode in $(CHECK_MODES); do \
	  { $(flow_env) CHECK_DB=$(CHECK_DB) CHECK_MODE=$$mode $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	      $(FLOW_DIR)/check.tcl > $(FLOW_BUILD)/logs/check_$$mode.log 2>&1; \
	    echo $$? > $(FLOW_BUILD)/logs/check_$$mode.status; } & \
	done; wait; \
	status=0; for mode in $(CHECK_MODES); do \
	  grep -E '^(PASS|FAIL|note|Error)|^  ' $(FLOW_BUILD)/logs/check_$$mode.log; \
	  [ "$$(cat $(FLOW_BUILD)/logs/check_$$mode.status)" = 0 ] || status=1; \
	done; exit $$status

floorplan-check: $(CHECK_DB)
	@$(flow_env) CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	  scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|Error)' $(FLOW_BUILD)/logs/check_floorplan.log; exit $${status:-0}

# the floorplan check must reject a database whose chain_out pin has left its chain_in x, and one whose chain
# register has left its edge
floorplan_bad_inputs = moved_chain_pin:chain_pins:chain_out_valid moved_chain_register:chain_registers:u_chain
floorplan-test: $(CHECK_DB)
	@mkdir -p $(FLOW_BUILD)/tests
	@status=0; for bad in $(floorplan_bad_inputs); do \
	  IFS=: read -r test check object <<< "$$bad"; \
	  CHECK_DB=$(CHECK_DB) BAD_DB=$(FLOW_BUILD)/tests/$$test.odb $(OPENROAD) -no_init -no_splash -exit \
	    tests/floorplan/$$test.tcl > $(FLOW_BUILD)/tests/$$test.log 2>&1 || { echo "FAIL floorplan-test: $$test not written"; status=1; continue; }; \
	  if $(flow_env) CHECK_DB=$(FLOW_BUILD)/tests/$$test.odb $(OPENROAD) -no_init -no_splash -exit \
	    scripts/check_floorplan.tcl > $(FLOW_BUILD)/tests/check_$$test.log 2>&1; then \
	    echo "FAIL floorplan-test: check_floorplan accepted $$test"; status=1; \
	  elif grep -q "^FAIL $$check: $$object" $(FLOW_BUILD)/tests/check_$$test.log; then \
	    echo "PASS floorplan-test: $$test rejected by $$check"; \
	  else \
	    echo "FAIL floorplan-test: $$test failed for another reason"; grep '^FAIL' $(FLOW_BUILD)/tests/check_$$test.log; status=1; \
	  fi; \
	done; exit $$status

flow-ci: flow-check floorplan-check floorplan-test
