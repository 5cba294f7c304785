# ==============================================================================
# eco.mk : revision 2, a metal-only change of the 125 MHz part
# ==============================================================================

# The sources of release 1.4 stay as they are. Revision 2's changes to the
# RTL, the reference model, the vector generator and the testbench are the
# patch below, which is applied to a copy of those sources.

ECO_PATCH   ?= eco/revision2.patch
ECO_DIR     ?= build/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_SOURCES  = rtl tb model tests design.json design_125.json

.PHONY: eco-src

# A patch that does not apply exactly, without fuzz or offset, stops the copy.
eco-src: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(ECO_PATCH) $(shell find $(ECO_SOURCES) -type f) scripts/eco_design.py
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	patch -p1 --batch --forward --fuzz=0 -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_DIR)/patch.log 2>&1 || \
	    { cat $(ECO_DIR)/patch.log; echo "eco-src: $(ECO_PATCH) does not apply"; exit 1; }
	@if grep -q "offset\|fuzz" $(ECO_DIR)/patch.log; then cat $(ECO_DIR)/patch.log; \
	    echo "eco-src: $(ECO_PATCH) applies only with an offset or fuzz"; exit 1; fi
	python3 scripts/eco_design.py --design $(ECO_SRC)/design_125.json --folder $(ECO_SRC) \
	    --plusarg +cases=$(ECO_SRC)/tests/cases --out $@
	python3 scripts/eco_design.py --design $(ECO_SRC)/design.json --folder $(ECO_SRC) \
	    --plusarg +cases=$(ECO_SRC)/tests/cases --out $(ECO_DIR)/design_115.json

# ------------------------------------------------------------------------------
# Reference netlist: the patched RTL, synthesized as release 1.4 was
# ------------------------------------------------------------------------------

ECO_LOGS    = $(ECO_DIR)/logs
ECO_REPORTS = $(ECO_DIR)/reports

.PHONY: eco-synth

eco-synth: $(ECO_DIR)/1_synth.v

# The design description of the patched copy names its RTL files.
# Synthesis reruns when the patched RTL changes, not on a change of the
# bench or the model alone.
$(ECO_DIR)/stamps/synth: $(ECO_DIR)/design.json FORCE
	$(call stamp,$(filter-out -I%,$(shell python3 flow/design_files.py $(ECO_DIR)/design.json)) \
	    tools/synth.tcl $(SDC_FILES) -BUTTERFLIES=$(BUTTERFLIES))

$(ECO_DIR)/1_synth.v: DESIGN_JSON = $(ECO_DIR)/design.json
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/stamps/synth
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(call synthesize,$@,$(FLOW_SDC),$(BUTTERFLIES),$(ECO_REPORTS)/synth_cells.txt,$(ECO_LOGS)/1_synth.log)
	@$(call synth_summary,$(ECO_LOGS)/1_synth.log)

# ------------------------------------------------------------------------------
# The change found: cones of the patched netlist against the routed one
# ------------------------------------------------------------------------------

# The routed netlist of release 1.4 and the patched RTL's netlist, written
# flat, are evaluated on the same random leaf values. The registers whose
# next state differs must be exactly the three read data bits that STATUS
# and ID change; for each, the plan gives one pin edit that gives the
# patched next state.
ECO_LIBERTY    = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_CHANGED    = 'u_registers.read_data[0]$$_DFFE_PN0P_' 'u_registers.read_data[1]$$_DFFE_PN0P_' \
                 'u_registers.read_data[8]$$_DFFE_PN0P_'
ECO_CONE_ARGS  = --liberty $(ECO_LIBERTY) --hold scan_en=0 test_mode=0 --ignore 'spare_*' 'scan_out*'
ECO_TECH_LEF   = $(PLATFORM_DIR)/lef/sg13g2_tech.lef

# Masks that the change leaves as they are: the supply grid's layers, and
# Metal5 and Via4 below them.
ECO_FROZEN_LAYERS = Metal5 Via4 TopVia1 TopMetal1 TopVia2 TopMetal2

.PHONY: eco-plan eco-layout eco-gds eco-cones eco-cones-bad eco-masks eco-picture eco

$(ECO_DIR)/1_synth_flat.v: $(ECO_DIR)/1_synth.v scripts/flat_netlist.tcl
	$(call layout_check,scripts/flat_netlist.tcl,$(ECO_LOGS)/1_synth_flat.log,$(LAYOUT_TIMEOUT_S), \
	    NETLIST_IN=$< NETLIST_OUT=$@)

$(ECO_DIR)/frozen_nets.txt: $(FLOW_DIR)/8_final.def scripts/eco_hold.py
	python3 scripts/eco_hold.py frozen --base $< --lef $(ECO_TECH_LEF) --frozen $(ECO_FROZEN_LAYERS) --out $@

eco-plan: $(ECO_DIR)/plan.tcl

$(ECO_DIR)/plan.tcl: $(ECO_DIR)/1_synth_flat.v $(FLOW_DIR)/8_final.v $(ECO_DIR)/frozen_nets.txt \
                     scripts/eco_plan.py scripts/eco_cones.py
	python3 scripts/eco_plan.py --routed $(FLOW_DIR)/8_final.v --patched $(ECO_DIR)/1_synth_flat.v \
	    $(ECO_CONE_ARGS) --expect $(ECO_CHANGED) --frozen-nets $(ECO_DIR)/frozen_nets.txt \
	    --out $(ECO_DIR)/plan.json --tcl $@ > $(ECO_LOGS)/plan.log 2>&1 || { cat $(ECO_LOGS)/plan.log; exit 1; }
	@cat $(ECO_LOGS)/plan.log

# ------------------------------------------------------------------------------
# The change on the routed database of release 1.4
# ------------------------------------------------------------------------------

# Spares joined by the plan, then the changed nets routed on Metal1 to
# Metal4 with every other net held, spliced into the DEF, and the final
# database, netlist and parasitics written from it.
eco-layout: $(ECO_DIR)/8_eco.odb

$(ECO_DIR)/8_eco_connect.def: $(FLOW_DIR)/8_final.odb $(ECO_DIR)/plan.tcl eco/eco_connect.tcl $(COMMON_TCL)
	$(call layout,eco/eco_connect.tcl,$(ECO_LOGS)/8_eco_connect.log,REPORTS=$(ECO_REPORTS) \
	    ECO_START=$(FLOW_DIR)/8_final.odb ECO_PLAN=$(ECO_DIR)/plan.tcl ECO_OUTPUT=$(ECO_DIR)/8_eco_connect)
	@grep "^eco:" $(ECO_LOGS)/8_eco_connect.log

$(ECO_DIR)/8_eco_hold.def: $(ECO_DIR)/8_eco_connect.def scripts/eco_hold.py
	python3 scripts/eco_hold.py hold --base $< --changes $(ECO_DIR)/8_eco_connect.changes \
	    --frozen $(ECO_FROZEN_LAYERS) --lef $(ECO_TECH_LEF) --plan $(ECO_DIR)/8_eco_hold.json --out $@

$(ECO_DIR)/8_eco_route.def: $(ECO_DIR)/8_eco_hold.def eco/eco_route.tcl $(COMMON_TCL)
	$(call layout,eco/eco_route.tcl,$(ECO_LOGS)/8_eco_route.log,REPORTS=$(ECO_REPORTS) \
	    ECO_HOLD_DEF=$< ECO_OUTPUT=$(ECO_DIR)/8_eco_route)
	@grep "^eco_route:" $(ECO_LOGS)/8_eco_route.log

$(ECO_DIR)/8_eco.def: $(ECO_DIR)/8_eco_route.def
	python3 scripts/eco_hold.py splice --base $(ECO_DIR)/8_eco_connect.def --plan $(ECO_DIR)/8_eco_hold.json \
	    --routed $< --out $@

$(ECO_DIR)/8_eco.odb: $(ECO_DIR)/8_eco.def eco/eco_final.tcl $(COMMON_TCL)
	$(call layout,eco/eco_final.tcl,$(ECO_LOGS)/8_eco_final.log,REPORTS=$(ECO_REPORTS) \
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

# The changed layout's netlist against the patched RTL's: no cone may differ.
# The bad input is release 1.4's own netlist, whose three changed registers
# must differ.
eco-cones: $(ECO_DIR)/8_eco.odb $(ECO_DIR)/1_synth_flat.v
	python3 scripts/eco_cones.py --reference $(ECO_DIR)/1_synth_flat.v --candidate $(ECO_DIR)/8_eco.v \
	    $(ECO_CONE_ARGS) --expect

eco-cones-bad: $(ECO_DIR)/1_synth_flat.v
	@$(call expect_fault,python3 scripts/eco_cones.py --reference $(ECO_DIR)/1_synth_flat.v \
	    --candidate $(FLOW_DIR)/8_final.v $(ECO_CONE_ARGS) --expect,$(ECO_LOGS)/cones_bad.log,eco-cones, \
	    differs reg:u_registers.read_data\[8\])

# The masks whose shapes differ from release 1.4's GDS, layer by layer. The
# frozen layers must not differ.
eco-masks: $(ECO_DIR)/8_eco.gds $(FLOW_DIR)/8_final.gds
	$(KLAYOUT_PYTHON) scripts/gds_diff.py --before $(FLOW_DIR)/8_final.gds --after $(ECO_DIR)/8_eco.gds \
	    --layers $(PLATFORM_DIR)/sg13g2.lyp --out $(ECO_REPORTS)/gds_diff.txt \
	    --expect-unchanged $(ECO_FROZEN_LAYERS) | grep -v " same$$"

eco: eco-gds eco-cones eco-cones-bad

# ------------------------------------------------------------------------------
# Sign-off of revision 2
# ------------------------------------------------------------------------------

# Both configurations judge the changed layout: the 125 MHz part's limits
# and the 115 MHz ones; make -j2 runs them side by side. The own checks then
# run on the changed database at 125 MHz, the reset path on the sign-off's
# slow parasitics of the changed layout alone, and the spare check with the
# list of the spares that the change took.
ECO_TOML                ?= signoff/matadi_125_eco.toml
ECO_115_TOML            ?= signoff/matadi_eco.toml
ECO_SIGNOFF_DIR         ?= build/signoff_eco
ECO_115_SIGNOFF_DIR     ?= build/signoff_eco_115
ECO_CHECKS_DIR          ?= build/eco_checks
ECO_HANDOFF_DIR         ?= build/handoff_eco

.PHONY: eco-signoff eco-signoff-grade eco-signoff-115 eco-own-checks eco-handoff

eco-signoff-grade: $(ECO_DIR)/8_eco.gds $(ECO_DIR)/1_synth.v
	$(call signoff_full,$(ECO_TOML),$(ECO_SIGNOFF_DIR),$(ECO_LOGS)/signoff.log)

eco-signoff-115: $(ECO_DIR)/8_eco.gds $(ECO_DIR)/1_synth.v
	$(call signoff_full,$(ECO_115_TOML),$(ECO_115_SIGNOFF_DIR),$(ECO_LOGS)/signoff_115.log)

eco-signoff: eco-signoff-grade eco-signoff-115
	$(MAKE) eco-own-checks
	$(MAKE) ir-report SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) IR_PICTURE_DIR=$(ECO_SIGNOFF_DIR)/ir_pictures

eco-own-checks: $(ECO_DIR)/8_eco.odb
	$(MAKE) own-checks PLACED_ODB=$(ECO_DIR)/8_eco.odb CHECK_DEF=$(ECO_DIR)/8_eco.def CHECKS_DIR=$(ECO_CHECKS_DIR) \
	    DESIGN_JSON=$(ECO_DIR)/design.json SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) RESET_PATH_SIGNOFF_ONLY=1
	$(MAKE) spares_used spares_used-bad SPARE_DEF=$(ECO_DIR)/8_eco.def SPARE_USED=$(ECO_DIR)/8_eco_connect.spares \
	    CHECKS_DIR=$(ECO_CHECKS_DIR)
	$(MAKE) eco-cones eco-cones-bad eco-masks

# Hand-off views of revision 2, with the SPEF judged against the sign-off's
# parasitics of the changed layout.
eco-handoff: $(ECO_DIR)/8_eco.gds
	$(MAKE) handoff HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_ODB=$(ECO_DIR)/8_eco.odb HANDOFF_GDS=$(ECO_DIR)/8_eco.gds \
	    SPEF_DEF=$(ECO_DIR)/8_eco.def SIGNOFF_DIR=$(ECO_SIGNOFF_DIR)

# ------------------------------------------------------------------------------
# Picture and summary of the change
# ------------------------------------------------------------------------------

# The new wiring in blue and the spares taken in red over the macros, the
# spare clusters in grey, and in orange the gcells whose edges overflowed in
# the global route of run 42; the summary says where that overflow lay and
# which new wires cross it.
eco-picture: $(ECO_DIR)/eco_map.png

$(ECO_DIR)/eco_map.png: $(ECO_DIR)/8_eco.odb scripts/eco_map.py
	python3 scripts/eco_map.py --start $(FLOW_DIR)/8_final.def --changed $(ECO_DIR)/8_eco.def \
	    --spares $(ECO_DIR)/8_eco_connect.spares --overflow $(REPORTS)/congestion_6_grt.rpt --lef $(MACRO_LEFS) \
	    --out $@ --summary $(ECO_REPORTS)/eco_map.txt

eco: eco-picture

# ------------------------------------------------------------------------------
# Paths of the change
# ------------------------------------------------------------------------------

# The worst path through the output of each spare that the change took, in
# each mode, with the parasitics of the change's full sign-off run: setup at
# slow, hold at fast. A report for the run record; sign-off judges the slack.
ECO_PATHS_DIR ?= build/eco_paths
ECO_THROUGH    = $(shell awk '!/^\#/ && $$2 !~ /tie/ { print $$1 "/" ($$2 ~ /nor|nand|inv/ ? "Y" : "X") }' \
                 $(ECO_DIR)/8_eco_connect.spares 2>/dev/null)

.PHONY: eco-paths

eco-paths: $(ECO_DIR)/8_eco.odb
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

# The IR load of revision 2 at the typical corner, for comparison with the
# slow corner's figure of its sign-off.
.PHONY: eco-ir-typical

eco-ir-typical: $(ECO_DIR)/8_eco.gds
	$(MAKE) ir-typical SIGNOFF_TOML=$(ECO_TOML) IR_LIMITS_TOML=signoff/matadi_125.limits.toml IR_CLOCK_MHZ=125 \
	    IR_TYPICAL_DIR=build/ir_typical_eco
