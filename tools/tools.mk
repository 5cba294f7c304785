# ==============================================================================
# tools.mk : tool invocations of the flow
# ==============================================================================

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
OPENROAD ?= openroad
SIGNOFF  ?= signoff
EQCHECK  ?= eqcheck
CONVERT  ?= convert

# ------------------------------------------------------------------------------
# Synthesis: netlist, constraints, BUTTERFLIES, cell report, log
# ------------------------------------------------------------------------------

synthesize = $(GATESYN) tools/synth.tcl netlist=$(1) sdc=$(2) butterflies=$(3) threads=$(THREADS) \
             stat=$(4) $(RTL_SOURCES) > $(5) 2>&1

# Timing summary of synthesis logs: cells, registers, area and the estimated
# miss of the clock, one line a log.
synth_summary = grep -H "FLOW-040" $(1)

# ------------------------------------------------------------------------------
# Layout stage: script, log, extra environment
# ------------------------------------------------------------------------------

layout = LAYOUT_HOOKS=tools/layout_hooks.tcl RESULTS=$(FLOW_DIR) REPORTS=$(REPORTS) NETLIST=$(FLOW_DIR)/1_synth.v SDC=$(FLOW_SDC) $(3) \
         $(LAYPNR) -exit $(1) > $(2) 2>&1

# ------------------------------------------------------------------------------
# Picture: DEF, image, um per pixel, log, width in pixels
# ------------------------------------------------------------------------------

# openroad draws no cell smaller than a pixel, so the picture is drawn fine
# and then scaled down by ImageMagick to a size fit for the repository.
picture = QT_QPA_PLATFORM=offscreen DEF=$(1) IMAGE=$(2) RESOLUTION=$(3) \
          $(OPENROAD) -exit -no_init flow/picture.tcl > $(4) 2>&1 && \
          $(CONVERT) $(2) -resize $(5)x -colors 32 $(2)

# ------------------------------------------------------------------------------
# Sign-off before routing: configuration, DEF, output folder, log
# ------------------------------------------------------------------------------

signoff_early = $(SIGNOFF) run $(1) --early $(2) --out $(3) > $(4) 2>&1

# ------------------------------------------------------------------------------
# Sign-off of the final layout: configuration, [groups,] output folder, log.
# SIGNOFF_ARGS passes options to the full runs, such as --record or -j.
# ------------------------------------------------------------------------------

SIGNOFF_ARGS  ?=
signoff_full   = $(SIGNOFF) run $(1) $(SIGNOFF_ARGS) --out $(2) > $(3) 2>&1
signoff_groups = $(SIGNOFF) run $(1) --only $(2) --out $(3) > $(4) 2>&1

# ------------------------------------------------------------------------------
# Equivalence: working folder, netlist in its folder in/
# ------------------------------------------------------------------------------

equivalence = python3 tools/equivalence.py --gatesyn $(GATESYN) --eqcheck $(EQCHECK) \
              --design $(DESIGN_JSON) --job tools/equivalence.yaml.in \
              --kit $(PDK_ROOT)/ihp-sg13g2/libs.ref --folder $(1) --netlist $(2) \
              --butterflies $(BUTTERFLIES) --threads $(EQUIVALENCE_THREADS) \
              --wall $(EQUIVALENCE_WALL_S)

# ------------------------------------------------------------------------------
# Simulation checks: four states, the kit's models without timing
# ------------------------------------------------------------------------------

POPPY ?= poppy

# File list, top, plusargs, log, time-out in seconds
simulate = timeout $(5) $(POPPY) sim --threads $(CHECK_THREADS) -nospecify -DFUNCTIONAL \
           -f $(1) --top $(2) $(3) > $(4) 2>&1

# The same with the activity of one scope written as SAIF, from a start time
# in the simulator's ticks, the finest precision of the sources (1 ps here),
# to the end of the run. The file holds the nets of that scope only.
# File list, top, plusargs, log, time-out in seconds, SAIF file, scope, start
simulate_activity = timeout $(5) $(POPPY) sim --threads $(CHECK_THREADS) -nospecify -DFUNCTIONAL \
                    -f $(1) --top $(2) --activity $(6) --activity-scope $(7) --activity-from $(8) \
                    $(3) > $(4) 2>&1

# ------------------------------------------------------------------------------
# Layout checks: a script on a given database
# ------------------------------------------------------------------------------

# Script, log, time-out in seconds, extra environment
layout_check = LAYOUT_HOOKS=tools/layout_hooks.tcl $(4) timeout $(3) $(LAYPNR) -exit $(1) > $(2) 2>&1
