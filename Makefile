#==============================================================================
# Makefile  psync from RTL to GDS and sign-off
#==============================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

THREADS   ?= 8
BUILD     ?= build/flow
STAMPS    := $(BUILD)/stamps
RESULTS   := $(BUILD)/results/ihp-sg13g2/psync/base
REPORTS   := $(BUILD)/reports/ihp-sg13g2/psync/base
DEFS      := $(BUILD)/def
GDS       := $(BUILD)/gds
PICTURES  := $(BUILD)/pictures
TIMING    := $(BUILD)/timing
MODES     := $(BUILD)/modes

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

SIGNOFF_SDC   := constraints/psync.sdc
FLOW_SDC      := constraints/psync_flow.sdc
FLOW_CONFIG   := flow/config.mk
FLOOR_SCRIPTS := flow/tracks.tcl flow/fastroute.tcl flow/scan_swap.tcl flow/floorplan.tcl \
                 flow/pins.tcl flow/pins_release.tcl flow/pins_release.tsv flow/pdn.tcl
PLACE_SCRIPTS := flow/place_post.tcl flow/spares.tcl flow/scan_stitch.tcl flow/reset_plan.tcl flow/reset_tree.tcl \
                 flow/gate_place.tcl
CTS_CONFIG    := flow/cts.mk
CTS_SCRIPTS   := flow/cts_pre.tcl flow/cts_trunk.tcl flow/cts_post.tcl
ROUTE_CONFIG  := flow/route.mk
ROUTE_SCRIPTS := flow/grt_post.tcl
ECO_SCRIPTS   := flow/eco.tcl flow/rc_corners.tcl flow/extract_routes.tcl flow/fill.tcl

# SRAM timing views with the kit's read data load limit, written below
SRAM_VIEWS := $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist, \
                  $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C, \
                      $(BUILD)/lib/$(sram)_$(corner).lib))
export PSYNC_SRAM_VIEWS := $(CURDIR)/$(BUILD)/lib

ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(BUILD) \
       PSYNC_BUILD=$(CURDIR)/$(BUILD) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS)

CHECK_CMD      = openroad -exit -no_splash scripts/check_floorplan.tcl
EXTRACT_CMD    = openroad -exit -no_splash flow/extract_routes.tcl
PICTURE_CMD    = openroad -exit -no_splash
STREAM_VERSION := $(shell klayout -v 2>/dev/null)

.PHONY: all synth floorplan place cts route eco final pictures timing place-timing equivalence early \
        signoff check-floorplan check-floorplan-selftest FORCE
.DELETE_ON_ERROR:
all: final

#------------------------------------------------------------------------------
# Input hashes
#------------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on new contents and never on new dates.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; cat $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.hash=) changed"; fi
endef

$(STAMPS)/synth.hash: FORCE
	$(call stamp,$(SYNTH_VERSION) $(SYNTH_CMD) $(RTL_FILES),$(RTL_FILES) $(SYNTH_SCRIPT) $(FLOW_SDC) $(SIGNOFF_SDC))

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash $(SRAM_VIEWS) FORCE
	$(call stamp,$(PNR_VERSION),$< $(FLOW_CONFIG) $(FLOOR_SCRIPTS) $(SRAM_VIEWS))

$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash FORCE
	$(call stamp,$(PNR_VERSION),$< $(PLACE_SCRIPTS))

$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	$(call stamp,$(PNR_VERSION) $(PNR_CTS_OPTIONS),$< $(CTS_CONFIG) $(CTS_SCRIPTS))

$(STAMPS)/route.hash: $(STAMPS)/cts.hash FORCE
	$(call stamp,$(PNR_VERSION),$< $(ROUTE_CONFIG) $(ROUTE_SCRIPTS))

$(STAMPS)/eco.hash: $(STAMPS)/route.hash FORCE
	$(call stamp,$(PNR_VERSION),$< $(ECO_SCRIPTS))

$(STAMPS)/final.hash: $(STAMPS)/eco.hash FORCE
	$(call stamp,$(PNR_VERSION) $(STREAM_VERSION),$<)

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

synth: $(BUILD)/synth/psync.v

$(BUILD)/synth/psync.v: $(STAMPS)/synth.hash
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH_CMD) $(CURDIR)/$(@D) $(CURDIR)/$(FLOW_SDC) $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -h "^cells\|^registers\|^area\|slack" $(@D)/results.txt

#------------------------------------------------------------------------------
# SRAM timing views with the kit's read data load limit
#------------------------------------------------------------------------------

$(BUILD)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/\(max_capacitance *: *\)"6\.4e-14"/\10.064/' $< > $@.new
	grep -q "max_capacitance *: *0.064" $@.new
	! grep -q '"6.4e-14"' $@.new
	mv $@.new $@

# Timing scripts outside the flow read the same views.
place-timing timing check-flow check-flow-selftest check-clock check-clock-selftest handoff check-views \
worst-paths record-paths: | $(SRAM_VIEWS)

#------------------------------------------------------------------------------
# Floorplan: scan flops, SRAMs, pins and power grid
#------------------------------------------------------------------------------

floorplan: $(DEFS)/2_floorplan.def

$(DEFS)/2_floorplan.def: $(STAMPS)/floorplan.hash | $(BUILD)/synth/psync.v
	rm -rf $(RESULTS) $(DEFS) && mkdir -p $(RESULTS) $(DEFS)
	cp $(BUILD)/synth/psync.v $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$(FLOW_SDC)" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	STAGE_ODB=$(RESULTS)/2_floorplan.odb STAGE_DEF=$@ $(PNR_CMD) scripts/write_def.tcl

#------------------------------------------------------------------------------
# Placement: global, resizing and detailed, with the scan chains stitched
#------------------------------------------------------------------------------

place: $(DEFS)/3_place.def $(MODES)/place.pass

$(DEFS)/3_place.def: $(STAMPS)/place.hash | $(DEFS)/2_floorplan.def
	rm -f $(RESULTS)/3_* $(DEFS)/3_*
	$(ORFS) do-place
	STAGE_ODB=$(RESULTS)/3_3_place_gp.odb STAGE_DEF=$(DEFS)/3_3_place_gp.def $(PNR_CMD) scripts/write_def.tcl
	STAGE_ODB=$(RESULTS)/3_place.odb STAGE_DEF=$@ $(PNR_CMD) scripts/write_def.tcl

#------------------------------------------------------------------------------
# Clock tree: SRAM clocks on the register tree, timing repair at both corners
#------------------------------------------------------------------------------

cts: $(DEFS)/4_cts.def $(MODES)/cts.pass

$(DEFS)/4_cts.def: $(STAMPS)/cts.hash | $(DEFS)/3_place.def $(MODES)/place.pass
	rm -f $(RESULTS)/4_* $(DEFS)/4_*
	$(ORFS) do-cts
	STAGE_ODB=$(RESULTS)/4_cts.odb STAGE_DEF=$@ $(PNR_CMD) scripts/write_def.tcl

#------------------------------------------------------------------------------
# Routing: global routing with repair, port buffers and antennas, then
# detailed routing
#------------------------------------------------------------------------------

route: $(DEFS)/5_2_route.def

# The global routing stage fails where overflow is left, so that detailed
# routing starts only from a clean global route.
$(DEFS)/5_2_route.def: $(STAMPS)/route.hash | $(DEFS)/4_cts.def $(MODES)/cts.pass
	rm -f $(RESULTS)/5_* $(RESULTS)/route.guide $(DEFS)/5_* $(REPORTS)/5_* $(REPORTS)/congestion*
	$(ORFS) do-5_1_grt
	STAGE_ODB=$(RESULTS)/5_1_grt.odb STAGE_DEF=$(DEFS)/5_1_grt.def $(PNR_CMD) scripts/write_def.tcl
	$(ORFS) do-5_2_route
	STAGE_ODB=$(RESULTS)/5_2_route.odb STAGE_DEF=$@ $(PNR_CMD) scripts/write_def.tcl

#------------------------------------------------------------------------------
# Repairs on the detailed routes at the sign-off RC corners, then fill cells
#------------------------------------------------------------------------------

eco: $(DEFS)/5_route.def $(MODES)/route.pass

$(DEFS)/5_route.def: $(STAMPS)/eco.hash | $(DEFS)/5_2_route.def
	rm -rf $(RESULTS)/5_2_eco.odb $(RESULTS)/eco $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(DEFS)/5_2_eco.def \
	    $(DEFS)/5_route.def $(REPORTS)/5_2_eco*
	mkdir -p $(RESULTS)/eco
	$(call extract_routes,$(DEFS)/5_2_route.def,$(RESULTS)/eco/before)
	ECO_STEP=repair $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	STAGE_ODB=$(RESULTS)/5_2_eco.odb STAGE_DEF=$(DEFS)/5_2_eco.def $(PNR_CMD) scripts/write_def.tcl
	$(call extract_routes,$(DEFS)/5_2_eco.def,$(RESULTS)/eco/after)
	ECO_STEP=report $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_report
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fill.tcl RUN_LOG_NAME_STEM=5_3_fillcell
	$(ORFS) do-5_route do-5_route.sdc
	STAGE_ODB=$(RESULTS)/5_route.odb STAGE_DEF=$@ $(PNR_CMD) scripts/write_def.tcl

# $(call extract_routes,DEF,PREFIX): PREFIX.spef and one copy a corner
define extract_routes
	EXTRACT_DEF=$(1) EXTRACT_PREFIX=$(2) $(EXTRACT_CMD) > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
endef

#------------------------------------------------------------------------------
# Final database, extraction and GDS
#------------------------------------------------------------------------------

final: $(GDS)/psync.gds

$(DEFS)/6_final.def: $(STAMPS)/final.hash | $(DEFS)/5_route.def $(MODES)/route.pass
	rm -f $(RESULTS)/6_* $(DEFS)/6_*
	$(ORFS) do-finish
	cp $(RESULTS)/6_final.def $@

# The kit's pin shapes are on datatype 2 with labels on 25, which the decks
# read as they are.
$(GDS)/psync.gds: $(DEFS)/6_final.def
	rm -f $(RESULTS)/6_*.gds && mkdir -p $(@D)
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.gds $@

#------------------------------------------------------------------------------
# Pictures of the placed and routed layout
#------------------------------------------------------------------------------

pictures: $(PICTURES)/placed.png $(PICTURES)/routed.png $(PICTURES)/clock.png $(PICTURES)/congestion.png \
          $(PICTURES)/spares.png $(PICTURES)/gates.png

# Highlights, labels and heat maps need OpenROAD's GUI, which runs headless
# on the offscreen platform. The congestion view routes the design again,
# with the flow's layers and capacities.
ROUTING_LAYERS = $(foreach bound,MIN MAX,$(bound)_ROUTING_LAYER=$(shell \
                     sed -n 's/^export $(bound)_ROUTING_LAYER *= *//p' $(FLOW_CONFIG)))

$(PICTURES)/placed.png: PICTURE_VIEW = density
$(PICTURES)/placed.png: $(DEFS)/3_place.def
$(PICTURES)/routed.png: PICTURE_VIEW = wires
$(PICTURES)/routed.png: $(DEFS)/6_final.def
$(PICTURES)/spares.png: PICTURE_VIEW = spares
$(PICTURES)/spares.png: $(DEFS)/6_final.def
$(PICTURES)/gates.png: PICTURE_VIEW = gates
$(PICTURES)/gates.png: $(DEFS)/6_final.def
$(PICTURES)/clock.png: PICTURE_VIEW = clock
$(PICTURES)/clock.png: $(DEFS)/6_final.def
$(PICTURES)/congestion.png: PICTURE_VIEW = congestion
$(PICTURES)/congestion.png: PICTURE_DEF = $(DEFS)/5_1_grt.def
$(PICTURES)/congestion.png: $(DEFS)/5_route.def flow/fastroute.tcl
$(PICTURES)/%.png:
	mkdir -p $(@D)
	PICTURE_DEF=$(or $(PICTURE_DEF),$<) PICTURE_PNG=$@ PICTURE_VIEW=$(PICTURE_VIEW) \
	    PICTURE_ROUTING=flow/fastroute.tcl $(ROUTING_LAYERS) QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_CMD) -gui scripts/save_picture.tcl \
	    > $(@:.png=.log) 2>&1 || { tail -n 20 $(@:.png=.log); exit 1; }

#------------------------------------------------------------------------------
# Worst paths of the final layout, for the run records
#------------------------------------------------------------------------------

PATHS        := $(BUILD)/paths
PATHS_LAYOUT ?= $(RESULTS)/6_final.odb
PATHS_SPEF   ?= $(RESULTS)/6_final.spef
PATHS_MODE   ?= func
PATHS_CORNER ?= slow
PATHS_CHECK  ?= setup
PATHS_COUNT  ?= 10

.PHONY: worst-paths record-paths

# $(call worst_paths,LAYOUT,SPEF,MODE,CORNER,CHECK,COUNT,ROWS,TIMER)
define worst_paths
	@test -f $(1) || { echo "worst-paths: no layout $(1)"; exit 1; }
	@test -s $(2) || { echo "worst-paths: no parasitics $(2)"; exit 1; }
	@mkdir -p $(dir $(7))
	PATHS_LAYOUT=$(1) PATHS_SPEF=$(2) PATHS_SDC=$(SIGNOFF_SDC) SIGNOFF_MODE=$(3) PATHS_CORNER=$(4) \
	    PATHS_CHECK=$(5) PATHS_COUNT=$(6) PATHS_ROWS=$(7) $(8) scripts/worst_paths.tcl \
	    > $(7:.tsv=.log) 2>&1 || { tail -n 20 $(7:.tsv=.log); exit 1; }
endef

# One mode, corner and check, on the flow's extraction unless PATHS_SPEF
# names another one of the same corner
worst-paths:
	$(call worst_paths,$(PATHS_LAYOUT),$(PATHS_SPEF),$(PATHS_MODE),$(PATHS_CORNER),$(PATHS_CHECK),$(PATHS_COUNT),$(PATHS)/$(PATHS_CHECK)_$(PATHS_MODE)_$(PATHS_CORNER).tsv,$(PNR_CMD))
	@sed -n '/^$(PATHS_CHECK), mode/,$$p' $(PATHS)/$(PATHS_CHECK)_$(PATHS_MODE)_$(PATHS_CORNER).log

# Setup in the functional mode at the slow corner, hold in every mode at the
# fast corner, and recovery and removal of the asynchronous resets in every
# mode at the slow and fast corner, on the layout and extraction of a
# sign-off run. The run's
# own DEF is timed, because the flow's database may have been rebuilt since.
# The layout tool's timer gives the SRAM read data a slower slew than
# sign-off's (0.170 against 0.125 ns on bank 3 in run R07), which takes up to
# 16 ps from a read path's slack, so the excerpt is no copy of sign-off's
# figures.
RECORD_RUN       ?= $(SIGNOFF_OUT)
RECORD_PATHS     := $(PATHS)/record
RECORD_MODES     := func shift capture
RECORD_SETS      := setup_func_slow $(RECORD_MODES:%=hold_%_fast) \
                    $(RECORD_MODES:%=recovery_%_slow) $(RECORD_MODES:%=removal_%_fast)
RECORD_SPEF_slow := slow_1p08V_125C.spef
RECORD_SPEF_fast := fast_1p32V_m40C.spef

# Check, mode and corner from a set's name
record_check  = $(word 1,$(subst _, ,$*))
record_mode   = $(word 2,$(subst _, ,$*))
record_corner = $(word 3,$(subst _, ,$*))
record_spef   = $(RECORD_RUN)/parasitics/$(RECORD_SPEF_$(record_corner))

$(RECORD_PATHS)/%.tsv:
	$(call worst_paths,$(RECORD_RUN)/layout/final.def,$(record_spef),$(record_mode),$(record_corner),$(record_check),3,$@,$(PNR_CMD))

record-paths:
	@test -d $(RECORD_RUN)/parasitics || { echo "record-paths: no sign-off extraction in $(RECORD_RUN)"; exit 1; }
	rm -rf $(RECORD_PATHS)
	$(MAKE) --no-print-directory -j 4 $(RECORD_SETS:%=$(RECORD_PATHS)/%.tsv)
	tclsh scripts/path_table.tcl 3 $(RECORD_PATHS)/setup_func_slow.tsv > $(RECORD_PATHS)/setup.txt
	tclsh scripts/path_table.tcl 3 $(RECORD_MODES:%=$(RECORD_PATHS)/hold_%_fast.tsv) > $(RECORD_PATHS)/hold.txt
	for check in recovery_slow removal_fast; do \
	    for mode in $(RECORD_MODES); do \
	        rows=$(RECORD_PATHS)/$${check%_*}_$${mode}_$${check#*_}.tsv; \
	        test -s $$rows || { echo "record-paths: no $${check%_*} path in mode $$mode" >&2; exit 1; }; \
	        tclsh scripts/path_table.tcl 3 $$rows || exit 1; echo; \
	    done > $(RECORD_PATHS)/$${check%_*}.txt; \
	done
	@{ echo "Worst paths of the layout and extraction of the sign-off run in $(RECORD_RUN)."; \
	  echo "Times are in ns. Depth counts the cells after the startpoint, and cell includes the launch's"; \
	  echo "clock to output. Skew is the capture less the launch clock latency, with the reconvergence"; \
	  echo "credit, and a port's latency is that of the register its budget counts from. Library is the"; \
	  echo "setup, hold, recovery or removal time, and ports the input and output delays."; \
	  echo; echo "Setup, func mode, slow corner (cells slow_1p08V_125C, SRAMs slow_1p08V_125C)"; \
	  cat $(RECORD_PATHS)/setup.txt; \
	  echo; echo "Hold, every mode, fast corner (cells fast_1p32V_m40C, SRAMs fast_1p32V_m55C)"; \
	  cat $(RECORD_PATHS)/hold.txt; \
	  echo; echo "Recovery of the asynchronous resets, each mode, slow corner"; \
	  cat $(RECORD_PATHS)/recovery.txt; \
	  echo "Removal of the asynchronous resets, each mode, fast corner"; \
	  cat $(RECORD_PATHS)/removal.txt; \
	} > $(RECORD_PATHS)/paths.txt
	@cat $(RECORD_PATHS)/paths.txt

#------------------------------------------------------------------------------
# Equivalence of the globally placed netlist with the RTL, scan shift off
#------------------------------------------------------------------------------

EQUIV := $(BUILD)/equivalence

# The checker refuses linked paths and inputs beside its job, so it runs in
# the real folder with its inputs in in/.
equivalence: $(DEFS)/3_place.def
	rm -rf $(EQUIV) && mkdir -p $(EQUIV)/in
	$(EQUIV_REF_CMD) -o $(EQUIV)/in/ref.v $(RTL_FILES) > $(EQUIV)/reference.log 2>&1 \
	    || { tail -n 20 $(EQUIV)/reference.log; exit 1; }
	STAGE_ODB=$(RESULTS)/3_3_place_gp.odb STAGE_NETLIST=$(EQUIV)/in/psync.v DROP_PORTS="scan_out*" \
	    $(PNR_CMD) scripts/write_netlist.tcl > $(EQUIV)/netlist.log 2>&1
	cp -r $(BUILD)/synth/stages $(EQUIV)/in/stages
	cp $(EQUIV_LIBS) $(EQUIV)/in/
	cp $(EQUIV_JOB) $(EQUIV)/job.yaml
	cd "$$(realpath $(EQUIV))" && $(EQUIV_CMD) job.yaml

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

# Placed timing at both corners, with the flow's constraints and estimated wires
place-timing: $(DEFS)/3_place.def
	for corner in slow fast; do \
	    STAGE_ODB=$(RESULTS)/3_place.odb STAGE_SDC=$(FLOW_SDC) TIMING_CORNER=$$corner \
	        $(PNR_CMD) scripts/report_timing.tcl > $(BUILD)/timing_$$corner.txt 2>&1 || exit 1; \
	    grep -A4 "^corner" $(BUILD)/timing_$$corner.txt; \
	done

# Setup and hold of each stage at both corners, with the flow's constraints:
# placed and clock tree stages on estimated wires, global routing on its
# routes, the routed and final layouts extracted at the sign-off RC corners
TIMING_STAGES = place:3_place:0:placement cts:4_cts:1:placement grt:5_1_grt:1:global_routing \
                route:5_2_route:1:extracted:eco/before final:6_final:1:extracted:eco/after

timing: $(DEFS)/6_final.def
	mkdir -p $(TIMING)
	@for entry in $(TIMING_STAGES); do \
	    set -- $$(echo $$entry | tr : ' '); stage=$$1; database=$$2; tree=$$3; parasitics=$$4; spef=$$5; \
	    for corner in slow fast; do \
	        STAGE_ODB=$(RESULTS)/$$database.odb STAGE_SDC=$(FLOW_SDC) STAGE_TREE=$$tree \
	        STAGE_PARASITICS=$$parasitics STAGE_SPEF=$(RESULTS)/$$spef TIMING_CORNER=$$corner \
	            $(PNR_CMD) scripts/report_timing.tcl > $(TIMING)/$${stage}_$$corner.txt 2>&1 || exit 1; \
	        printf '%-6s %-5s' $$stage $$corner; \
	        grep -A4 "^corner" $(TIMING)/$${stage}_$$corner.txt | grep -v corner | tr '\n' ' '; echo; \
	    done; \
	done

SIGNOFF_CONFIG ?= signoff/psync.toml
SIGNOFF_OUT    ?= build/signoff/full

early: $(DEFS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out build/signoff-early

# The project's own checks, which the sign-off command does not make
PROJECT_CHECKS ?= check-floorplan check-scan check-xprop check-clock

# Every stage to GDS with the hand-off views, and the metal-only rehearsal
# on its scratch base, then both sign-off runs side by side and the
# project's checks of each. The checks run even where sign-off fails, and the
# target fails if any part does. The metal run's log and status lie beside its
# folder, which nothing else makes before the run starts, so the recipe makes
# it first and a status file that is missing counts as a failure.
signoff: $(GDS)/psync.gds handoff eco-metal
	mkdir -p $(dir $(METAL_OUT)) && rm -f $(METAL_OUT).status && \
	{ $(METAL_SIGNOFF_CMD); echo $$? > $(METAL_OUT).status; } > $(METAL_OUT).log 2>&1 & \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT); verdict=$$?; \
	wait; cat $(METAL_OUT).log; metal=$$(cat $(METAL_OUT).status); \
	$(MAKE) --no-print-directory -k $(PROJECT_CHECKS); checks=$$?; \
	$(MAKE) --no-print-directory metal-checks; metal_checks=$$?; \
	test $$verdict -eq 0 && test $$checks -eq 0 && test "$$metal" = 0 && test $$metal_checks -eq 0

check-floorplan: $(DEFS)/2_floorplan.def $(DEFS)/3_place.def
	CHECK_STAGE=floorplan CHECK_DEF=$(DEFS)/2_floorplan.def $(CHECK_CMD)
	CHECK_STAGE=placed CHECK_DEF=$(DEFS)/3_place.def $(CHECK_CMD)

# The check must fail on a floorplan with one carrier pin on the west edge,
# and on a layout that it cannot read.
check-floorplan-selftest: $(DEFS)/2_floorplan.def
	rm -rf $(BUILD)/selftest && mkdir -p $(BUILD)/selftest
	GOOD_DEF=$< BAD_DEF=$(BUILD)/selftest/pin_moved.def openroad -exit -no_splash scripts/misplace_pin.tcl \
	    > $(BUILD)/selftest/misplace_pin.log 2>&1
	! CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/selftest/pin_moved.def $(CHECK_CMD) \
	    > $(BUILD)/selftest/pin_moved.log 2>&1
	grep "^FAIL  pin sides .*car_tvalid on west" $(BUILD)/selftest/pin_moved.log
	! CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/selftest/missing.def $(CHECK_CMD) \
	    > $(BUILD)/selftest/missing.log 2>&1
	grep "^FAIL  setup" $(BUILD)/selftest/missing.log
	@echo "check-floorplan-selftest: the check failed on both bad inputs, as it must"

#==============================================================================
# Project checks: scan flush, unknown control outputs, clock tree
#==============================================================================

CHECKS        := build/checks
CHECK_THREADS ?= 4
PDK_ROOT      ?= /opt/pdk

KIT_MODELS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MODEL_FILES   := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(addprefix $(KIT_MODELS)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_1024x64_c2_bm_bist.v)

# The latest of the named stage databases
latest_stage = $(lastword $(wildcard $(addprefix $(RESULTS)/,$(1))))

# Runs a command into a log, shows the log's lines that match a pattern and
# keeps the command's exit status
define logged
	$(1) > $(2) 2>&1; status=$$?; grep -E '$(3)' $(2); exit $$status
endef

.PHONY: check-scan check-scan-selftest check-xprop check-xprop-selftest check-clock check-clock-selftest

#------------------------------------------------------------------------------
# Scan shift through every chain of the latest stage
#------------------------------------------------------------------------------

SCAN_ODB ?= $(call latest_stage,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)
SCAN_DIR ?= $(CHECKS)/scan

check-scan:
	@test -f "$(SCAN_ODB)" || { echo "check-scan: no stage database '$(SCAN_ODB)'"; exit 1; }
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@echo "check-scan: chains of $(SCAN_ODB)"
	$(call logged,SCAN_ODB=$(SCAN_ODB) SCAN_ARGS=$(SCAN_DIR)/chains.args SCAN_NETLIST=$(SCAN_DIR)/psync.v \
	    $(PNR_CMD) scripts/scan_flush.tcl,$(SCAN_DIR)/chains.log,^(chain|scan flops|FAIL)|[Ee]rror)
	$(call logged,$(call CHECK_SIM_CMD,scan_flush_tb) $(MODEL_FILES) $(SCAN_DIR)/psync.v scripts/scan_flush_tb.sv \
	    $$(cat $(SCAN_DIR)/chains.args),$(SCAN_DIR)/flush.log,^chain|SCAN FLUSH|[Ee]rror)
	@grep -q "^SCAN FLUSH PASS" $(SCAN_DIR)/flush.log

# The check must fail on two scan inputs swapped between chains, on a flop
# whose scan enable is tied low, and on a database that is missing.
check-scan-selftest:
	rm -rf $(CHECKS)/scan-selftest && mkdir -p $(CHECKS)/scan-selftest
	for defect in swap enable; do \
	    GOOD_ODB=$(SCAN_ODB) BAD_ODB=$(CHECKS)/scan-selftest/$$defect.odb BREAK=$$defect \
	        $(PNR_CMD) scripts/scan_flush_break.tcl > $(CHECKS)/scan-selftest/$$defect-break.log 2>&1 || exit 1; \
	    ! $(MAKE) --no-print-directory check-scan SCAN_ODB=$(CHECKS)/scan-selftest/$$defect.odb \
	        SCAN_DIR=$(CHECKS)/scan-selftest/$$defect > $(CHECKS)/scan-selftest/$$defect.log 2>&1 || exit 1; \
	done
	grep "^FAIL  chain 2  reaches scan_out\[3\]" $(CHECKS)/scan-selftest/swap.log
	grep -E "^chain 5 .* [1-9][0-9]* of 64 bits wrong" $(CHECKS)/scan-selftest/enable.log
	! $(MAKE) --no-print-directory check-scan SCAN_ODB=$(CHECKS)/scan-selftest/missing.odb \
	    SCAN_DIR=$(CHECKS)/scan-selftest/missing > $(CHECKS)/scan-selftest/missing.log 2>&1
	grep "no stage database" $(CHECKS)/scan-selftest/missing.log
	@echo "check-scan-selftest: the check failed on all three bad inputs, as it must"

#------------------------------------------------------------------------------
# Four-state run of the RTL: no unknown control output after reset
#------------------------------------------------------------------------------

XPROP_RTL ?= $(RTL_FILES)
XPROP_DIR ?= $(CHECKS)/xprop

check-xprop:
	rm -rf $(XPROP_DIR) && mkdir -p $(XPROP_DIR)
	$(call logged,$(call CHECK_SIM_CMD,psync_xprop_tb) $(MODEL_FILES) $(XPROP_RTL) tb/psync_xprop_tb.sv,$(XPROP_DIR)/xprop.log,^ |^unknown|cycles|XPROP|[Ee]rror)
	@grep -q "^XPROP PASS" $(XPROP_DIR)/xprop.log

# The check must fail on an RTL copy whose derotator leaves in_flight out of
# reset, which makes smp_in_ready unknown once the delay lines are clear.
# With the clock gates of release 3.0 the unknown stalls the traffic, and
# the testbench ends on the stall before it lists the unknown outputs.
check-xprop-selftest:
	rm -rf $(CHECKS)/xprop-selftest && mkdir -p $(CHECKS)/xprop-selftest
	tclsh scripts/xprop_unreset.tcl $(CHECKS)/xprop-selftest/rtl psync_derot.sv in_flight $(RTL_FILES)
	! $(MAKE) --no-print-directory check-xprop XPROP_DIR=$(CHECKS)/xprop-selftest/run \
	    XPROP_RTL="$(addprefix $(CHECKS)/xprop-selftest/rtl/,$(notdir $(RTL_FILES)))" \
	    > $(CHECKS)/xprop-selftest/xprop.log 2>&1
	grep "XPROP FAIL: traffic stalled, 5390 of 5822 carrier beats and 7 requests taken" \
	    $(CHECKS)/xprop-selftest/xprop.log
	@echo "check-xprop-selftest: the check failed on the unreset register, as it must"

#------------------------------------------------------------------------------
# Issue rate of back-to-back requests at the pair store and interpolator
#------------------------------------------------------------------------------

REQUEST_RATE_RTL  ?= $(filter %/psync_clock_gate.sv %/psync_sram_1024x64.sv %/psync_pairs.sv %/psync_interp.sv,$(RTL_FILES))
REQUEST_RATE_DIR  ?= $(CHECKS)/request-rate
REQUEST_RATE_ARGS ?=

.PHONY: check-request-rate check-request-rate-selftest

PROJECT_CHECKS += check-request-rate

check-request-rate:
	rm -rf $(REQUEST_RATE_DIR) && mkdir -p $(REQUEST_RATE_DIR)
	$(call logged,$(call CHECK_SIM_CMD,psync_request_rate_tb) $(MODEL_FILES) $(REQUEST_RATE_RTL) \
	    tb/psync_request_rate_tb.sv $(REQUEST_RATE_ARGS),$(REQUEST_RATE_DIR)/rate.log,^stated|^beats|RATE)
	@grep -q "^RATE PASS" $(REQUEST_RATE_DIR)/rate.log

# The bench must fail on a stated rate without idle cycles, as release 2.0
# stated it, and on one a cycle slower than the design.
REQUEST_RATE_SELFTEST := $(CHECKS)/request-rate-selftest

check-request-rate-selftest:
	rm -rf $(REQUEST_RATE_SELFTEST) && mkdir -p $(REQUEST_RATE_SELFTEST)
	for spacing in 1 4; do \
	    ! $(MAKE) --no-print-directory check-request-rate REQUEST_RATE_DIR=$(REQUEST_RATE_SELFTEST)/spacing$$spacing \
	        REQUEST_RATE_ARGS=+min_spacing=$$spacing > $(REQUEST_RATE_SELFTEST)/spacing$$spacing.log 2>&1 || exit 1; \
	done
	grep "RATE FAIL beats 1: handshakes 1 and 2 are 3 cycles apart, stated 1" $(REQUEST_RATE_SELFTEST)/spacing1/rate.log
	grep "RATE FAIL beats 2: bank reads 1 and 2 are 2 cycles apart, stated 1" $(REQUEST_RATE_SELFTEST)/spacing1/rate.log
	grep "RATE FAIL beats 1: handshakes 1 and 2 are 3 cycles apart, stated 4" $(REQUEST_RATE_SELFTEST)/spacing4/rate.log
	@echo "check-request-rate-selftest: the bench failed on both wrong rates, as it must"

#------------------------------------------------------------------------------
# P1 decoder against every S2 pattern
#------------------------------------------------------------------------------

P1_PATTERNS_RTL ?= $(filter %/psync_tables_pkg.sv %/psync_clock_gate.sv %/psync_sram_512x64.sv %/psync_p1dec.sv,$(RTL_FILES))
P1_PATTERNS_DIR ?= $(CHECKS)/p1-patterns

.PHONY: check-p1-patterns check-p1-patterns-selftest

PROJECT_CHECKS += check-p1-patterns

check-p1-patterns:
	rm -rf $(P1_PATTERNS_DIR) && mkdir -p $(P1_PATTERNS_DIR)
	$(call logged,$(call CHECK_SIM_CMD,psync_p1_patterns_tb) $(MODEL_FILES) $(P1_PATTERNS_RTL) \
	    tb/psync_p1_patterns_tb.sv,$(P1_PATTERNS_DIR)/patterns.log,PATTERNS)
	@grep -q "^PATTERNS PASS" $(P1_PATTERNS_DIR)/patterns.log

# The bench must fail on a decoder copy whose match counter of S2 pattern 11
# holds bit 2 at zero. The top-level cases send no pattern 11, and the counts
# of 256 that they give for patterns 12 and 14 have bit 2 clear.
P1_PATTERNS_SELFTEST := $(CHECKS)/p1-patterns-selftest
P1_PATTERNS_DECODER  := $(filter %/psync_p1dec.sv,$(P1_PATTERNS_RTL))

check-p1-patterns-selftest:
	rm -rf $(P1_PATTERNS_SELFTEST) && mkdir -p $(P1_PATTERNS_SELFTEST)/rtl
	sed -e '/g_s2_count/,/^  end/ s/^\( *s2_count\[j\] <= s2_count.*\);$$/\1 \& ~((j == 11) ? 4 : 0);/' \
	    $(P1_PATTERNS_DECODER) > $(P1_PATTERNS_SELFTEST)/rtl/psync_p1dec.sv
	test "$$(diff $(P1_PATTERNS_DECODER) $(P1_PATTERNS_SELFTEST)/rtl/psync_p1dec.sv | grep -c '^>')" = 2
	! $(MAKE) --no-print-directory check-p1-patterns P1_PATTERNS_DIR=$(P1_PATTERNS_SELFTEST)/run \
	    P1_PATTERNS_RTL="$(filter-out $(P1_PATTERNS_DECODER),$(P1_PATTERNS_RTL)) $(P1_PATTERNS_SELFTEST)/rtl/psync_p1dec.sv" \
	    > $(P1_PATTERNS_SELFTEST)/patterns.log 2>&1
	grep "PATTERNS FAIL case 11: ok 0 offset -34 S1 7 S2 0 n1 127 n2 128, expected ok 1 offset -34 S1 7 S2 11 n1 127 n2 256" \
	    $(P1_PATTERNS_SELFTEST)/run/patterns.log
	@echo "check-p1-patterns-selftest: the bench failed on the stuck counter bit, as it must"

#------------------------------------------------------------------------------
# Power analysis: register groups and clock tree cells
#------------------------------------------------------------------------------

# The workload run of the RTL with every register traced, joined with the
# synthesis register record and the power report of a sign-off run; every
# clock gate with its enable, registers and enable duty from that run's
# activity; the SRAMs' power from their access counts; and the final
# database's clock tree by level, gate and unit.
POWER_DIR    ?= $(CHECKS)/power
POWER_REPORT ?= $(SIGNOFF_OUT)/power/instances.tsv
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_ODB    ?= $(RESULTS)/6_final.odb

.PHONY: power-analysis

power-analysis: $(BUILD)/synth/psync.v | $(SRAM_VIEWS)
	@test -f $(POWER_REPORT) || { echo "power-analysis: no power report '$(POWER_REPORT)'"; exit 1; }
	@test -f $(POWER_ODB) || { echo "power-analysis: no final database '$(POWER_ODB)'"; exit 1; }
	rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	$(call logged,$(call CHECK_SIM_CMD,psync_tb) $(call SIM_TRACE,$(POWER_DIR)/workload.vcd) $(MODEL_FILES) \
	    $(RTL_FILES) tb/psync_tb.sv +test=workload +period_ns=9.708,$(POWER_DIR)/workload.log,^BENCH|^FIGURE)
	python3 scripts/power_groups.py $(POWER_DIR)/workload.vcd $(BUILD)/synth/registers.tsv $(POWER_REPORT) \
	    $(POWER_DIR)/register_groups.tsv
	rm -f $(POWER_DIR)/workload.vcd
	python3 scripts/clock_gates.py $(BUILD)/synth/registers.tsv $(POWER_ACTIVITY) $(POWER_DIR)/clock_gates.tsv \
	    $(RTL_FILES)
	python3 scripts/sram_access_power.py $(POWER_ACTIVITY) $(POWER_REPORT) 9.708 \
	    $(filter %_typ_1p20V_25C.lib,$(SRAM_VIEWS)) > $(POWER_DIR)/sram_access.tsv
	tail -n 1 $(POWER_DIR)/sram_access.tsv
	CLOCK_ODB=$(POWER_ODB) CLOCK_CELLS=$(POWER_DIR)/clock_cells.tsv $(PNR_CMD) scripts/clock_cells.tcl \
	    > $(POWER_DIR)/clock_cells.log 2>&1 || { tail -n 20 $(POWER_DIR)/clock_cells.log; exit 1; }
	grep "^clock_cells:" $(POWER_DIR)/clock_cells.log

#------------------------------------------------------------------------------
# Clock tree: insertion delay, skew and SRAM lead at the slow corner
#------------------------------------------------------------------------------

CLOCK_ODB  ?= $(call latest_stage,4_cts.odb 5_route.odb 6_final.odb)
CLOCK_SPEF ?= $(if $(filter %6_final.odb,$(CLOCK_ODB)),$(wildcard $(RESULTS)/6_final.spef))

check-clock:
	@test -f "$(CLOCK_ODB)" || { echo "check-clock: no stage database with a clock tree '$(CLOCK_ODB)'"; exit 1; }
	@mkdir -p $(CHECKS)
	@echo "check-clock: tree of $(CLOCK_ODB)"
	$(call logged,CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(SIGNOFF_SDC) \
	    $(PNR_CMD) scripts/clock_check.tcl,$(CHECKS)/clock.log,^(PASS|FAIL|parasitics|clock_check)|[Ee]rror)

# The check must fail on the tree with a delay cell in one leaf, on limits
# tightened to 0.1 ns, and on a placed database without a tree.
check-clock-selftest:
	@test -f "$(CLOCK_ODB)" || { echo "check-clock-selftest: no stage database with a clock tree"; exit 1; }
	rm -rf $(CHECKS)/clock-selftest && mkdir -p $(CHECKS)/clock-selftest
	GOOD_ODB=$(CLOCK_ODB) BAD_ODB=$(CHECKS)/clock-selftest/delayed.odb \
	    $(PNR_CMD) scripts/clock_check_delay.tcl > $(CHECKS)/clock-selftest/delay.log 2>&1
	! CLOCK_ODB=$(CHECKS)/clock-selftest/delayed.odb CLOCK_SDC=$(SIGNOFF_SDC) \
	    $(PNR_CMD) scripts/clock_check.tcl > $(CHECKS)/clock-selftest/delayed.log 2>&1
	grep "^FAIL  insertion delay .* at u_interp" $(CHECKS)/clock-selftest/delayed.log
	! CLOCK_ODB=$(CLOCK_ODB) CLOCK_SDC=$(SIGNOFF_SDC) CLOCK_INSERTION_LIMIT=0.1 CLOCK_SKEW_LIMIT=0.1 \
	    CLOCK_SRAM_LEAD_LIMIT=0.1 CLOCK_ENABLE_SLACK_LIMIT=20 \
	    $(PNR_CMD) scripts/clock_check.tcl > $(CHECKS)/clock-selftest/tight.log 2>&1
	grep "^FAIL" $(CHECKS)/clock-selftest/tight.log
	grep -q "^FAIL  insertion delay" $(CHECKS)/clock-selftest/tight.log
	grep -q "^FAIL  gate enable" $(CHECKS)/clock-selftest/tight.log
	grep -q "^FAIL  skew" $(CHECKS)/clock-selftest/tight.log
	grep -q "^FAIL  SRAM lead" $(CHECKS)/clock-selftest/tight.log
	! CLOCK_ODB=$(RESULTS)/3_place.odb CLOCK_SDC=$(SIGNOFF_SDC) \
	    $(PNR_CMD) scripts/clock_check.tcl > $(CHECKS)/clock-selftest/placed.log 2>&1
	grep "no clock tree" $(CHECKS)/clock-selftest/placed.log
	@echo "check-clock-selftest: the check failed on all three bad inputs, as it must"

#------------------------------------------------------------------------------
# Timing of every mode after placement, clock tree and routing
#------------------------------------------------------------------------------

# Each stage is timed with the sign-off constraints of every mode at both
# corners, and the next stage starts only when all meet their margins. The
# routed layout is timed after its repairs, on their extraction.
MODE_MARGINS  := flow/mode_margins.tcl
MODE_NAMES    := func shift capture
MODE_SESSIONS := $(foreach mode,$(MODE_NAMES),$(mode)_slow $(mode)_fast)
MODE_SCRIPTS  := $(MODE_MARGINS) scripts/mode_timing.tcl scripts/judge_modes.tcl

# Stage: database, clocks propagated, parasitics, extraction
MODE_STAGE_place = 3_place 0 placement -
MODE_STAGE_cts   = 4_cts 1 placement -
MODE_STAGE_route = 5_2_eco 1 extracted $(RESULTS)/eco/after

$(MODES)/place.pass: $(DEFS)/3_place.def
$(MODES)/cts.pass:   $(DEFS)/4_cts.def
$(MODES)/route.pass: $(DEFS)/5_route.def

$(MODES)/%.pass: $(MODE_SCRIPTS) | $(SRAM_VIEWS)
	rm -rf $(MODES)/$* $@ && mkdir -p $(MODES)/$*
	$(MAKE) --no-print-directory -j $(CHECK_THREADS) $(MODE_SESSIONS:%=$(MODES)/$*/%.tsv)
	tclsh scripts/judge_modes.tcl $* $(MODE_MARGINS) $(MODES)/$* > $(MODES)/$*.txt; status=$$?; \
	    cat $(MODES)/$*.txt; exit $$status
	touch $@

# One session a mode and corner, named stage/mode_corner
$(MODES)/%.tsv:
	set -- $(MODE_STAGE_$(*D)); \
	STAGE_ODB=$(RESULTS)/$$1.odb STAGE_TREE=$$2 STAGE_PARASITICS=$$3 STAGE_SPEF=$$4 STAGE_SDC=$(SIGNOFF_SDC) \
	SIGNOFF_MODE=$(word 1,$(subst _, ,$(*F))) TIMING_CORNER=$(word 2,$(subst _, ,$(*F))) MODE_ROWS=$@.new \
	    $(PNR_CMD) scripts/mode_timing.tcl > $(@:.tsv=.log) 2>&1 || { tail -n 20 $(@:.tsv=.log); exit 1; }
	mv $@.new $@

#------------------------------------------------------------------------------
# Reset trees: depth and delay against the plan
#------------------------------------------------------------------------------

RESET_ODB  ?= $(call latest_stage,4_cts.odb 5_route.odb 6_final.odb)
# A routed layout is judged on the extraction at the slow RC corner, as
# sign-off judges its loads.
RESET_SPEF ?= $(if $(filter %5_route.odb %6_final.odb,$(RESET_ODB)),$(RESULTS)/eco/after_slow.spef)
RESET_DIR  ?= $(CHECKS)/reset-tree

.PHONY: check-reset-tree check-reset-tree-selftest

PROJECT_CHECKS += check-reset-tree

check-reset-tree: | $(SRAM_VIEWS)
	@test -f "$(RESET_ODB)" || { echo "check-reset-tree: no stage database '$(RESET_ODB)'"; exit 1; }
	@mkdir -p $(RESET_DIR)
	@echo "check-reset-tree: trees of $(RESET_ODB)"
	$(call logged,RESET_ODB=$(RESET_ODB) RESET_SPEF=$(RESET_SPEF) RESET_SDC=$(SIGNOFF_SDC) \
	    $(PNR_CMD) scripts/check_reset_tree.tcl,$(RESET_DIR)/check.log,^(PASS|FAIL|RESET|tree|trunk)|[Ee]rror)

# The check must fail on a tree with a buffer added in one branch, on one
# flop fed through a chain of buffers, on a buffer left with one branch, on a
# trunk repeater moved out of spacing, on delay limits of 0.1 ns and on a
# missing database.
RESET_DEFECTS := level chain branch trunk

check-reset-tree-selftest: | $(SRAM_VIEWS)
	@test -f "$(RESET_ODB)" || { echo "check-reset-tree-selftest: no stage database '$(RESET_ODB)'"; exit 1; }
	rm -rf $(CHECKS)/reset-tree-selftest && mkdir -p $(CHECKS)/reset-tree-selftest
	for defect in $(RESET_DEFECTS); do \
	    GOOD_ODB=$(RESET_ODB) BAD_ODB=$(CHECKS)/reset-tree-selftest/$$defect.odb BREAK=$$defect \
	        $(PNR_CMD) scripts/reset_tree_break.tcl > $(CHECKS)/reset-tree-selftest/$$defect-break.log 2>&1 || exit 1; \
	    ! $(MAKE) --no-print-directory check-reset-tree RESET_ODB=$(CHECKS)/reset-tree-selftest/$$defect.odb \
	        RESET_SPEF= RESET_DIR=$(CHECKS)/reset-tree-selftest/$$defect \
	        > $(CHECKS)/reset-tree-selftest/$$defect.log 2>&1 || exit 1; \
	done
	grep -E "^FAIL  core depth .*, 1 at 8;" $(CHECKS)/reset-tree-selftest/level.log
	grep -E "^FAIL  core depth .*, 1 at 11;" $(CHECKS)/reset-tree-selftest/chain.log
	grep -E "^FAIL  core branches .*, one on core_reset_" $(CHECKS)/reset-tree-selftest/branch.log
	grep -E "^FAIL  rst_n spacing .* to rst_n_trunk2" $(CHECKS)/reset-tree-selftest/trunk.log
	! $(MAKE) --no-print-directory check-reset-tree RESET_DELAY_LIMIT=0.1 \
	    RESET_DIR=$(CHECKS)/reset-tree-selftest/tight > $(CHECKS)/reset-tree-selftest/tight.log 2>&1
	grep -E "^FAIL  core delay " $(CHECKS)/reset-tree-selftest/tight.log
	grep -E "^FAIL  ring delay " $(CHECKS)/reset-tree-selftest/tight.log
	grep -E "^FAIL  rst_n delay " $(CHECKS)/reset-tree-selftest/tight.log
	! $(MAKE) --no-print-directory check-reset-tree RESET_ODB=$(CHECKS)/reset-tree-selftest/missing.odb \
	    RESET_DIR=$(CHECKS)/reset-tree-selftest/missing > $(CHECKS)/reset-tree-selftest/missing.log 2>&1
	grep "no stage database" $(CHECKS)/reset-tree-selftest/missing.log
	@echo "check-reset-tree-selftest: the check failed on all seven bad inputs, as it must"

#------------------------------------------------------------------------------
# Flow constraints, macros and supplies at placement
#------------------------------------------------------------------------------

FLOW_CHECK := $(BUILD)/flow-check

.PHONY: check-flow check-flow-selftest ci

check-flow: $(DEFS)/3_place.def
	@mkdir -p $(FLOW_CHECK)
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_SDC=$(SIGNOFF_SDC) CHECK_REPORT=$(FLOW_CHECK)/report.txt \
	    $(PNR_CMD) scripts/check_flow.tcl > $(FLOW_CHECK)/check.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL)|check_flow" $(FLOW_CHECK)/check.log; exit $$status

# The check must fail on constraints with a misspelt port and without the
# estimate outputs' delays.
check-flow-selftest: $(DEFS)/3_place.def
	rm -rf $(FLOW_CHECK)/selftest && mkdir -p $(FLOW_CHECK)/selftest
	sed -e '/est_tvalid est_tdata/d' -e 's/get_ports est_tready/get_ports est_tready_typo/' \
	    $(SIGNOFF_SDC) > $(FLOW_CHECK)/selftest/bad.sdc
	! CHECK_ODB=$(RESULTS)/3_place.odb CHECK_SDC=$(FLOW_CHECK)/selftest/bad.sdc \
	    CHECK_REPORT=$(FLOW_CHECK)/selftest/report.txt \
	    $(PNR_CMD) scripts/check_flow.tcl > $(FLOW_CHECK)/selftest/check.log 2>&1
	grep "^FAIL  sdc func .*est_tready_typo" $(FLOW_CHECK)/selftest/check.log
	grep "^FAIL  constrained func .*unconstrained endpoints" $(FLOW_CHECK)/selftest/check.log
	@echo "check-flow-selftest: the check failed on the bad constraints, as it must"

#------------------------------------------------------------------------------
# Continuous integration
#------------------------------------------------------------------------------

# Model tests; the request rate and P1 pattern benches; RTL, testbench,
# coverage and mutants; the flow through placement with its checks and the
# timing of every mode; equivalence of the placed netlist; the early sign-off
# checks.
CI_OUT := build/signoff/ci

ci:
	python3 model/test_model.py
	$(MAKE) --no-print-directory check-request-rate check-request-rate-selftest
	$(MAKE) --no-print-directory check-p1-patterns check-p1-patterns-selftest
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-flow check-flow-selftest
	$(MAKE) --no-print-directory check-floorplan check-floorplan-selftest
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory early

#==============================================================================
# Hand-off views: GDS, abstract, netlist, constraints, timing models, parasitics
#==============================================================================

HANDOFF       := build/handoff
HANDOFF_ODB   := $(RESULTS)/6_final.odb
HANDOFF_SPEF  := $(RESULTS)/6_final.spef
HANDOFF_RC    := $(HANDOFF)/logs/parasitics
HANDOFF_GDS   := $(GDS)/psync.gds
HANDOFF_MODES := func shift capture
HANDOFF_FILES := psync.gds psync.lef psync.v $(HANDOFF_MODES:%=psync_%.sdc) psync_slow.lib psync_fast.lib \
                 psync.spef psync_spares.tsv

# Sessions of the layout tool, as name:view:mode:corner
HANDOFF_SESSIONS := layout:layout:func:slow $(foreach mode,$(HANDOFF_MODES),$(mode):constraints:$(mode):slow) \
                    slow:model:func:slow fast:model:func:fast

.PHONY: handoff release-views check-views check-views-selftest

# Sign-off compares the committed views with a fresh build, which must follow
# the GDS under make -j too.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
handoff: | $(HANDOFF_GDS)
endif

# Each timing model is written in a session of its own with only that
# corner's Liberty loaded. With both loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top.
# The models' constraints leave out set_driving_cell, which the model would
# otherwise count into every arc from the clock port.
handoff:
	@for file in $(HANDOFF_ODB) $(HANDOFF_GDS); do \
	    test -s $$file || { echo "handoff: no $$file, run make final"; exit 1; }; \
	done
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/logs
	cp $(HANDOFF_GDS) $(HANDOFF)/psync.gds
	$(call extract_routes,$(DEFS)/6_final.def,$(HANDOFF_RC))
	sed '/^[[:space:]]*set_driving_cell/d' $(SIGNOFF_SDC) > $(HANDOFF)/logs/psync_model.sdc
	@for session in $(HANDOFF_SESSIONS); do \
	    set -- $$(echo $$session | tr : ' '); name=$$1; view=$$2; mode=$$3; corner=$$4; \
	    if [ $$view = model ]; then sdc=$(HANDOFF)/logs/psync_model.sdc; else sdc=$(SIGNOFF_SDC); fi; \
	    echo "handoff: $$name"; \
	    HANDOFF_VIEW=$$view SIGNOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=$$sdc \
	    HANDOFF_DIR=$(HANDOFF) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_RC)_$$corner.spef \
	        $(PNR_CMD) scripts/write_views.tcl > $(HANDOFF)/logs/$$name.log 2>&1 \
	        || { tail -n 20 $(HANDOFF)/logs/$$name.log; exit 1; }; \
	done
	{ echo "// RC corner: nominal, the one rule set of the platform's rcx_patterns.rules, with the cut"; \
	  echo "// resistances of the technology LEF. Sign-off's maximum and minimum RC corners scale its"; \
	  echo "// capacitance by 1.12 (slow) and 0.88 (fast)."; \
	  cat $(HANDOFF_RC).spef; } > $(HANDOFF)/psync.spef
	sed -i '1s|^/\* generated-by: .*\*/$$|/* written by make handoff from the final layout */|' \
	    $(HANDOFF)/psync_slow.lib $(HANDOFF)/psync_fast.lib
	SPARES_ODB=$(HANDOFF_ODB) SPARES_LIST=$(HANDOFF)/psync_spares.tsv \
	    $(PNR_CMD) scripts/write_spares.tcl > $(HANDOFF)/logs/spares.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/logs/spares.log; exit 1; }
	@for file in $(HANDOFF_FILES); do \
	    test -s $(HANDOFF)/$$file || { echo "handoff: $(HANDOFF)/$$file is missing or empty"; exit 1; }; \
	done
	@cd $(HANDOFF) && ls -l $(HANDOFF_FILES)

#------------------------------------------------------------------------------
# Committed copies of the views that sign-off compares with each build
#------------------------------------------------------------------------------

RELEASE       := release
RELEASE_FILES := psync.lef psync_slow.lib psync_fast.lib psync_spares.tsv

release-views:
	@for file in $(RELEASE_FILES); do \
	    test -s $(HANDOFF)/$$file || { echo "release-views: no $(HANDOFF)/$$file, run make handoff"; exit 1; }; \
	done
	mkdir -p $(RELEASE)
	cp $(addprefix $(HANDOFF)/,$(RELEASE_FILES)) $(RELEASE)/

#------------------------------------------------------------------------------
# Read-back of the views: abstract against the database, models in a top
#------------------------------------------------------------------------------

VIEWS       ?= $(HANDOFF)
VIEWS_CHECK ?= $(CHECKS)/views

PROJECT_CHECKS += check-views

# Each model sits in an empty top with the abstract and is timed against the
# port budgets of the functional mode. The block alone is timed on its final
# layout and extraction, one corner a session, and every port must agree.
check-views:
	@for file in $(VIEWS)/psync.lef $(VIEWS)/psync_slow.lib $(VIEWS)/psync_fast.lib $(HANDOFF_ODB) \
	        $(HANDOFF_RC)_slow.spef $(HANDOFF_RC)_fast.spef; do \
	    test -s $$file || { echo "check-views: no $$file"; exit 1; }; \
	done
	@test ! $(HANDOFF_ODB) -nt $(VIEWS)/psync.lef || { echo "check-views: $(VIEWS) is older than the final layout"; exit 1; }
	rm -rf $(VIEWS_CHECK) && mkdir -p $(VIEWS_CHECK)
	MODELS="$(VIEWS)/psync_slow.lib $(VIEWS)/psync_fast.lib" MODELS_REPORT=$(VIEWS_CHECK)/opensta.txt \
	    sta -no_splash -exit scripts/read_models.tcl > $(VIEWS_CHECK)/opensta.log 2>&1 \
	    || { tail -n 20 $(VIEWS_CHECK)/opensta.log; exit 1; }
	@for corner in slow fast; do \
	    yosys -q -l $(VIEWS_CHECK)/synthesis_$$corner.log -p "read_liberty -lib $(VIEWS)/psync_$$corner.lib; \
	        select -assert-mod-count 1 =psync; write_verilog -blackboxes $(VIEWS_CHECK)/synthesis_$$corner.v" \
	        > /dev/null 2>&1 || { tail -n 20 $(VIEWS_CHECK)/synthesis_$$corner.log; exit 1; }; \
	done
	-VIEWS_ODB=$(HANDOFF_ODB) VIEWS_LEF=$(VIEWS)/psync.lef \
	    $(PNR_CMD) scripts/check_abstract.tcl > $(VIEWS_CHECK)/abstract.log 2>&1
	@for corner in slow fast; do \
	    for side in block model; do \
	        VIEWS_SIDE=$$side VIEWS_CORNER=$$corner VIEWS_REPORT=$(VIEWS_CHECK)/$${side}_$$corner.txt \
	        VIEWS_ODB=$(HANDOFF_ODB) VIEWS_SPEF=$(HANDOFF_RC)_$$corner.spef VIEWS_SDC=$(SIGNOFF_SDC) \
	        VIEWS_WORK=$(VIEWS_CHECK) \
	        VIEWS_LEF=$(VIEWS)/psync.lef VIEWS_LIB=$(VIEWS)/psync_$$corner.lib \
	            $(PNR_CMD) scripts/check_views_timing.tcl > $(VIEWS_CHECK)/$${side}_$$corner.log 2>&1 \
	            || { tail -n 20 $(VIEWS_CHECK)/$${side}_$$corner.log; exit 1; }; \
	    done; \
	done
	@grep -E '^(PASS|FAIL|pins|ABSTRACT)|[Ee]rror' $(VIEWS_CHECK)/abstract.log; \
	tclsh scripts/compare_views.tcl $(VIEWS_CHECK) > $(VIEWS_CHECK)/compare.txt 2>&1; status=$$?; \
	cat $(VIEWS_CHECK)/compare.txt; grep -q "^ABSTRACT PASS" $(VIEWS_CHECK)/abstract.log && test $$status -eq 0

# Pins of the release abstract that differ from release 3.0's, for the chip
RELEASE_3_0 := 09c68d280475f33894773d904e0820a892ed7662

.PHONY: lef-differences

lef-differences: $(RELEASE)/psync.lef
	mkdir -p $(CHECKS)
	git show $(RELEASE_3_0):release/psync.lef > $(CHECKS)/psync_3.0.lef
	python3 scripts/lef_differences.py $(CHECKS)/psync_3.0.lef $< "release 3.0" "release 3.1" \
	    > $(RELEASE)/psync_lef_differences.tsv
	awk -F'\t' '!/^#/ {print $$2}' $(RELEASE)/psync_lef_differences.tsv | sort | uniq -c

# The check must fail on a slow model without the arcs of req_valid, and on
# an abstract without the pin est_tlast.
check-views-selftest:
	rm -rf $(CHECKS)/views-selftest
	for defect in arc pin; do \
	    mkdir -p $(CHECKS)/views-selftest/$$defect && cp $(addprefix $(VIEWS)/,$(RELEASE_FILES)) $(CHECKS)/views-selftest/$$defect/; \
	done
	tclsh scripts/break_views.tcl arc req_valid $(CHECKS)/views-selftest/arc/psync_slow.lib
	tclsh scripts/break_views.tcl pin est_tlast $(CHECKS)/views-selftest/pin/psync.lef
	for defect in arc pin; do \
	    ! $(MAKE) --no-print-directory check-views VIEWS=$(CHECKS)/views-selftest/$$defect \
	        VIEWS_CHECK=$(CHECKS)/views-selftest/$$defect/check > $(CHECKS)/views-selftest/$$defect.log 2>&1 || exit 1; \
	done
	grep "^FAIL  req_valid at slow: no input setup arc in the model" $(CHECKS)/views-selftest/arc.log
	grep "^FAIL  pin names .*missing {est_tlast}" $(CHECKS)/views-selftest/pin.log
	grep "^FAIL  est_tlast at slow: missing from the views" $(CHECKS)/views-selftest/pin.log
	@echo "check-views-selftest: the check failed on both bad views, as it must"

#==============================================================================
# Spare cells: count, kinds, spread and ties on the final layout
#==============================================================================

SPARES_ODB      ?= $(call latest_stage,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)
SPARES_DIR      ?= $(CHECKS)/spares
SPARES_SELFTEST ?= $(CHECKS)/spares-selftest

.PHONY: check-spares check-spares-selftest

PROJECT_CHECKS += check-spares

check-spares:
	@test -f "$(SPARES_ODB)" || { echo "check-spares: no stage database '$(SPARES_ODB)'"; exit 1; }
	@mkdir -p $(SPARES_DIR)
	@echo "check-spares: spare cells of $(SPARES_ODB)"
	$(call logged,SPARES_ODB=$(SPARES_ODB) $(PNR_CMD) scripts/check_spares.tcl,$(SPARES_DIR)/check.log,^(PASS|FAIL|SPARES)|[Ee]rror)

# The check must fail on a layout without its group on ring_clk, on one
# spare input off its tie, and on a missing database.
check-spares-selftest:
	@test -f "$(SPARES_ODB)" || { echo "check-spares-selftest: no stage database '$(SPARES_ODB)'"; exit 1; }
	rm -rf $(SPARES_SELFTEST) && mkdir -p $(SPARES_SELFTEST)
	for defect in group input gated; do \
	    GOOD_ODB=$(SPARES_ODB) BAD_ODB=$(SPARES_SELFTEST)/$$defect.odb BREAK=$$defect \
	        $(PNR_CMD) scripts/spares_break.tcl > $(SPARES_SELFTEST)/$$defect-break.log 2>&1 || exit 1; \
	    ! $(MAKE) --no-print-directory check-spares SPARES_ODB=$(SPARES_SELFTEST)/$$defect.odb \
	        SPARES_DIR=$(SPARES_SELFTEST)/$$defect > $(SPARES_SELFTEST)/$$defect.log 2>&1 || exit 1; \
	done
	grep -E "^FAIL  ring spread .* [1-9][0-9]* beyond" $(SPARES_SELFTEST)/group.log
	grep -E "^FAIL  ties .*_nand2_0/B is open" $(SPARES_SELFTEST)/input.log
	grep -E "^FAIL  ties .*_core_flop_0 clocked from 'core_clk behind " $(SPARES_SELFTEST)/gated.log
	! $(MAKE) --no-print-directory check-spares SPARES_ODB=$(SPARES_SELFTEST)/missing.odb \
	    SPARES_DIR=$(SPARES_SELFTEST)/missing > $(SPARES_SELFTEST)/missing.log 2>&1
	grep "no stage database" $(SPARES_SELFTEST)/missing.log
	@echo "check-spares-selftest: the check failed on all four bad inputs, as it must"

#==============================================================================
# Engineering changes on the released layout
#==============================================================================


#==============================================================================
# Earlier releases, rebuilt from their own commits
#==============================================================================

include releases.mk
include eco/metal.mk
