# scan stitching
SCAN_CHAINS ?= clk 16 axi_clk 1
SCAN_MAX_LENGTH ?= 600
SCAN_STRIPE_PITCH ?= 3.0
SCAN_PORT_BUFFER ?= BUFx2_ASAP7_75t_L
SYNC_FIRST_STAGE ?= *u_sync_*.stage1_reg

# clock tree
# the clock wires are estimated on M5, where the tree is routed, instead of the platform's average layer
CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER ?= BUFx12_ASAP7_75t_L
CTS_WIRE_LAYER ?= M5
CTS_CLUSTER_SIZE ?= 20
CTS_CLUSTER_DIAMETER ?= 40
CTS_BALANCE_BUFFER ?= BUFx4_ASAP7_75t_L
CTS_BALANCE_TOLERANCE ?= 10
CTS_MAX_SINK_DISTANCE ?= 60
MIN_CLOCK_LAYER ?= M4

# global route
GRT_LAYER_ADJUSTMENT ?= 0.25
# repair aims 20% under the slew and load limits, because routed nets in the channel between the bank columns came out
# up to 21% over the global route's estimate (run R06)
SLEW_MARGIN ?= 20
CAP_MARGIN ?= 20

# detailed route
DRT_END_ITERATION ?= 64

# fill and final database
# fillers of each flavor, since the placer matches them to the implant of their neighbours
FILL_CELLS ?= $(foreach vt,$(VT_FLAVORS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
PHYSICAL_ONLY_CELLS ?= TAPCELL* FILLER*

# layout stream
GDS_FILES ?= $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# the platform draws no SRAM of either kind, so both stay empty cells in the stream
GDS_ALLOW_EMPTY ?= fakeram_.*|fakeregfile_.*

# views
VIEW_CORNERS ?= SS TT FF
RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
# the early derate that the column gives the views (constraints/column/interface.sdc), which the view stage checks
# against the early paths of its clock-to-output arcs
VIEW_EARLY_DERATE ?= 0.90
TYPICAL_LIBS = $(call corner_libs,TT,$(VT_FLAVORS))

backend_settings = SCAN_CHAINS SCAN_MAX_LENGTH SCAN_STRIPE_PITCH SCAN_PORT_BUFFER SYNC_FIRST_STAGE \
  CTS_BUFFERS CTS_ROOT_BUFFER CTS_WIRE_LAYER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BALANCE_BUFFER CTS_BALANCE_TOLERANCE CTS_MAX_SINK_DISTANCE \
  MIN_CLOCK_LAYER GRT_LAYER_ADJUSTMENT SLEW_MARGIN CAP_MARGIN DRT_END_ITERATION FILL_CELLS PHYSICAL_ONLY_CELLS GDS_FILES GDS_ALLOW_EMPTY RCX_RULES
backend_lists = TYPICAL_LIBS FINAL_INPUT
backend_env = $(flow_env) $(foreach name,$(backend_settings) $(backend_lists),$(name)='$(strip $($(name)))')

# stage signatures
stage_settings.scan_stitch = SCAN_CHAINS SCAN_MAX_LENGTH SCAN_STRIPE_PITCH SCAN_PORT_BUFFER SYNC_FIRST_STAGE DONT_USE_CELLS
stage_settings.cts = CTS_BUFFERS CTS_ROOT_BUFFER CTS_WIRE_LAYER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BALANCE_BUFFER CTS_BALANCE_TOLERANCE CTS_MAX_SINK_DISTANCE \
  DONT_USE_CELLS SETUP_MARGIN HOLD_MARGIN
stage_settings.grt = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER GRT_LAYER_ADJUSTMENT CTS_WIRE_LAYER DONT_USE_CELLS SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN CAP_MARGIN
stage_settings.drt = MIN_ROUTING_LAYER MAX_ROUTING_LAYER DRT_END_ITERATION
stage_settings.final = FILL_CELLS PHYSICAL_ONLY_CELLS
stage_settings.gds = GDS_FILES GDS_ALLOW_EMPTY
stage_settings.views = VIEW_CORNERS RCX_RULES PHYSICAL_ONLY_CELLS VIEW_EARLY_DERATE
stage_inputs.scan_stitch = $(FLOW_BUILD)/place.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_SDC)
stage_inputs.cts = $(FLOW_BUILD)/scan_stitch.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/stage_report.tcl $(FLOW_SDC)
stage_inputs.grt = $(FLOW_BUILD)/cts.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/grt.tcl $(FLOW_DIR)/stage_report.tcl $(FLOW_DIR)/grt_image.tcl $(FLOW_SDC)
stage_inputs.drt = $(FLOW_BUILD)/grt.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/drt.tcl $(FLOW_SDC)
stage_inputs.final = $(FLOW_BUILD)/drt.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/final.tcl $(FLOW_DIR)/stage_report.tcl $(FLOW_BUILD)/reports/scan_chains.txt $(FLOW_SDC)
stage_inputs.gds = $(FLOW_BUILD)/final.odb $(FLOW_DIR)/gds.py
stage_inputs.views = $(FLOW_BUILD)/final.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/views.tcl $(FLOW_DIR)/views_timing.tcl $(FLOW_SDC) $(VIEW_SDC)
$(foreach stage,scan_stitch cts grt drt final gds views,$(eval $(call stage_signature,$(stage))))

backend_stage = @echo $(1): $(FLOW_BUILD)/$(1).odb; start=$$(date +%s); \
  $(backend_env) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(FLOW_DIR)/$(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || \
  { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(FLOW_BUILD)/logs/$(1).time

# stages
$(FLOW_BUILD)/scan_stitch.odb: $(FLOW_BUILD)/scan_stitch.sig
	$(call backend_stage,scan_stitch,scan_stitch.tcl)

$(FLOW_BUILD)/reports/scan_chains.txt: $(FLOW_BUILD)/scan_stitch.odb

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.sig
	$(call backend_stage,cts,cts.tcl)

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/grt.sig
	$(call backend_stage,grt,grt.tcl)

$(FLOW_BUILD)/drt.odb: $(FLOW_BUILD)/drt.sig
	$(call backend_stage,drt,drt.tcl)

# final files, which an ECO writes again from eco.odb
FINAL_INPUT ?= $(FLOW_BUILD)/drt.odb
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.sig
	$(call backend_stage,final,final.tcl)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.sig
	@echo gds: $@; start=$$(date +%s); \
	$(backend_env) $(KLAYOUT_PYTHON) $(FLOW_DIR)/gds.py $(FLOW_BUILD)/final.def $@ > $(FLOW_BUILD)/logs/gds.log 2>&1 || \
	  { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" | tee $(FLOW_BUILD)/logs/gds.time

# views
# each corner's Liberty and SPEF come from a session of their own
VIEWS_DIR = $(FLOW_BUILD)/views
VIEW_FILES = $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP).sdc $(VIEWS_DIR)/$(DESIGN_TOP).pins.csv \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib $(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef \
    $(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).arrival)
$(VIEWS_DIR)/views.done: $(FLOW_BUILD)/views.sig $(TYPICAL_LIBS)
	@echo views: $(VIEWS_DIR); mkdir -p $(VIEWS_DIR); start=$$(date +%s); \
	$(backend_env) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(FLOW_DIR)/views.tcl \
	  > $(FLOW_BUILD)/logs/views.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/views.log; exit 1; }; \
	for corner in $(VIEW_CORNERS); do \
	  $(backend_env) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner VIEW_EARLY_DERATE=$(VIEW_EARLY_DERATE) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	    $(FLOW_DIR)/views_timing.tcl > $(FLOW_BUILD)/logs/views_$$corner.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done; \
	ls $(VIEW_FILES) > /dev/null && touch $@; \
	echo "views $$(( $$(date +%s) - start )) s" | tee $(FLOW_BUILD)/logs/views.time

# the final database timed as sign-off times it, each mode at each corner in a session of its own, three at a time
TIMING_MODES ?= func shift
TIMING_SESSIONS ?= 3
MODE_SDC = $(foreach mode,$(TIMING_MODES),constraints/$(DESIGN_TOP).$(mode).sdc) constraints/$(DESIGN_TOP).common.sdc
$(FLOW_BUILD)/reports/final_timing.txt: $(FLOW_BUILD)/final.odb $(FLOW_DIR)/mode_timing.tcl $(MODE_SDC) $(TYPICAL_LIBS)
	@echo timing: $@; rm -f $@; start=$$(date +%s); \
	for mode in $(TIMING_MODES); do for corner in $(VIEW_CORNERS); do echo $$mode $$corner; done; done | \
	$(backend_env) TIMING_DB=$(FLOW_BUILD)/final.odb TIMING_SPEF=$(FLOW_BUILD)/final.spef xargs -P $(TIMING_SESSIONS) -L 1 \
	  sh -c 'TIMING_MODE=$$0 TIMING_CORNER=$$1 $(OPENROAD) -no_init -no_splash -threads 2 -exit $(FLOW_DIR)/mode_timing.tcl \
	  > $(FLOW_BUILD)/logs/timing_$$0_$$1.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/timing_$$0_$$1.log; exit 255; }' && \
	for mode in $(TIMING_MODES); do for corner in $(VIEW_CORNERS); do \
	  grep -h '^timing ' $(FLOW_BUILD)/logs/timing_$${mode}_$${corner}.log || { echo "no result for $$mode $$corner"; exit 1; }; \
	done; done > $@.new && mv $@.new $@ && cat $@; \
	status=$$?; echo "timing $$(( $$(date +%s) - start )) s" | tee $(FLOW_BUILD)/logs/timing.time; exit $$status

# ECO on the routed database
# threshold-flavor swaps come first: a cell keeps its footprint, pins and wires in every flavor, so nothing is rerouted
# a hold swap must leave this much setup slack through its cell at SS in both modes
ECO_SWAP_ROOM ?= 20
ECO_SWAP_MARGIN ?= 1
# a small margin on the nets that it changes, whose routes are estimated until the router has run
ECO_SLEW_MARGIN ?= 5
# hold buffers only where swaps left a miss, with a small margin, since each one brings new wires
ECO_HOLD_MARGIN ?= 2
# the router visits the whole die even for a few nets, at about 3 GB a thread (27 GB at eight), so the ECO runs alone
ECO_THREADS ?= 8
# with ECO_ROUTER=0 the swaps are kept and whatever they leave fails the target
# the final stage is forced by the age of its signature, since -W on the signature, which make remakes first, left final.odb as it was
ECO_ROUTER ?= 1
eco_env = $(backend_env) TIMING_MODES='$(TIMING_MODES)' VIEW_CORNERS='$(VIEW_CORNERS)' \
  ECO_SWAP_ROOM=$(ECO_SWAP_ROOM) ECO_SWAP_MARGIN=$(ECO_SWAP_MARGIN)
eco_plan = $(eco_env) ECO_STEP=plan $(OPENROAD) -no_init -no_splash -threads 1 -exit $(FLOW_DIR)/eco_swap.tcl \
  > $(FLOW_BUILD)/logs/eco_plan.log 2>&1 || { tail -5 $(FLOW_BUILD)/logs/eco_plan.log; exit 1; }

.PHONY: flow-eco flow-eco-route
# each mode and corner that misses proposes swaps in a session of its own, the slow corner of each mode then times
# them all together, and the final stage writes the swapped database again with its fillers
flow-eco: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/reports/final_timing.txt
	@echo eco: $(FLOW_BUILD)/eco.odb; rm -f $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/reports/eco_*.txt; start=$$(date +%s); \
	$(eco_plan); \
	if [ ! -s $(FLOW_BUILD)/reports/eco_plan.txt ]; then echo "eco: nothing to repair, final.odb is kept"; exit 0; fi; \
	if grep -q '^swap ' $(FLOW_BUILD)/reports/eco_plan.txt; then \
	  sed -n 's/^swap //p' $(FLOW_BUILD)/reports/eco_plan.txt | \
	  $(eco_env) xargs -P $(TIMING_SESSIONS) -L 1 sh -c 'TIMING_MODE=$$0 TIMING_CORNER=$$1 ECO_STEP=propose \
	    $(OPENROAD) -no_init -no_splash -threads 2 -exit $(FLOW_DIR)/eco_swap.tcl > $(FLOW_BUILD)/logs/eco_propose_$$0_$$1.log 2>&1 || \
	    { tail -20 $(FLOW_BUILD)/logs/eco_propose_$$0_$$1.log; exit 255; }' || exit 1; \
	  for mode in $(TIMING_MODES); do echo $$mode; done | \
	  $(eco_env) xargs -P $(TIMING_SESSIONS) -L 1 sh -c 'TIMING_MODE=$$0 TIMING_CORNER=SS ECO_STEP=room \
	    $(OPENROAD) -no_init -no_splash -threads 2 -exit $(FLOW_DIR)/eco_swap.tcl > $(FLOW_BUILD)/logs/eco_room_$$0.log 2>&1 || \
	    { tail -20 $(FLOW_BUILD)/logs/eco_room_$$0.log; exit 255; }' || exit 1; \
	  $(eco_env) ECO_STEP=apply $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(FLOW_DIR)/eco_swap.tcl \
	    > $(FLOW_BUILD)/logs/eco_apply.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/eco_apply.log; exit 1; }; \
	  grep -h '^eco:' $(FLOW_BUILD)/logs/eco_propose_*.log $(FLOW_BUILD)/logs/eco_room_*.log $(FLOW_BUILD)/logs/eco_apply.log; \
	fi; \
	if [ -f $(FLOW_BUILD)/eco.odb ]; then \
	  touch $(FLOW_BUILD)/final.sig; \
	  $(MAKE) --no-print-directory $(FLOW_BUILD)/final.odb FINAL_INPUT=$(FLOW_BUILD)/eco.odb && \
	  $(MAKE) --no-print-directory flow-timing || exit 1; \
	fi; \
	echo "eco swaps $$(( $$(date +%s) - start )) s" | tee $(FLOW_BUILD)/logs/eco_swap.time; \
	$(eco_plan); \
	if [ ! -s $(FLOW_BUILD)/reports/eco_plan.txt ]; then echo "eco: the swaps repaired every miss"; exit 0; fi; \
	echo "eco: misses left after the swaps, by mode and corner:"; cut -d' ' -f2- $(FLOW_BUILD)/reports/eco_plan.txt | sort -u; \
	[ "$(ECO_ROUTER)" != 0 ] || exit 1; \
	$(MAKE) --no-print-directory flow-eco-route

# buffers and resizing by the repairer, and only the nets that it changed rerouted
flow-eco-route: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/reports/final_timing.txt
	@echo eco: $(FLOW_BUILD)/eco.odb; rm -f $(FLOW_BUILD)/eco.odb; start=$$(date +%s); \
	$(backend_env) TIMING_MODES='$(TIMING_MODES)' VIEW_CORNERS='$(VIEW_CORNERS)' ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit $(FLOW_DIR)/eco.tcl > $(FLOW_BUILD)/logs/eco.log 2>&1 || \
	  { tail -20 $(FLOW_BUILD)/logs/eco.log; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s at $(ECO_THREADS) threads" | tee $(FLOW_BUILD)/logs/eco.time; \
	grep -E '^eco:' $(FLOW_BUILD)/logs/eco.log; \
	grep -o 'peak = [0-9.]* (MB)' $(FLOW_BUILD)/logs/eco.log | sort -t= -k2 -n | tail -1 | sed 's/^/eco: router /' | tee -a $(FLOW_BUILD)/logs/eco.time
	@if [ -f $(FLOW_BUILD)/eco.odb ]; then \
	  touch $(FLOW_BUILD)/final.sig; \
	  $(MAKE) --no-print-directory $(FLOW_BUILD)/final.odb FINAL_INPUT=$(FLOW_BUILD)/eco.odb; \
	fi

.PHONY: flow-scan-stitch flow-cts flow-grt flow-drt flow-final flow-gds flow-views flow-backend flow-timing
flow-scan-stitch: $(FLOW_BUILD)/scan_stitch.odb
flow-cts: $(FLOW_BUILD)/cts.odb
flow-grt: $(FLOW_BUILD)/grt.odb
flow-drt: $(FLOW_BUILD)/drt.odb
flow-final: $(FLOW_BUILD)/final.odb
flow-gds: $(FLOW_BUILD)/final.gds
flow-views: $(VIEWS_DIR)/views.done
flow-timing: $(FLOW_BUILD)/reports/final_timing.txt
flow-backend: flow-gds flow-views

# routed layout picture for the readme
$(FLOW_BUILD)/reports/layout.png: $(FLOW_BUILD)/final.odb $(FLOW_DIR)/layout_image.py
	@$(flow_env) $(KLAYOUT_PYTHON) $(FLOW_DIR)/layout_image.py $(FLOW_BUILD)/final.def $@

.PHONY: flow-layout-image
flow-layout-image: $(FLOW_BUILD)/reports/layout.png
