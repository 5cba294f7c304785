# ==============================================================================
# eco.mk : release 1.2, the queue's fullness judged after the same edge's release
# ==============================================================================

# The frozen sources of release 1.1 stay as they are. The ECO's changes to the
# RTL, the reference model, the bench, its vectors and the description are
# the patch below, which is applied to a copy of those sources.

ECO_PATCH  ?= eco/queue_push.patch
ECO_DIR    ?= build/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_SOURCES = rtl tb model tests doc design.json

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
	python3 scripts/eco_design.py --design $(ECO_SRC)/design.json --folder $(ECO_SRC) \
	    --plusarg +cases=$(ECO_SRC)/tests/cases --out $@

# ------------------------------------------------------------------------------
# Reference netlist: the patched RTL, synthesized as release 1.1 was
# ------------------------------------------------------------------------------

ECO_LOGS    = $(ECO_DIR)/logs
ECO_REPORTS = $(ECO_DIR)/reports

.PHONY: eco eco-synth eco-layout eco-gds eco-signoff eco-own-checks eco-picture eco-paths

eco: eco-gds eco-picture

eco-synth: $(ECO_DIR)/1_synth.v

# The design description of the patched copy names its RTL files.
$(ECO_DIR)/1_synth.v: DESIGN_JSON = $(ECO_DIR)/design.json
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/design.json tools/synth.tcl $(SDC_FILES)
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(call synthesize,$@,$(FLOW_SDC),$(BUTTERFLIES),$(ECO_REPORTS)/synth_cells.txt,$(ECO_LOGS)/1_synth.log)
	@$(call synth_summary,$(ECO_LOGS)/1_synth.log)

# ------------------------------------------------------------------------------
# The ECO on the routed database of release 1.1
# ------------------------------------------------------------------------------

# The release 1.1 database is built first if needed. The script writes the
# database, DEF and netlist of the ECO under ECO_DIR, and its reports beside.
eco-layout: $(ECO_DIR)/8_eco.odb

$(ECO_DIR)/8_eco.odb: $(FLOW_DIR)/8_final.odb eco/eco.tcl $(ECO_DIR)/1_synth.v flow/common.tcl flow/settings.tcl
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(call layout,eco/eco.tcl,$(ECO_LOGS)/8_eco.log,REPORTS=$(ECO_REPORTS) \
	    ECO_START=$(FLOW_DIR)/8_final.odb ECO_OUTPUT=$(ECO_DIR)/8_eco)
	@cat $(ECO_REPORTS)/eco_checks.txt $(ECO_REPORTS)/eco_timing.rpt

eco-gds: $(ECO_DIR)/8_eco.gds

$(ECO_DIR)/8_eco.gds: $(ECO_DIR)/8_eco.odb flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_DIR)/8_eco.def --tech $(PLATFORM_DIR)/sg13g2.lyt \
	    --lef $(GDS_LEFS) --gds $(GDS_CELLS) --top matadi --out $@ > $(ECO_LOGS)/8_gds.log 2>&1
	@tail -1 $(ECO_LOGS)/8_gds.log

# The changed region, 40 um around the new gate at its centre, with the
# cells' names and the clock wires.
ECO_PICTURE_UM ?= 0.05
eco-picture: $(ECO_DIR)/eco_region.png

$(ECO_DIR)/eco_region.png: $(ECO_DIR)/8_eco.odb
	AREA="$$(awk '/^location/ { print $$2 - 20, $$3 - 20, $$2 + 20, $$3 + 20 }' $(ECO_REPORTS)/eco_checks.txt)" \
	    $(call picture,$(ECO_DIR)/8_eco.def,$@,$(ECO_PICTURE_UM),$(ECO_LOGS)/picture.log,$(PICTURE_PX))

# ------------------------------------------------------------------------------
# Sign-off of the ECO
# ------------------------------------------------------------------------------

ECO_TOML        ?= signoff/matadi_eco.toml
ECO_SIGNOFF_DIR ?= build/signoff_eco

ECO_CHECKS_DIR  ?= build/eco_checks

# The full sign-off of the ECO, then the own checks on its layout, with the
# patched RTL for the reset values' RTL run, then the tap currents.
eco-signoff: $(ECO_DIR)/8_eco.gds $(ECO_DIR)/1_synth.v
	$(call signoff_full,$(ECO_TOML),$(ECO_SIGNOFF_DIR),$(ECO_LOGS)/signoff.log)
	$(MAKE) eco-own-checks
	$(MAKE) ir-report SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) IR_PICTURE_DIR=$(ECO_SIGNOFF_DIR)/ir_pictures

eco-own-checks: $(ECO_DIR)/8_eco.odb
	$(MAKE) own-checks PLACED_ODB=$(ECO_DIR)/8_eco.odb CHECK_DEF=$(ECO_DIR)/8_eco.def \
	    CHECKS_DIR=$(ECO_CHECKS_DIR) DESIGN_JSON=$(ECO_DIR)/design.json

# ------------------------------------------------------------------------------
# Paths of the change, before and after
# ------------------------------------------------------------------------------

# The worst functional path through the two pins that took the queue's full
# output, on the final layout of release 1.1 and on the ECO's, and through
# the new gate, each with the parasitics of its own full sign-off run: setup
# at slow, hold at fast. A report for the run record; sign-off judges the
# slack.
ECO_PATHS_DIR      ?= build/eco_paths
ECO_PATH_PINS      ?= _19436_/A_N _36590_/A
ECO_BASE_SIGNOFF   ?= $(SIGNOFF_DIR)

eco-paths: $(ECO_DIR)/8_eco.odb
	@mkdir -p $(ECO_PATHS_DIR)
	@status=0; for corner in slow fast; do \
	    case $$corner in slow) spef=slow_1p08V_125C;; fast) spef=fast_1p32V_m40C;; esac; \
	    $(call layout_check,scripts/eco_paths.tcl,$(ECO_PATHS_DIR)/release_1_1_$$corner.log,$(LAYOUT_TIMEOUT_S), \
	        DATABASE=$(FLOW_DIR)/8_final.odb CORNER=$$corner CHECK_SDC=$(FLOW_SDC) THROUGH="$(ECO_PATH_PINS)" \
	        SPEF=$(ECO_BASE_SIGNOFF)/parasitics/$$spef.spef) || status=1; \
	    $(call layout_check,scripts/eco_paths.tcl,$(ECO_PATHS_DIR)/eco_$$corner.log,$(LAYOUT_TIMEOUT_S), \
	        DATABASE=$(ECO_DIR)/8_eco.odb CORNER=$$corner CHECK_SDC=$(FLOW_SDC) THROUGH="$(ECO_PATH_PINS) eco_queue_full/X" \
	        SPEF=$(ECO_SIGNOFF_DIR)/parasitics/$$spef.spef) || status=1; \
	done; grep -h "^eco_paths:" $(ECO_PATHS_DIR)/*.log; exit $$status
