#==============================================================================
# tools.mk  tool names and command lines
#==============================================================================

# Synthesis: gatesyn SCRIPT OUT_DIR SDC RTL_FILES...
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_CMD      = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# Place and route: the flow's stages run in laypnr
OPENROAD_EXE := $(shell command -v laypnr)
PNR_CMD       = $(OPENROAD_EXE) -exit -no_splash
PNR_VERSION  := $(shell $(OPENROAD_EXE) -version 2>/dev/null)

# The tree builder's own skew bound, without which it spends skew on timing.
# The flow's clock tree settings add it to CTS_ARGS.
export PNR_CTS_OPTIONS := -max_skew 0.30

# Simulation
SIM          := poppy
SIM_CMD       = $(SIM) sim

# Equivalence: eqcheck runs the job file in its own folder
EQCHECK      := eqcheck
EQUIV_JOB    := tools/eqcheck.yaml
EQUIV_CMD     = $(EQCHECK) --config

# Equivalence reference of the RTL, without the scan outputs that only the
# netlist drives
EQUIV_LIBS    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_REF_CMD = $(SYNTH) ref --top psync --remove-port scan_out $(addprefix --lib ,$(EQUIV_LIBS))

#------------------------------------------------------------------------------
# Project checks
#------------------------------------------------------------------------------

# Four-state simulation of a check's bench: $(call CHECK_SIM_CMD,TOP). The
# kit's cell models run without their timing, and its SRAM models in their
# functional form. Zero-delay flops behind a clock tree keep register
# behaviour here (a bit passed ten buffers of skew intact, where Icarus
# dropped it), so a routed netlist needs no cell delays.
CHECK_SIM_CMD = $(SIM) sim +define+FUNCTIONAL -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --top $(1)

# Every signal of a run, arrays too, into a VCD file: $(call SIM_TRACE,FILE)
SIM_TRACE = -vcd $(1) +vcd_arrays
