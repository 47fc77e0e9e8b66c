# =============================================================================
# tools.mk : tool commands, versions, threads and pinning
# =============================================================================
# Heavy steps run on a fixed set of cores with a fixed thread count, so that
# runs side by side do not oversubscribe the machine.
THREADS ?= 8
CPUS    ?= 0-7
PIN     = taskset -c $(CPUS)

# -----------------------------------------------------------------------------
# Tools by step
# -----------------------------------------------------------------------------
# synthesis: gatesyn with the generic script; $(1) is the log
SYNTH_RUN = SYNTH_THREADS=$(THREADS) $(PIN) gatesyn tools/synth.tcl > $(1) 2>&1

# layout: laypnr runs the OpenROAD Tcl of flow/; $(1) script, $(2) log
LAYOUT_RUN = $(PIN) laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# checks and pictures on DEF: OpenROAD; $(1) script, $(2) log
VIEW_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init -threads 1 $(1) > $(2) 2>&1

# A layout log line that tells of a constraint that matches nothing
UNMATCHED_CONSTRAINTS = grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)'

# sign-off
SIGNOFF = signoff

TOOL_VERSIONS = gatesyn --version; laypnr --version; eqcheck --version; openroad -version; signoff --version
