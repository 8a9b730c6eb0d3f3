#==============================================================================
# eco1.mk  ECO 1: core reset during a status transfer
#==============================================================================

# The released RTL, scripts and stages stay as they are, so that the main
# targets still rebuild release 1.0. ECO 1 applies its patches to a copy of
# the sources and works on the released routed database.

ECO1         := build/eco1
ECO1_SRC     := $(ECO1)/src
ECO1_PATCHES := eco/eco1_rtl.patch $(wildcard eco/eco1_bench.patch)
ECO1_RTL      = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

.PHONY: eco1-source

#------------------------------------------------------------------------------
# Patched sources
#------------------------------------------------------------------------------

eco1-source: $(ECO1_SRC)/.patched

$(ECO1_SRC)/.patched: $(RTL_FILES) tb/psync_tb.sv tb/psync_xprop_tb.sv $(ECO1_PATCHES)
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1_SRC) -p1 < $$patch || exit 1; done
	touch $@

#------------------------------------------------------------------------------
# Synthesis of the patched RTL, with the release's script and constraints
#------------------------------------------------------------------------------

.PHONY: eco1-synth

eco1-synth: $(ECO1)/synth/psync.v

$(ECO1)/synth/psync.v: $(ECO1_SRC)/.patched $(SYNTH_SCRIPT) $(FLOW_SDC) $(SIGNOFF_SDC)
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH_CMD) $(CURDIR)/$(@D) $(CURDIR)/$(FLOW_SDC) $(ECO1_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -h "^cells\|^registers\|^area\|slack" $(@D)/results.txt

#------------------------------------------------------------------------------
# Patch of the released layout
#------------------------------------------------------------------------------

# Registers whose inputs the fix changes, and the new ones
ECO1_REGISTERS := u_ring.u_status_reset_sync.* u_ring.u_status_req_sync.* u_ring.status_ack

ECO1_FLOW    := $(ECO1)/flow
ECO1_RESULTS := $(ECO1_FLOW)/results/ihp-sg13g2/psync/base
ECO1_REPORTS := $(ECO1_FLOW)/reports/ihp-sg13g2/psync/base
ECO1_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO1_ORFS     = $(ORFS) WORK_HOME=$(CURDIR)/$(ECO1_FLOW)

.PHONY: eco1-layout

$(ECO1)/cones.tcl: $(ECO1)/synth/psync.v scripts/eco_cones.py
	python3 scripts/eco_cones.py $< $(ECO1_LIBERTY) $@.new $(ECO1_REGISTERS)
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(STAMPS)/eco1.hash: $(ECO1)/cones.tcl FORCE | $(GDS)/psync.gds
	$(call stamp,$(PNR_VERSION) $(STREAM_VERSION),$(DEFS)/6_final.def $(ECO1)/cones.tcl flow/eco_patch.tcl)

eco1-layout: $(ECO1)/gds/psync.gds

$(ECO1_RESULTS)/6_final.def: $(STAMPS)/eco1.hash
	rm -rf $(ECO1_FLOW) && mkdir -p $(ECO1_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO1_RESULTS)/eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/eco_start.sdc
	ECO_PREFIX=eco1 ECO_CONES=$(CURDIR)/$(ECO1)/cones.tcl \
	    $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=6_eco1
	grep -h "^eco:" $(ECO1_FLOW)/logs/ihp-sg13g2/psync/base/6_eco1.log

$(ECO1)/gds/psync.gds: $(ECO1_RESULTS)/6_final.def
	rm -f $(ECO1_RESULTS)/6_*.gds && mkdir -p $(@D)
	$(ECO1_ORFS) do-gds
	cp $(ECO1_RESULTS)/6_final.gds $@

#------------------------------------------------------------------------------
# Hand-off views of the patched layout
#------------------------------------------------------------------------------

# The release's own targets build the views and run the checks, pointed at
# the ECO's layout. The abstract must equal release 1.0's.
ECO1_DEFS     := $(ECO1)/def
ECO1_HANDOFF  := $(ECO1)/handoff
ECO1_ODB      := $(ECO1_RESULTS)/6_final.odb
ECO1_RC        = $(ECO1_HANDOFF)/logs/parasitics
ECO1_VIEWS    := HANDOFF=$(ECO1_HANDOFF) HANDOFF_ODB=$(ECO1_ODB) HANDOFF_GDS=$(ECO1)/gds/psync.gds DEFS=$(ECO1_DEFS)
ECO1_RELEASE  := release/eco1
ECO1_LIBS     := psync_slow.lib psync_fast.lib

.PHONY: eco1-handoff eco1-release-views eco1-checks eco1-signoff

eco1-handoff: $(ECO1)/gds/psync.gds
	mkdir -p $(ECO1_DEFS) && cp $(ECO1_RESULTS)/6_final.def $(ECO1_DEFS)/6_final.def
	$(MAKE) --no-print-directory handoff $(ECO1_VIEWS)

eco1-release-views:
	@for file in $(ECO1_LIBS); do \
	    test -s $(ECO1_HANDOFF)/$$file || { echo "eco1-release-views: no $(ECO1_HANDOFF)/$$file"; exit 1; }; \
	done
	mkdir -p $(ECO1_RELEASE)
	cp $(addprefix $(ECO1_HANDOFF)/,$(ECO1_LIBS)) $(ECO1_RELEASE)/

#------------------------------------------------------------------------------
# Project checks on the patched layout and RTL
#------------------------------------------------------------------------------

eco1-checks:
	status=0; \
	$(MAKE) --no-print-directory check-scan SCAN_ODB=$(ECO1_ODB) SCAN_DIR=$(CHECKS)/eco1-scan || status=1; \
	$(MAKE) --no-print-directory check-xprop XPROP_RTL="$(ECO1_RTL)" XPROP_DIR=$(CHECKS)/eco1-xprop || status=1; \
	$(MAKE) --no-print-directory check-clock CLOCK_ODB=$(ECO1_ODB) CLOCK_SPEF=$(ECO1_RC).spef CHECKS=$(CHECKS)/eco1 || status=1; \
	$(MAKE) --no-print-directory check-views $(ECO1_VIEWS) VIEWS=$(ECO1_HANDOFF) VIEWS_CHECK=$(CHECKS)/eco1-views || status=1; \
	exit $$status

#------------------------------------------------------------------------------
# Sign-off of the patched layout
#------------------------------------------------------------------------------

ECO1_CONFIG := signoff/psync_eco1.toml
ECO1_OUT    ?= build/signoff/eco1

eco1-signoff: eco1-source eco1-handoff
	signoff run $(ECO1_CONFIG) -j $(THREADS) --out $(ECO1_OUT); verdict=$$?; \
	$(MAKE) --no-print-directory eco1-checks; checks=$$?; \
	test $$verdict -eq 0 && test $$checks -eq 0

#------------------------------------------------------------------------------
# Pictures of the change
#------------------------------------------------------------------------------

.PHONY: eco1-pictures

eco1-pictures: $(ECO1)/pictures/eco.png $(ECO1)/pictures/eco_zoom.png

$(ECO1)/pictures/%.png: $(ECO1_RESULTS)/6_final.def
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_VIEW=$* PICTURE_CHANGES=$(ECO1_REPORTS)/eco_changes.txt \
	    QT_QPA_PLATFORM=offscreen $(PICTURE_CMD) -gui scripts/save_picture.tcl \
	    > $(@:.png=.log) 2>&1 || { tail -n 20 $(@:.png=.log); exit 1; }
