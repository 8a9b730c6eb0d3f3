#==============================================================================
# metal.mk  metal-only ECO on spare cells, rehearsed on F13 and F14
#==============================================================================

# The rehearsal builds a scratch base with the release flow from the RTL
# with the faults of findings F13 and F14 put back, then fixes both on that
# layout with spare cells and new wires alone. The fixed design is the
# release RTL, whose synthesis is the main flow's.

METAL         ?= build/metal
METAL_THREADS ?= 8
METAL_SRC     := $(METAL)/src
METAL_FAULTS  := tests/faults/status_handshake_1p0.patch tests/faults/p2_ready_1p1.patch
METAL_RTL      = $(addprefix $(METAL_SRC)/,$(RTL_FILES))
METAL_FIXED   := $(BUILD)/synth/psync.v

.PHONY: eco-metal metal-source metal-base metal-signoff metal-pictures

eco-metal: $(METAL)/gds/psync.gds

#------------------------------------------------------------------------------
# Scratch base: the release flow on the RTL with both faults
#------------------------------------------------------------------------------

metal-source: $(METAL_SRC)/.patched

$(METAL_SRC)/.patched: $(RTL_FILES) $(METAL_FAULTS)
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r rtl $(METAL_SRC)/
	for patch in $(METAL_FAULTS); do patch -s -d $(METAL_SRC) -p1 < $$patch || exit 1; done
	touch $@

# The router's results follow its thread count, so the base is always built
# with the same count. Its stages rerun only when their inputs change.
METAL_BASE         := $(METAL)/base
METAL_BASE_RESULTS := $(METAL_BASE)/results/ihp-sg13g2/psync/base

metal-base: $(METAL_SRC)/.patched
	$(MAKE) --no-print-directory BUILD=$(METAL_BASE) RTL_FILES="$(METAL_RTL)" THREADS=$(METAL_THREADS) final

#------------------------------------------------------------------------------
# Patch: new cones of the changed registers, on spare cells
#------------------------------------------------------------------------------

# Registers whose inputs the fixes change, and the new ones
METAL_REGISTERS := u_ring.u_status_reset_sync.* u_ring.u_status_req_sync.* u_ring.status_ack \
                   u_p1dec.buffer_free
METAL_LIBERTY   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(METAL)/cones.tcl: $(METAL_FIXED) scripts/eco_cones.py
	mkdir -p $(@D)
	python3 scripts/eco_cones.py $< $(METAL_LIBERTY) $@.new $(METAL_REGISTERS)
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(METAL)/spares.tcl: $(METAL)/cones.tcl scripts/eco_spares.py metal-base
	python3 scripts/eco_spares.py $< $(METAL_BASE)/def/6_final.def $(METAL_LIBERTY) $@.new \
	    > $(METAL)/spares.log || { cat $(METAL)/spares.log; exit 1; }
	cat $(METAL)/spares.log
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

#------------------------------------------------------------------------------
# Layout: reconnection and routing on the base's final database
#------------------------------------------------------------------------------

# The change is a variant of the base's flow, so that the flow's own final
# report, extraction and GDS steps serve it.
METAL_RESULTS := $(METAL_BASE)/results/ihp-sg13g2/psync/metal
METAL_REPORTS := $(METAL_BASE)/reports/ihp-sg13g2/psync/metal
METAL_LOGS    := $(METAL_BASE)/logs/ihp-sg13g2/psync/metal
METAL_ORFS     = $(ORFS) WORK_HOME=$(CURDIR)/$(METAL_BASE) PSYNC_BUILD=$(CURDIR)/$(METAL_BASE) \
                 FLOW_VARIANT=metal NUM_CORES=$(METAL_THREADS)

$(METAL)/stamps/metal.hash: $(METAL)/spares.tcl FORCE
	$(call stamp,$(PNR_VERSION) $(STREAM_VERSION) $(METAL_THREADS),$(METAL_BASE)/def/6_final.def \
	    $(METAL)/spares.tcl flow/eco_metal.tcl)

$(METAL_RESULTS)/6_final.def: $(METAL)/stamps/metal.hash
	rm -rf $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS) && mkdir -p $(METAL_RESULTS)
	cp $(METAL_BASE_RESULTS)/6_final.odb $(METAL_RESULTS)/eco_start.odb
	cp $(METAL_BASE_RESULTS)/6_final.sdc $(METAL_RESULTS)/eco_start.sdc
	ECO_SPARES=$(CURDIR)/$(METAL)/spares.tcl \
	    $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_eco_metal \
	    > /dev/null || { tail -n 30 $(METAL_LOGS)/6_eco_metal.log; exit 1; }
	grep -h "^eco:" $(METAL_LOGS)/6_eco_metal.log
	$(METAL_ORFS) do-6_report > /dev/null || { tail -n 30 $(METAL_LOGS)/6_report.log; exit 1; }

$(METAL)/gds/psync.gds: $(METAL_RESULTS)/6_final.def
	rm -f $(METAL_RESULTS)/6_*.gds && mkdir -p $(@D)
	$(METAL_ORFS) do-gds > $(METAL)/gds.log 2>&1 || { tail -n 30 $(METAL)/gds.log; exit 1; }
	cp $(METAL_RESULTS)/6_final.gds $@

#------------------------------------------------------------------------------
# Sign-off of the repaired base
#------------------------------------------------------------------------------

METAL_CONFIG := signoff/psync_metal.toml
METAL_OUT    ?= build/signoff/metal
METAL_ODB    := $(METAL_RESULTS)/6_final.odb

.PHONY: metal-checks

# Scan flush through every chain, with the spare flops that the change took,
# and the clock tree of the repaired base
metal-checks:
	status=0; \
	$(MAKE) --no-print-directory check-scan SCAN_ODB=$(METAL_ODB) SCAN_DIR=$(CHECKS)/metal-scan || status=1; \
	$(MAKE) --no-print-directory check-clock CLOCK_ODB=$(METAL_ODB) CLOCK_SPEF=$(METAL_RESULTS)/6_final.spef \
	    CHECKS=$(CHECKS)/metal || status=1; \
	exit $$status

METAL_SIGNOFF_CMD = signoff run $(METAL_CONFIG) -j $(THREADS) --out $(METAL_OUT) -D metal=$(METAL) -D fixed=$(BUILD)

metal-signoff: eco-metal
	$(METAL_SIGNOFF_CMD); verdict=$$?; \
	$(MAKE) --no-print-directory metal-checks; checks=$$?; \
	test $$verdict -eq 0 && test $$checks -eq 0

#------------------------------------------------------------------------------
# Pictures of the change
#------------------------------------------------------------------------------

metal-pictures: $(METAL)/pictures/eco.png $(METAL)/pictures/eco_zoom.png

$(METAL)/pictures/%.png: $(METAL_RESULTS)/6_final.def
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_VIEW=$* PICTURE_CHANGES=$(METAL_REPORTS)/eco_changes.txt \
	    QT_QPA_PLATFORM=offscreen $(PICTURE_CMD) -gui scripts/save_picture.tcl \
	    > $(@:.png=.log) 2>&1 || { tail -n 20 $(@:.png=.log); exit 1; }
