#==============================================================================
# releases.mk  earlier releases rebuilt from their own commits
#==============================================================================

# make rebuild-v2.0 clones the release commit into build/releases/v2.0 and
# runs that commit's own targets there, with its own scripts, constraints and
# sign-off configurations. A clone that is already at the commit and clean is
# reused, so that its stages restart from their input hashes.

RELEASES        := v1.0 v1.1 v1.2 v2.0 v3.0
RELEASE_ROOT    := build/releases
RELEASE_TARGETS := $(RELEASES:%=rebuild-%)

#------------------------------------------------------------------------------
# Release commits and targets
#------------------------------------------------------------------------------

# Commits as the release run records name them
RELEASE_COMMIT_v1.0 := 5d6327b7bf1b990ca052c38c266f15c0fcf76f29
RELEASE_COMMIT_v1.1 := 66ea3ed539aa1decb66ab33765d6ab0a45de1553
RELEASE_COMMIT_v1.2 := 873a1e536b233391415f7fac9bb68696c033ea62
RELEASE_COMMIT_v2.0 := 5d11089e13e7e1959f7a3c68dae34911785b64c7
RELEASE_COMMIT_v3.0 := 09c68d280475f33894773d904e0820a892ed7662

# The layout target of each release, then the target that signs it off
RELEASE_LAYOUT_v1.0  := final
RELEASE_LAYOUT_v1.1  := eco1-layout
RELEASE_LAYOUT_v1.2  := eco2-layout
RELEASE_LAYOUT_v2.0  := final eco-metal
RELEASE_LAYOUT_v3.0  := final eco-metal
RELEASE_SIGNOFF_v1.0 := signoff
RELEASE_SIGNOFF_v1.1 := eco1-signoff
RELEASE_SIGNOFF_v1.2 := eco2-signoff
RELEASE_SIGNOFF_v2.0 := signoff
RELEASE_SIGNOFF_v3.0 := signoff

# Release 2.0's own targets write into two folders that only an earlier
# step of a parallel build makes: its signoff target puts the metal run's log
# under build/signoff, and its eco-metal target, when it runs after final
# alone, writes the cones of the changed registers into build/metal before
# the scratch base makes it. Both folders are made in the release tree before
# its layout target starts. Release 3.0 makes the first itself, and its
# eco-metal target has the same order as 2.0's, so it gets the second. The
# release's files stay as they are.
RELEASE_FOLDERS_v2.0 := build/signoff build/metal
RELEASE_FOLDERS_v3.0 := build/metal

# Final DEFs as path:sha256, each as its release run built it. A release
# build repeats its own and those of the releases below it.
RELEASE_DEF_v1.0  := build/flow/def/6_final.def:1db6d24ccf0280724d291ab5ceae73cc933e6adcb3220d4164401263209b1586
RELEASE_DEF_v1.1  := build/eco1/flow/results/ihp-sg13g2/psync/base/6_final.def:989b26a391e59563c8dd39b9fc6f348b51b5875ab222f925cda93341fa649e0b
RELEASE_DEF_v1.2  := build/eco2/flow/results/ihp-sg13g2/psync/base/6_final.def:6794be65876b586f404216b5abf5f92652b844ef83d70b1213997334a61fe989
RELEASE_DEFS_v1.0 := $(RELEASE_DEF_v1.0)
RELEASE_DEFS_v1.1 := $(RELEASE_DEF_v1.0) $(RELEASE_DEF_v1.1)
RELEASE_DEFS_v1.2 := $(RELEASE_DEF_v1.0) $(RELEASE_DEF_v1.1) $(RELEASE_DEF_v1.2)
RELEASE_DEFS_v2.0 := build/flow/def/6_final.def:5058e064e507884edac118a77b202eab6b89b1ea7fb70928af1e60a97e678334 \
                     build/metal/base/results/ihp-sg13g2/psync/metal/6_final.def:d1222cca9e2f86ca97bf8ed8f3e36888c9b305a2c19cb74aa106125463117215
RELEASE_DEFS_v3.0 := build/flow/def/6_final.def:719ccbf4ea533f4e050f17ded248b3ff0750106a8060f5f570a860442b1b63e6 \
                     build/metal/base/results/ihp-sg13g2/psync/metal/6_final.def:6ae12966b780e804318f03e34b684fbbbad6cb7578b4c81ab581a55fedd8181e

#------------------------------------------------------------------------------
# Threads and environment
#------------------------------------------------------------------------------

# The router's results depend on its thread count, and the releases were
# routed with 8, so only that count repeats their layouts. Sign-off and the
# project's checks do not depend on it.
RELEASE_LAYOUT_THREADS  := 8
RELEASE_SIGNOFF_THREADS ?= 4

# The flow reads many of its settings from the environment, and make puts
# into it the variables of the command line and those that this tree's
# makefiles export. These are taken out before the release's make starts,
# together with make's own, and only what came from the shell stays.
RELEASE_FILE_EXPORTS = $(shell sed -n 's/^export \([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' $(MAKEFILE_LIST))
RELEASE_LINE_NAMES   = $(foreach name,$(.VARIABLES),$(if $(filter command,$(firstword $(origin $(name)))),$(name)))
RELEASE_EXPORTS      = $(sort $(RELEASE_LINE_NAMES) $(foreach name,$(RELEASE_FILE_EXPORTS), \
                           $(if $(filter file override,$(origin $(name))),$(name))))
RELEASE_MAKE         = env $(addprefix -u ,MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES $(RELEASE_EXPORTS)) \
                       $(MAKE) --no-print-directory -C

#------------------------------------------------------------------------------
# Rebuild of one release
#------------------------------------------------------------------------------

.PHONY: $(RELEASE_TARGETS) release-defs

$(RELEASE_TARGETS): rebuild-%:
	@tree=$(RELEASE_ROOT)/$*; \
	if test -d $$tree/.git && test "$$(git -C $$tree rev-parse HEAD)" = $(RELEASE_COMMIT_$*) \
	        && test -z "$$(git -C $$tree status --porcelain)"; then \
	    echo "rebuild-$*: reusing $$tree at $(RELEASE_COMMIT_$*)"; \
	else \
	    rm -rf $$tree && mkdir -p $(RELEASE_ROOT) \
	    && git clone --quiet --no-checkout . $$tree \
	    && git -C $$tree checkout --quiet --detach $(RELEASE_COMMIT_$*) || exit 1; \
	fi
	$(if $(RELEASE_FOLDERS_$*),mkdir -p $(addprefix $(RELEASE_ROOT)/$*/,$(RELEASE_FOLDERS_$*)))
	$(RELEASE_MAKE) $(RELEASE_ROOT)/$* $(RELEASE_LAYOUT_$*) THREADS=$(RELEASE_LAYOUT_THREADS)
	$(MAKE) --no-print-directory release-defs RELEASE_TREE=$(RELEASE_ROOT)/$* RELEASE_DEFS="$(RELEASE_DEFS_$*)"
	$(RELEASE_MAKE) $(RELEASE_ROOT)/$* $(RELEASE_SIGNOFF_$*) THREADS=$(RELEASE_SIGNOFF_THREADS)

# Each final DEF of a release tree against its recorded hash
release-defs:
	@status=0; \
	for entry in $(RELEASE_DEFS); do \
	    file=$(RELEASE_TREE)/$${entry%%:*}; expected=$${entry##*:}; \
	    if test -f $$file; then actual=$$(sha256sum < $$file | cut -d' ' -f1); else actual=missing; fi; \
	    if test "$$actual" = "$$expected"; then verdict=EQUAL; else verdict=DIFFERENT; status=1; fi; \
	    echo "$$verdict  $$file  $$actual"; \
	done; \
	test -n "$(RELEASE_DEFS)" && exit $$status
