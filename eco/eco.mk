# ==============================================================================
# eco.mk : metal-only change of the routed layout from spare cells
# ==============================================================================

# A change is made on the routed layout of ECO_BASE_DIR, which stays as it
# is. Its logic is given by a reference netlist, by default the RTL of
# ECO_DESIGN_JSON synthesized as the flow synthesizes, and by the registers
# whose next state it changes (ECO_EXPECT, each name quoted for the shell
# with $$ for every $).

ECO_DIR         ?= build/eco
ECO_BASE_DIR    ?= $(FLOW_DIR)
ECO_DESIGN_JSON ?= $(DESIGN_JSON)
ECO_REFERENCE   ?= $(ECO_DIR)/1_synth_flat.v
ECO_EXPECT      ?=

ECO_LOGS        = $(ECO_DIR)/logs
ECO_REPORTS     = $(ECO_DIR)/reports
ECO_BASE        = $(ECO_DIR)/base
ECO_DESIGN     := $(ECO_DESIGN_JSON)

# ------------------------------------------------------------------------------
# The routed layout, copied once
# ------------------------------------------------------------------------------

# The change must start from the layout as it was released. Each file is
# copied when first needed and never rebuilt from here, so that neither a
# flow run beside the change nor an edit of the flow's sources can replace
# it. A missing file stops the change.
$(ECO_BASE)/%:
	@test -f $(ECO_BASE_DIR)/$* || { echo "eco: FAIL no $(ECO_BASE_DIR)/$*"; exit 1; }
	@mkdir -p $(dir $@)
	cp $(ECO_BASE_DIR)/$* $@

# ------------------------------------------------------------------------------
# Reference netlist: the change's RTL, synthesized as the flow's
# ------------------------------------------------------------------------------

.PHONY: eco-synth

eco-synth: $(ECO_DIR)/1_synth.v

# Synthesis reruns when the description or the RTL that it names changes.
$(ECO_DIR)/stamps/synth: $(ECO_DESIGN) FORCE
	$(call stamp,$(ECO_DESIGN) $(filter-out -I%,$(shell python3 flow/design_files.py $(ECO_DESIGN))) \
	    tools/synth.tcl $(SDC_FILES) -BUTTERFLIES=$(BUTTERFLIES))

$(ECO_DIR)/1_synth.v: DESIGN_JSON = $(ECO_DESIGN)
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/stamps/synth
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(call synthesize,$@,$(FLOW_SDC),$(BUTTERFLIES),$(ECO_REPORTS)/synth_cells.txt,$(ECO_LOGS)/1_synth.log)
	@$(call synth_summary,$(ECO_LOGS)/1_synth.log)

$(ECO_DIR)/1_synth_flat.v: $(ECO_DIR)/1_synth.v scripts/flat_netlist.tcl
	$(call layout_check,scripts/flat_netlist.tcl,$(ECO_LOGS)/1_synth_flat.log,$(LAYOUT_TIMEOUT_S), \
	    NETLIST_IN=$< NETLIST_OUT=$@)

# ------------------------------------------------------------------------------
# The change found: cones of the reference against the routed netlist
# ------------------------------------------------------------------------------

# The routed netlist and the reference, written flat, are evaluated on the
# same random leaf values. The registers whose next state differs must be
# exactly those of ECO_EXPECT, and for each the plan gives one pin edit that
# gives the reference's next state.
ECO_LIBERTY    = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_CONE_ARGS  = --liberty $(ECO_LIBERTY) --hold scan_en=0 test_mode=0 --ignore 'spare_*' 'scan_out*'
ECO_TECH_LEF   = $(PLATFORM_DIR)/lef/sg13g2_tech.lef

# Masks that a change leaves as they are: the supply grid's layers, and
# Metal5 and Via4 below them.
ECO_FROZEN_LAYERS = Metal5 Via4 TopVia1 TopMetal1 TopVia2 TopMetal2

.PHONY: eco-plan eco-layout eco-gds eco-cones eco-cones-bad eco-masks eco-spares eco-picture eco

$(ECO_DIR)/frozen_nets.txt: $(ECO_BASE)/8_final.def scripts/eco_hold.py
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	python3 scripts/eco_hold.py frozen --base $< --lef $(ECO_TECH_LEF) --frozen $(ECO_FROZEN_LAYERS) --out $@

eco-plan: $(ECO_DIR)/plan.tcl

$(ECO_DIR)/plan.tcl: $(ECO_REFERENCE) $(ECO_BASE)/8_final.v $(ECO_DIR)/frozen_nets.txt \
                     scripts/eco_plan.py scripts/eco_cones.py
	@test -n "$(strip $(ECO_EXPECT))" || { echo "eco-plan: FAIL ECO_EXPECT names no register"; exit 1; }
	python3 scripts/eco_plan.py --routed $(ECO_BASE)/8_final.v --patched $(ECO_REFERENCE) \
	    $(ECO_CONE_ARGS) --expect $(ECO_EXPECT) --frozen-nets $(ECO_DIR)/frozen_nets.txt \
	    --out $(ECO_DIR)/plan.json --tcl $@ > $(ECO_LOGS)/plan.log 2>&1 || { cat $(ECO_LOGS)/plan.log; exit 1; }
	@cat $(ECO_LOGS)/plan.log

# ------------------------------------------------------------------------------
# The change on the routed database
# ------------------------------------------------------------------------------

# Spares joined by the plan, then the changed nets routed on Metal1 to
# Metal4 with every other net held, spliced into the DEF, and the final
# database, netlist and parasitics written from it. The held copy must keep
# the clock rule's spacing around every clock wire under that rule.
eco-layout: $(ECO_DIR)/8_eco.odb

$(ECO_DIR)/8_eco_connect.def: $(ECO_BASE)/8_final.odb $(ECO_DIR)/plan.tcl eco/eco_connect.tcl $(COMMON_TCL)
	$(call layout,eco/eco_connect.tcl,$(ECO_LOGS)/8_eco_connect.log,RESULTS=$(ECO_DIR) REPORTS=$(ECO_REPORTS) \
	    ECO_START=$< ECO_PLAN=$(ECO_DIR)/plan.tcl ECO_OUTPUT=$(ECO_DIR)/8_eco_connect)
	@grep "^eco:" $(ECO_LOGS)/8_eco_connect.log

$(ECO_DIR)/8_eco_hold.def: $(ECO_DIR)/8_eco_connect.def scripts/eco_hold.py scripts/check_held_ndr.py
	python3 scripts/eco_hold.py hold --base $< --changes $(ECO_DIR)/8_eco_connect.changes \
	    --frozen $(ECO_FROZEN_LAYERS) --lef $(ECO_TECH_LEF) --plan $(ECO_DIR)/8_eco_hold.json --out $@
	python3 scripts/check_held_ndr.py held --base $< --lef $(ECO_TECH_LEF) --held $@ \
	    > $(ECO_REPORTS)/held_ndr.txt 2>&1 || { cat $(ECO_REPORTS)/held_ndr.txt; exit 1; }
	@cat $(ECO_REPORTS)/held_ndr.txt

$(ECO_DIR)/8_eco_route.def: $(ECO_DIR)/8_eco_hold.def eco/eco_route.tcl $(COMMON_TCL)
	$(call layout,eco/eco_route.tcl,$(ECO_LOGS)/8_eco_route.log,RESULTS=$(ECO_DIR) REPORTS=$(ECO_REPORTS) \
	    ECO_HOLD_DEF=$< ECO_OUTPUT=$(ECO_DIR)/8_eco_route)
	@grep "^eco_route:" $(ECO_LOGS)/8_eco_route.log

$(ECO_DIR)/8_eco.def: $(ECO_DIR)/8_eco_route.def
	python3 scripts/eco_hold.py splice --base $(ECO_DIR)/8_eco_connect.def --plan $(ECO_DIR)/8_eco_hold.json \
	    --routed $< --out $@

$(ECO_DIR)/8_eco.odb: $(ECO_DIR)/8_eco.def eco/eco_final.tcl $(COMMON_TCL)
	$(call layout,eco/eco_final.tcl,$(ECO_LOGS)/8_eco_final.log,RESULTS=$(ECO_DIR) REPORTS=$(ECO_REPORTS) \
	    ECO_DEF=$< ECO_OUTPUT=$(ECO_DIR)/8_eco)
	@cat $(ECO_REPORTS)/eco_checks.txt $(ECO_REPORTS)/eco_timing.rpt
	@test "$$(awk '/^router_markers/ { print $$2 }' $(ECO_REPORTS)/eco_checks.txt)" = 0 || \
	    { echo "eco-layout: router markers on the changed layout"; exit 1; }

eco-gds: $(ECO_DIR)/8_eco.gds

$(ECO_DIR)/8_eco.gds: $(ECO_DIR)/8_eco.odb flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_DIR)/8_eco.def --tech $(PLATFORM_DIR)/sg13g2.lyt \
	    --lef $(GDS_LEFS) --gds $(GDS_CELLS) --top matadi --out $@ > $(ECO_LOGS)/8_gds.log 2>&1
	@tail -1 $(ECO_LOGS)/8_gds.log

# ------------------------------------------------------------------------------
# Checks of the change
# ------------------------------------------------------------------------------

# The changed layout's netlist against the reference: no cone may differ.
# The bad input is the routed netlist before the change, whose registers of
# ECO_EXPECT must differ.
eco-cones: $(ECO_DIR)/8_eco.odb $(ECO_REFERENCE)
	python3 scripts/eco_cones.py --reference $(ECO_REFERENCE) --candidate $(ECO_DIR)/8_eco.v \
	    $(ECO_CONE_ARGS) --expect

eco-cones-bad: $(ECO_REFERENCE) $(ECO_BASE)/8_final.v
	@mkdir -p $(ECO_LOGS)
	@$(call expect_fault,python3 scripts/eco_cones.py --reference $(ECO_REFERENCE) \
	    --candidate $(ECO_BASE)/8_final.v $(ECO_CONE_ARGS) --expect,$(ECO_LOGS)/cones_bad.log,eco-cones, \
	    differs reg:)

# The masks whose shapes differ from the GDS before the change, layer by
# layer. The frozen layers must not differ.
eco-masks: $(ECO_DIR)/8_eco.gds $(ECO_BASE)/8_final.gds
	$(KLAYOUT_PYTHON) scripts/gds_diff.py --before $(ECO_BASE)/8_final.gds --after $(ECO_DIR)/8_eco.gds \
	    --layers $(PLATFORM_DIR)/sg13g2.lyp --out $(ECO_REPORTS)/gds_diff.txt \
	    --expect-unchanged $(ECO_FROZEN_LAYERS) | grep -v " same$$"

# The spare check of the changed layout with the list of the spares that the
# change took, and its two bad lists. The channel regions come from the
# floorplan of the same layout.
eco-spares: $(ECO_DIR)/8_eco.odb $(ECO_BASE)/2_floorplan.def
	$(MAKE) spares_used spares_used-bad SPARE_DEF=$(ECO_DIR)/8_eco.def SPARE_USED=$(ECO_DIR)/8_eco_connect.spares \
	    SPARE_REGIONS=$(ECO_BASE)/2_floorplan.def CHECKS_DIR=$(ECO_DIR)/checks

eco: eco-gds eco-cones eco-cones-bad eco-masks eco-spares

# ------------------------------------------------------------------------------
# Picture and summary of the change
# ------------------------------------------------------------------------------

# The new wiring in blue and the spares taken in red over the macros, the
# spare clusters in grey, and in orange the gcells whose edges overflowed in
# the global route of the routed layout; the summary says where that
# overflow lay and which new wires cross it.
eco-picture: $(ECO_DIR)/eco_map.png

$(ECO_DIR)/eco_map.png: $(ECO_DIR)/8_eco.odb $(ECO_BASE)/reports/congestion_6_grt.rpt scripts/eco_map.py
	python3 scripts/eco_map.py --start $(ECO_BASE)/8_final.def --changed $(ECO_DIR)/8_eco.def \
	    --spares $(ECO_DIR)/8_eco_connect.spares --overflow $(ECO_BASE)/reports/congestion_6_grt.rpt --lef $(MACRO_LEFS) \
	    --out $@ --summary $(ECO_REPORTS)/eco_map.txt

eco: eco-picture

# ------------------------------------------------------------------------------
# Paths of the change
# ------------------------------------------------------------------------------

# The worst path through the output of each spare that the change took, in
# each mode, with the parasitics of the change's full sign-off run in
# ECO_SIGNOFF_DIR: setup at slow, hold at fast. A report for the run record;
# sign-off judges the slack.
ECO_SIGNOFF_DIR ?=
ECO_PATHS_DIR   ?= $(ECO_DIR)/paths
ECO_THROUGH      = $(shell awk '!/^\#/ && $$2 !~ /tie/ { print $$1 "/" ($$2 ~ /nor|nand|inv/ ? "Y" : "X") }' \
                   $(ECO_DIR)/8_eco_connect.spares 2>/dev/null)

.PHONY: eco-paths

eco-paths: $(ECO_DIR)/8_eco.odb
	@test -n "$(ECO_SIGNOFF_DIR)" || { echo "eco_paths: FAIL ECO_SIGNOFF_DIR names no sign-off run"; exit 1; }
	@mkdir -p $(ECO_PATHS_DIR)
	@test -n "$(ECO_THROUGH)" || { echo "eco_paths: FAIL no spare outputs in $(ECO_DIR)/8_eco_connect.spares"; exit 1; }
	@status=0; for mode in $(MODES); do for corner in slow fast; do \
	    case $$corner in slow) spef=slow_1p08V_125C;; fast) spef=fast_1p32V_m40C;; esac; \
	    case $$mode in func|bist) sdc=constraints/$${mode}$(GRADE_SUFFIX).sdc;; *) sdc=constraints/$$mode.sdc;; esac; \
	    $(call layout_check,scripts/eco_paths.tcl,$(ECO_PATHS_DIR)/$${mode}_$$corner.log,$(LAYOUT_TIMEOUT_S), \
	        DATABASE=$(ECO_DIR)/8_eco.odb CORNER=$$corner CHECK_SDC=$$sdc THROUGH="$(ECO_THROUGH)" \
	        SPEF=$(ECO_SIGNOFF_DIR)/parasitics/$$spef.spef) || status=1; \
	    grep -h "^eco_paths:" $(ECO_PATHS_DIR)/$${mode}_$$corner.log | sed "s/^eco_paths:/eco_paths: $$mode/"; \
	done; done; exit $$status

# ------------------------------------------------------------------------------
# Clock rule spacing in the held copy
# ------------------------------------------------------------------------------

# The nets nearest the clock wires under the clock tree's non-default rule
# are changed in a held copy of a routed DEF. Every such clock wire of the
# copy must carry the rule's spacing, and the router, routing those nets
# again, must keep it. The bad input is the same copy without the rule's
# blockages, on which both checks must fail. Nothing of it is spliced. The
# DEF is copied first, so that a flow run beside the check cannot replace
# it halfway.
HELD_NDR_DEF     ?= $(FLOW_DIR)/8_final.def
HELD_NDR_DIR     ?= $(ECO_DIR)/held_ndr
HELD_NDR_THREADS ?= 4
HELD_NDR_BASE     = $(HELD_NDR_DIR)/base.def

# Mode, then its own options
held_ndr = python3 scripts/check_held_ndr.py $(1) --base $(HELD_NDR_BASE) --lef $(ECO_TECH_LEF)

# Held copy, output name
held_ndr_route = $(call layout,eco/eco_route.tcl,$(HELD_NDR_DIR)/$(2).log,REPORTS=$(HELD_NDR_DIR)/$(2) \
                 ECO_HOLD_DEF=$(1) ECO_OUTPUT=$(HELD_NDR_DIR)/$(2) THREADS=$(HELD_NDR_THREADS))

.PHONY: eco-held-ndr eco-held-ndr-bad

$(HELD_NDR_BASE): $(HELD_NDR_DEF)
	@mkdir -p $(HELD_NDR_DIR)
	cp $< $@

$(HELD_NDR_DIR)/near.changes: $(HELD_NDR_BASE) scripts/check_held_ndr.py
	$(call held_ndr,near) --frozen $(ECO_FROZEN_LAYERS) --out $@

$(HELD_NDR_DIR)/held.def: $(HELD_NDR_DIR)/near.changes scripts/eco_hold.py
	python3 scripts/eco_hold.py hold --base $(HELD_NDR_BASE) --changes $< --frozen $(ECO_FROZEN_LAYERS) \
	    --lef $(ECO_TECH_LEF) --plan $(HELD_NDR_DIR)/held.json --out $@

eco-held-ndr: $(HELD_NDR_DIR)/held.def
	$(call held_ndr,held) --held $<
	$(call held_ndr_route,$<,route)
	@grep "^eco_route:" $(HELD_NDR_DIR)/route.log
	$(call held_ndr,routed) --routed $(HELD_NDR_DIR)/route.def

eco-held-ndr-bad: $(HELD_NDR_DIR)/held.def
	python3 scripts/check_held_ndr.py plant --held $< --out $(HELD_NDR_DIR)/unspaced.def
	@$(call expect_fault,$(call held_ndr,held) --held $(HELD_NDR_DIR)/unspaced.def, \
	    $(HELD_NDR_DIR)/held_bad.log,eco-held-ndr,FAULT .* has no blockage with spacing)
	$(call held_ndr_route,$(HELD_NDR_DIR)/unspaced.def,route_unspaced)
	@grep "^eco_route:" $(HELD_NDR_DIR)/route_unspaced.log
	@$(call expect_fault,$(call held_ndr,routed) --routed $(HELD_NDR_DIR)/route_unspaced.def, \
	    $(HELD_NDR_DIR)/routed_bad.log,eco-held-ndr,FAIL .* closer than the rule)
