#==============================================================================
# eco2.mk  ECO 2: P2 first beat in the cycle after a decode result
#==============================================================================

# ECO 2 starts where ECO 1 ends: its patches go on top of ECO 1's in a copy
# of the sources, and its layout patch on ECO 1's routed database. The main
# targets and ECO 1's stay as they are.

ECO2         := build/eco2
ECO2_SRC     := $(ECO2)/src
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2_rtl.patch $(wildcard eco/eco2_bench.patch)
ECO2_RTL      = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

.PHONY: eco2-source

#------------------------------------------------------------------------------
# Patched sources
#------------------------------------------------------------------------------

eco2-source: $(ECO2_SRC)/.patched

$(ECO2_SRC)/.patched: $(RTL_FILES) tb/psync_tb.sv tb/psync_xprop_tb.sv $(ECO2_PATCHES)
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -d $(ECO2_SRC) -p1 < $$patch || exit 1; done
	touch $@

#------------------------------------------------------------------------------
# Synthesis of the patched RTL, with the release's script and constraints
#------------------------------------------------------------------------------

.PHONY: eco2-synth

eco2-synth: $(ECO2)/synth/psync.v

$(ECO2)/synth/psync.v: $(ECO2_SRC)/.patched $(SYNTH_SCRIPT) $(FLOW_SDC) $(SIGNOFF_SDC)
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH_CMD) $(CURDIR)/$(@D) $(CURDIR)/$(FLOW_SDC) $(ECO2_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -h "^cells\|^registers\|^area\|slack" $(@D)/results.txt

#------------------------------------------------------------------------------
# Patch of the ECO 1 layout
#------------------------------------------------------------------------------

# Registers whose inputs the fix changes
ECO2_REGISTERS := u_p1dec.buffer_free

ECO2_FLOW    := $(ECO2)/flow
ECO2_RESULTS := $(ECO2_FLOW)/results/ihp-sg13g2/psync/base
ECO2_REPORTS := $(ECO2_FLOW)/reports/ihp-sg13g2/psync/base
ECO2_ORFS     = $(ORFS) WORK_HOME=$(CURDIR)/$(ECO2_FLOW)

.PHONY: eco2-layout

$(ECO2)/cones.tcl: $(ECO2)/synth/psync.v scripts/eco_cones.py
	python3 scripts/eco_cones.py $< $(ECO1_LIBERTY) $@.new $(ECO2_REGISTERS)
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(STAMPS)/eco2.hash: $(ECO2)/cones.tcl FORCE | $(ECO1)/gds/psync.gds
	$(call stamp,$(PNR_VERSION) $(STREAM_VERSION),$(ECO1_RESULTS)/6_final.def $(ECO2)/cones.tcl flow/eco_patch.tcl)

eco2-layout: $(ECO2)/gds/psync.gds

$(ECO2_RESULTS)/6_final.def: $(STAMPS)/eco2.hash
	rm -rf $(ECO2_FLOW) && mkdir -p $(ECO2_RESULTS)
	cp $(ECO1_RESULTS)/6_final.odb $(ECO2_RESULTS)/eco_start.odb
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/eco_start.sdc
	ECO_PREFIX=eco2 ECO_CONES=$(CURDIR)/$(ECO2)/cones.tcl \
	    $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=6_eco2
	grep -h "^eco:" $(ECO2_FLOW)/logs/ihp-sg13g2/psync/base/6_eco2.log

$(ECO2)/gds/psync.gds: $(ECO2_RESULTS)/6_final.def
	rm -f $(ECO2_RESULTS)/6_*.gds && mkdir -p $(@D)
	$(ECO2_ORFS) do-gds
	cp $(ECO2_RESULTS)/6_final.gds $@

#------------------------------------------------------------------------------
# Hand-off views of the patched layout
#------------------------------------------------------------------------------

ECO2_DEFS     := $(ECO2)/def
ECO2_HANDOFF  := $(ECO2)/handoff
ECO2_ODB      := $(ECO2_RESULTS)/6_final.odb
ECO2_RC        = $(ECO2_HANDOFF)/logs/parasitics
ECO2_VIEWS    := HANDOFF=$(ECO2_HANDOFF) HANDOFF_ODB=$(ECO2_ODB) HANDOFF_GDS=$(ECO2)/gds/psync.gds DEFS=$(ECO2_DEFS)
ECO2_RELEASE  := release/eco2

.PHONY: eco2-handoff eco2-release-views eco2-checks eco2-signoff

eco2-handoff: $(ECO2)/gds/psync.gds
	mkdir -p $(ECO2_DEFS) && cp $(ECO2_RESULTS)/6_final.def $(ECO2_DEFS)/6_final.def
	$(MAKE) --no-print-directory handoff $(ECO2_VIEWS)

eco2-release-views:
	@for file in $(ECO1_LIBS); do \
	    test -s $(ECO2_HANDOFF)/$$file || { echo "eco2-release-views: no $(ECO2_HANDOFF)/$$file"; exit 1; }; \
	done
	mkdir -p $(ECO2_RELEASE)
	cp $(addprefix $(ECO2_HANDOFF)/,$(ECO1_LIBS)) $(ECO2_RELEASE)/

#------------------------------------------------------------------------------
# Project checks on the patched layout and RTL
#------------------------------------------------------------------------------

eco2-checks:
	status=0; \
	$(MAKE) --no-print-directory check-scan SCAN_ODB=$(ECO2_ODB) SCAN_DIR=$(CHECKS)/eco2-scan || status=1; \
	$(MAKE) --no-print-directory check-xprop XPROP_RTL="$(ECO2_RTL)" XPROP_DIR=$(CHECKS)/eco2-xprop || status=1; \
	$(MAKE) --no-print-directory check-clock CLOCK_ODB=$(ECO2_ODB) CLOCK_SPEF=$(ECO2_RC).spef CHECKS=$(CHECKS)/eco2 || status=1; \
	$(MAKE) --no-print-directory check-views $(ECO2_VIEWS) VIEWS=$(ECO2_HANDOFF) VIEWS_CHECK=$(CHECKS)/eco2-views || status=1; \
	exit $$status

#------------------------------------------------------------------------------
# Sign-off of the patched layout
#------------------------------------------------------------------------------

ECO2_CONFIG := signoff/psync_eco2.toml
ECO2_OUT    ?= build/signoff/eco2

eco2-signoff: eco2-source eco2-handoff
	signoff run $(ECO2_CONFIG) -j $(THREADS) --out $(ECO2_OUT); verdict=$$?; \
	$(MAKE) --no-print-directory eco2-checks; checks=$$?; \
	test $$verdict -eq 0 && test $$checks -eq 0

#------------------------------------------------------------------------------
# Pictures of the change
#------------------------------------------------------------------------------

.PHONY: eco2-pictures

eco2-pictures: $(ECO2)/pictures/eco.png $(ECO2)/pictures/eco_zoom.png

$(ECO2)/pictures/%.png: $(ECO2_RESULTS)/6_final.def
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_VIEW=$* PICTURE_CHANGES=$(ECO2_REPORTS)/eco_changes.txt \
	    QT_QPA_PLATFORM=offscreen $(PICTURE_CMD) -gui scripts/save_picture.tcl \
	    > $(@:.png=.log) 2>&1 || { tail -n 20 $(@:.png=.log); exit 1; }
