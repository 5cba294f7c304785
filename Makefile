# ==============================================================================
# Makefile : synthesis, layout and sign-off of the matadi block
# ==============================================================================

# Speed grade: 125 MHz, the default, or 115 MHz, release 1.3's part. The
# grades differ only in the periods of func and bist.
GRADE ?= 125
ifeq ($(GRADE),125)
GRADE_SUFFIX :=_125
else ifeq ($(GRADE),115)
GRADE_SUFFIX :=
else
$(error GRADE is 125 or 115)
endif

DESIGN_JSON ?= design$(GRADE_SUFFIX).json
BUTTERFLIES ?= 1
THREADS     ?= 8
FLOW_DIR    ?= build/flow
FLOW_SDC    ?= constraints/func$(GRADE_SUFFIX).sdc
MODES       ?= func shift bist capture
SIGNOFF_TOML ?= signoff/matadi$(GRADE_SUFFIX).toml

# Constraint file of a mode at the grade's periods
mode_sdc = constraints/$(1)$(if $(filter func bist,$(1)),$(GRADE_SUFFIX)).sdc
PICTURE_UM  ?= 2.5
PICTURE_PX  ?= 700
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
SIGNOFF_DIR ?= build/signoff_full
TIMING_DIR  ?= build/signoff_timing
HANDOFF_DIR ?= build/handoff

EQUIVALENCE_DIR     ?= build/equivalence
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL_S  ?= 600

REPORTS     := $(FLOW_DIR)/reports
LOGS        := $(FLOW_DIR)/logs
STAMPS      := $(FLOW_DIR)/stamps
RTL_SOURCES  = $(shell python3 flow/design_files.py $(DESIGN_JSON))
RTL_FILES    = $(filter-out -I%,$(RTL_SOURCES))

SDC_FILES   := constraints/common.sdc constraints/func.sdc constraints/shift.sdc constraints/bist.sdc constraints/capture.sdc \
               constraints/func_125.sdc constraints/bist_125.sdc
COMMON_TCL  := flow/settings.tcl flow/common.tcl flow/clock_gates.tcl $(FLOW_SDC) constraints/common.sdc constraints/capture.sdc

include tools/tools.mk
include scripts/checks.mk

.PHONY: all synth floorplan scan pdn place groute picture ci-flow checks check-floorplan \
        check-floorplan-bad check-spares check-spares-bad checks-bad signoff-early synth-sizes clean FORCE
.PHONY: cts grt route final gds signoff signoff-timing capture-paths mutant-ports picture-final handoff
.PHONY: equivalence equivalence-bad own-checks
.DELETE_ON_ERROR:

all: place

# ------------------------------------------------------------------------------
# Stage stamps: a stage reruns only when the content of its inputs changes
# ------------------------------------------------------------------------------

stamp = @python3 flow/stamp.py $@ $(1)

$(STAMPS)/synth: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SDC_FILES) -BUTTERFLIES=$(BUTTERFLIES))

$(STAMPS)/floorplan: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(COMMON_TCL))

$(STAMPS)/scan: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/scan_swap.tcl $(COMMON_TCL))

$(STAMPS)/pdn: $(FLOW_DIR)/3_scan.odb FORCE
	$(call stamp,$< flow/pdn.tcl flow/taps.tcl $(COMMON_TCL))

$(STAMPS)/gpl: $(FLOW_DIR)/4_pdn.odb FORCE
	$(call stamp,$< flow/place.tcl flow/gate_latency.tcl $(COMMON_TCL))

$(STAMPS)/spares: $(FLOW_DIR)/5_gpl.odb FORCE
	$(call stamp,$< flow/spares.tcl $(COMMON_TCL))

$(STAMPS)/stitch: $(FLOW_DIR)/5_spares.odb FORCE
	$(call stamp,$< flow/stitch.tcl $(COMMON_TCL))

$(STAMPS)/dpl: $(FLOW_DIR)/5_stitch.odb FORCE
	$(call stamp,$< flow/detail.tcl flow/gate_latency.tcl $(COMMON_TCL))

$(STAMPS)/groute: $(FLOW_DIR)/6_dpl.odb FORCE
	$(call stamp,$< flow/groute.tcl $(COMMON_TCL))

$(STAMPS)/cts: $(FLOW_DIR)/6_dpl.odb FORCE
	$(call stamp,$< flow/cts.tcl $(COMMON_TCL))

$(STAMPS)/grt: $(FLOW_DIR)/5_cts.odb FORCE
	$(call stamp,$< flow/grt.tcl $(COMMON_TCL))

$(STAMPS)/route: $(FLOW_DIR)/6_grt.odb FORCE
	$(call stamp,$< flow/route.tcl $(COMMON_TCL))

$(STAMPS)/final: $(FLOW_DIR)/7_route.odb FORCE
	$(call stamp,$< flow/final.tcl $(COMMON_TCL))

$(STAMPS)/gds: $(FLOW_DIR)/8_final.odb FORCE
	$(call stamp,$(FLOW_DIR)/8_final.def flow/gds.py flow/settings.tcl)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS) $(REPORTS)
	$(call synthesize,$@,$(FLOW_SDC),$(BUTTERFLIES),$(REPORTS)/synth_cells.txt,$(LOGS)/1_synth.log)
	@$(call synth_summary,$(LOGS)/1_synth.log)

# Cell count and area at both settings of BUTTERFLIES.
synth-sizes:
	@mkdir -p $(FLOW_DIR)/sizes
	$(foreach count,1 2,$(call synthesize,$(FLOW_DIR)/sizes/butterflies_$(count).v,$(FLOW_SDC),$(count),$(FLOW_DIR)/sizes/cells_$(count).txt,$(FLOW_DIR)/sizes/synth_$(count).log) && ) true
	@$(call synth_summary,$(FLOW_DIR)/sizes/synth_*.log)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

floorplan: $(FLOW_DIR)/3_scan.odb

$(FLOW_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(call layout,flow/floorplan.tcl,$(LOGS)/2_floorplan.log)
	@grep -h "^outline:" $(LOGS)/2_floorplan.log

$(FLOW_DIR)/3_scan.odb: $(STAMPS)/scan
	$(call layout,flow/scan_swap.tcl,$(LOGS)/3_scan.log)

pdn: $(FLOW_DIR)/4_pdn.odb

$(FLOW_DIR)/4_pdn.odb: $(STAMPS)/pdn
	$(call layout,flow/pdn.tcl,$(LOGS)/4_pdn.log)

$(FLOW_DIR)/5_gpl.odb: $(STAMPS)/gpl
	$(call layout,flow/place.tcl,$(LOGS)/5_gpl.log)

$(FLOW_DIR)/5_spares.odb: $(STAMPS)/spares
	$(call layout,flow/spares.tcl,$(LOGS)/5_spares.log)
	@grep -h "^spares:" $(LOGS)/5_spares.log

$(FLOW_DIR)/5_stitch.odb: $(STAMPS)/stitch
	$(call layout,flow/stitch.tcl,$(LOGS)/5_stitch.log)

place: $(FLOW_DIR)/6_dpl.odb

$(FLOW_DIR)/6_dpl.odb: $(STAMPS)/dpl
	$(call layout,flow/detail.tcl,$(LOGS)/6_dpl.log)
	@cat $(REPORTS)/place_timing.rpt

# ------------------------------------------------------------------------------
# Clock trees, routing and the final database
# ------------------------------------------------------------------------------

cts: $(FLOW_DIR)/5_cts.odb

$(FLOW_DIR)/5_cts.odb: $(STAMPS)/cts
	$(call layout,flow/cts.tcl,$(LOGS)/5_cts.log)
	@cat $(REPORTS)/cts_timing.rpt

grt: $(FLOW_DIR)/6_grt.odb

$(FLOW_DIR)/6_grt.odb: $(STAMPS)/grt
	$(call layout,flow/grt.tcl,$(LOGS)/6_grt.log)
	@cat $(REPORTS)/overflow_6_grt.txt $(REPORTS)/grt_timing.rpt

route: $(FLOW_DIR)/7_route.odb

$(FLOW_DIR)/7_route.odb: $(STAMPS)/route
	$(call layout,flow/route.tcl,$(LOGS)/7_route.log)

final: $(FLOW_DIR)/8_final.odb

$(FLOW_DIR)/8_final.odb: $(STAMPS)/final
	$(call layout,flow/final.tcl,$(LOGS)/8_final.log)
	@cat $(REPORTS)/final_checks.txt $(REPORTS)/final_timing.rpt
	python3 scripts/check_spares.py --def $(FLOW_DIR)/8_final.def --list $(REPORTS)/spare_cells.tsv

# ------------------------------------------------------------------------------
# GDS: the final DEF merged with the kit's cell and macro layouts
# ------------------------------------------------------------------------------

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS       = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
MACRO_LEFS   = $(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(macro).lef) $(KIT_REF)/sg13g2_sram/lef/$(macro).lef))
GDS_LEFS     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)
GDS_CELLS    = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)

gds: $(FLOW_DIR)/8_final.gds

$(FLOW_DIR)/8_final.gds: $(STAMPS)/gds
	$(KLAYOUT_PYTHON) flow/gds.py --def $(FLOW_DIR)/8_final.def --tech $(PLATFORM_DIR)/sg13g2.lyt \
	    --lef $(GDS_LEFS) --gds $(GDS_CELLS) --top matadi --out $@ > $(LOGS)/8_gds.log 2>&1
	@tail -1 $(LOGS)/8_gds.log

# ------------------------------------------------------------------------------
# Handoff: GDS, LEF, Liberty, netlist, SPEF and SDC of the final layout
# ------------------------------------------------------------------------------

HANDOFF_CORNERS      ?= slow typ fast
HANDOFF_WORK          = $(HANDOFF_DIR)/work
HANDOFF_LOGS          = $(HANDOFF_WORK)/logs
COMPARE_DIR           = $(HANDOFF_DIR)/compare
COMPARE_CORNERS      ?= slow typ fast

# Largest difference in ps between a port figure of a view and of flat timing.
# The views' tables read at the 30 fF load lose up to 3 ps against flat timing.
COMPARE_TOLERANCE_PS ?= 5

handoff_view = $(call layout,flow/handoff.tcl,$(HANDOFF_LOGS)/$(1).log,HANDOFF=$(HANDOFF_DIR) $(2))

.PHONY: handoff-views handoff-check handoff-check-bad handoff-compare handoff-compare-bad \
        handoff-compare-drivers handoff-lef handoff-lef-bad

handoff: handoff-views
	$(MAKE) handoff-check

# The database and the GDS are copied first, so that a layout run beside the
# handoff cannot replace them halfway. Each corner's parasitics and each mode
# and corner's Liberty are written in a session of their own.
HANDOFF_ODB ?= $(FLOW_DIR)/8_final.odb
HANDOFF_GDS ?= $(FLOW_DIR)/8_final.gds

handoff-views: $(HANDOFF_GDS)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_LOGS)
	cp $(HANDOFF_ODB) $(HANDOFF_WORK)/matadi.odb
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/matadi.gds
	$(call handoff_view,abstract,VIEW=abstract CORNER=slow)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,parasitics_$(corner),VIEW=parasitics CORNER=$(corner)) && ) true
	$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	    $(call handoff_view,liberty_$(mode)_$(corner),VIEW=liberty MODE=$(mode) MODE_SDC=$(call mode_sdc,$(mode)) \
	    CORNER=$(corner)) && )) true
	$(foreach mode,$(MODES),$(call handoff_view,sdc_$(mode),VIEW=sdc MODE=$(mode) MODE_SDC=$(call mode_sdc,$(mode)) \
	    CORNER=slow) && ) true
	@ls $(HANDOFF_DIR)

handoff-check: handoff-compare handoff-compare-drivers handoff-lef handoff-spef

handoff-check-bad: handoff-compare-bad handoff-lef-bad handoff-spef-bad

# The SPEF check, against the final DEF and the sign-off's parasitics
include scripts/handoff.mk

# ------------------------------------------------------------------------------
# Handoff: Liberty against flat timing
# ------------------------------------------------------------------------------

# Each mode and corner is timed twice with the same constraints, on the flat
# layout with the handoff's SPEF and on a top around the Liberty view, and the
# port figures of the two are compared.
# Mode file, corner, figures name, log folder, extra environment
compare_session = $(call layout_check,scripts/liberty_compare.tcl,$(4)/$(3).log,$(LAYOUT_TIMEOUT_S), \
                  CORNER=$(2) CHECK_SDC=$(1) FIGURES=$(4)/$(3).txt $(5))
compare_flat    = $(call compare_session,$(1),$(2),$(3),$(4),DATABASE=$(HANDOFF_WORK)/matadi.odb \
                  SPEF=$(HANDOFF_DIR)/matadi_$(2).spef)
compare_view    = $(call compare_session,$(1),$(2),$(3),$(4),LIBERTY=$(5) WRAPPER=$(COMPARE_DIR)/wrapper.v)
compare_judge   = python3 scripts/liberty_compare.py compare --flat $(1) --view $(2) --label $(3) \
                  --tolerance-ps $(COMPARE_TOLERANCE_PS)

$(COMPARE_DIR)/wrapper.v: FORCE
	@mkdir -p $(COMPARE_DIR)
	python3 scripts/liberty_compare.py wrapper --netlist $(HANDOFF_DIR)/matadi.v --module matadi \
	    --top matadi_view --out $@

# The views' own conditions: every port without a driver, so that both
# sessions see the same transitions at the ports.
handoff-compare: $(COMPARE_DIR)/wrapper.v
	@status=0; for mode in $(MODES); do for corner in $(COMPARE_CORNERS); do \
	    sdc=$(HANDOFF_WORK)/views_$$mode.sdc; name=$${mode}_$${corner}; \
	    $(call compare_flat,$$sdc,$$corner,flat_$$name,$(COMPARE_DIR)) || status=1; \
	    $(call compare_view,$$sdc,$$corner,view_$$name,$(COMPARE_DIR),$(HANDOFF_DIR)/matadi_$$name.lib) || status=1; \
	    $(call compare_judge,$(COMPARE_DIR)/flat_$$name.txt,$(COMPARE_DIR)/view_$$name.txt,$$mode/$$corner) \
	        > $(COMPARE_DIR)/$$name.txt || status=1; \
	    grep -v "^FAULT" $(COMPARE_DIR)/$$name.txt; grep -m 5 "^FAULT" $(COMPARE_DIR)/$$name.txt; \
	done; done; exit $$status

# The sign-off's drivers at the ports, the clocks' too. The top then times
# the driver of the clock port into the view's lumped pin capacitance.
handoff-compare-drivers: $(COMPARE_DIR)/wrapper.v
	@status=0; for mode in $(MODES); do for corner in $(COMPARE_CORNERS); do \
	    case $$mode in func|bist) sdc=constraints/$${mode}$(GRADE_SUFFIX).sdc;; *) sdc=constraints/$$mode.sdc;; esac; \
	    name=drivers_$${mode}_$${corner}; \
	    $(call compare_flat,$$sdc,$$corner,flat_$$name,$(COMPARE_DIR)) || status=1; \
	    $(call compare_view,$$sdc,$$corner,view_$$name,$(COMPARE_DIR),$(HANDOFF_DIR)/matadi_$${mode}_$$corner.lib) || status=1; \
	    $(call compare_judge,$(COMPARE_DIR)/flat_$$name.txt,$(COMPARE_DIR)/view_$$name.txt,$$mode/$$corner) \
	        > $(COMPARE_DIR)/$$name.txt || status=1; \
	    grep -v "^FAULT" $(COMPARE_DIR)/$$name.txt; grep -m 5 "^FAULT" $(COMPARE_DIR)/$$name.txt; \
	done; done; exit $$status

# A copy of the functional slow Liberty with the setup of in_valid 50 ps
# larger must fail on that arc.
handoff-compare-bad: $(COMPARE_DIR)/wrapper.v
	@mkdir -p $(COMPARE_DIR)/bad
	python3 scripts/liberty_compare.py plant --liberty $(HANDOFF_DIR)/matadi_func_slow.lib --pin in_valid \
	    --timing-type setup_rising --shift-ns 0.05 --out $(COMPARE_DIR)/bad/matadi_func_slow.lib
	$(call compare_flat,$(HANDOFF_WORK)/views_func.sdc,slow,flat,$(COMPARE_DIR)/bad)
	$(call compare_view,$(HANDOFF_WORK)/views_func.sdc,slow,view,$(COMPARE_DIR)/bad,$(COMPARE_DIR)/bad/matadi_func_slow.lib)
	@$(call expect_fault,$(call compare_judge,$(COMPARE_DIR)/bad/flat.txt,$(COMPARE_DIR)/bad/view.txt,func/slow), \
	    $(COMPARE_DIR)/bad/judge.log,handoff-compare,^FAULT func/slow in_valid clk setup)

# ------------------------------------------------------------------------------
# Handoff: LEF against the layout and the floorplan
# ------------------------------------------------------------------------------

check_lef = python3 scripts/check_lef.py --lef $(1) --def $(HANDOFF_WORK)/matadi.def --settings flow/settings.tcl \
            --taps flow/taps.tcl --limits signoff/matadi.limits.toml

handoff-lef:
	$(call check_lef,$(HANDOFF_DIR)/matadi.lef)

# The abstract as the router writes it, a box blocked on every layer, must
# fail on its outline; a copy of the LEF without the first left VDD tap must
# fail on that tap.
handoff-lef-bad:
	@mkdir -p $(HANDOFF_WORK)/bad
	@$(call expect_fault,$(call check_lef,$(HANDOFF_WORK)/abstract.lef),$(HANDOFF_WORK)/bad/abstract.log, \
	    handoff-lef,FAULT outline)
	sed '/^  PIN VDD$$/,/^  END VDD$$/ { /RECT  *0 743.34 /d }' $(HANDOFF_DIR)/matadi.lef > $(HANDOFF_WORK)/bad/no_tap.lef
	@cmp -s $(HANDOFF_DIR)/matadi.lef $(HANDOFF_WORK)/bad/no_tap.lef && \
	    { echo "handoff-lef-bad: no tap to remove"; exit 1; } || true
	@$(call expect_fault,$(call check_lef,$(HANDOFF_WORK)/bad/no_tap.lef),$(HANDOFF_WORK)/bad/no_tap.log, \
	    handoff-lef,FAULT tap VDD)

# ------------------------------------------------------------------------------
# Sign-off of the final layout
# ------------------------------------------------------------------------------

# The full run takes long; the timing run serves between layouts.
# The command judges the final layout, and the project's own checks then run
# on the same database, its netlist and its DEF.
# A part closed at 125 MHz must meet the 115 MHz limits too, so both
# configurations judge the one layout; make -j2 runs them side by side.
SIGNOFF_115_TOML ?= signoff/matadi.toml
SIGNOFF_115_DIR  ?= build/signoff_full_115

.PHONY: signoff-grade signoff-115

signoff-grade: $(FLOW_DIR)/8_final.gds
	$(call signoff_full,$(SIGNOFF_TOML),$(SIGNOFF_DIR),$(LOGS)/signoff_full.log)

signoff-115: $(FLOW_DIR)/8_final.gds
	$(call signoff_full,$(SIGNOFF_115_TOML),$(SIGNOFF_115_DIR),$(LOGS)/signoff_full_115.log)

# Both configurations on the final layout, then the own checks, the tap
# report, the capture path report and the power of the three runs on the
# 125 MHz sign-off's parasitics.
signoff: signoff-grade signoff-115
	$(MAKE) own-checks PLACED_ODB=$(FLOW_DIR)/8_final.odb CHECK_DEF=$(FLOW_DIR)/8_final.def
	$(MAKE) ir-report
	$(MAKE) capture-paths
	$(MAKE) power

signoff-timing: $(FLOW_DIR)/8_final.odb
	$(call signoff_groups,$(SIGNOFF_TOML),slack$(comma)electrical,$(TIMING_DIR),$(LOGS)/signoff_timing.log)

# Survivors of the last full sign-off's mutant check against the ports: the
# sign-off's mutant bench is built again with scripts/port_digest.sv bound
# into the block, and every run is repeated without a mutant, with each
# survivor and with one caught mutant, which must change the digests. A
# report for the verification record; the sign-off judges the mutant bars.
MUTANT_PORTS_DIR ?= build/mutant_ports
MUTANT_PORTS_BAD ?= 5

mutant-ports:
	@test -f $(SIGNOFF_DIR)/mutants/mutants.csv || { echo "mutant_ports: FAIL no mutant folder in $(SIGNOFF_DIR); run make signoff"; exit 1; }
	rm -rf $(MUTANT_PORTS_DIR)
	python3 scripts/mutant_ports.py $(SIGNOFF_DIR)/mutants $(MUTANT_PORTS_DIR) --bad $(MUTANT_PORTS_BAD) --jobs $(CHECK_THREADS)

# Worst scan capture paths between the clocks and from the resets, read on
# the final database with the parasitics of the last full sign-off run in
# SIGNOFF_DIR: setup at slow, hold at fast. A report for the closure record;
# sign-off judges the slack.
CAPTURE_PATHS_DIR ?= build/capture_paths

capture-paths: $(FLOW_DIR)/8_final.odb
	@mkdir -p $(CAPTURE_PATHS_DIR)
	@status=0; for corner in slow fast; do \
	    case $$corner in slow) spef=slow_1p08V_125C;; fast) spef=fast_1p32V_m40C;; esac; \
	    $(call layout_check,scripts/capture_paths.tcl,$(CAPTURE_PATHS_DIR)/$$corner.log,$(LAYOUT_TIMEOUT_S), \
	        DATABASE=$(FLOW_DIR)/8_final.odb CORNER=$$corner SPEF=$(SIGNOFF_DIR)/parasitics/$$spef.spef) || status=1; \
	    grep -h "^capture_paths:" $(CAPTURE_PATHS_DIR)/$$corner.log || echo "capture_paths: FAIL no report at $$corner"; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Power of the final layout from simulated activity
# ------------------------------------------------------------------------------

# The mission, idle and IR load runs at the typical and slow corners, by
# group and by unit, with the sign-off's parasitics. A report for the power
# record; sign-off judges the static drop.
include scripts/power.mk

# ------------------------------------------------------------------------------
# Clock gates: the placement's latencies and the enable paths
# ------------------------------------------------------------------------------

# The table of clock arrivals at the gates, which the placement's ideal
# latencies read, written from a stage behind the tree. GATE_LATENCY_RUN
# names the run in the table's banner.
GATE_LATENCY_ODB   ?= $(FLOW_DIR)/5_cts.odb
GATE_LATENCY_RUN   ?=
GATE_LATENCY_TABLE ?= flow/gate_latency.tcl
GATE_LATENCY_DIR   ?= build/gate_latency

.PHONY: gate-latency gate-latency-bad enable-paths enable-paths-bad

# Database, run, table, log
gate_latency_session = $(call layout_check,scripts/gate_latency.tcl,$(4),$(LAYOUT_TIMEOUT_S), \
                       DATABASE=$(1) CHECK_SDC=$(FLOW_SDC) RUN_NAME='$(2)' TABLE=$(3))

gate-latency:
	@test -n "$(GATE_LATENCY_RUN)" || { echo "gate_latency: FAIL GATE_LATENCY_RUN not given"; exit 1; }
	@mkdir -p $(GATE_LATENCY_DIR)
	@status=0; $(call gate_latency_session,$(GATE_LATENCY_ODB),$(GATE_LATENCY_RUN),$(GATE_LATENCY_TABLE), \
	    $(GATE_LATENCY_DIR)/gate_latency.log) || status=1; \
	grep -h "^gate_latency:" $(GATE_LATENCY_DIR)/gate_latency.log || echo "gate_latency: FAIL no report"; exit $$status

# The placed database has no clock tree, which the table must not be read from.
gate-latency-bad:
	@mkdir -p $(GATE_LATENCY_DIR)/bad
	@$(call expect_fault,$(call gate_latency_session,$(FLOW_DIR)/6_dpl.odb,placed,$(GATE_LATENCY_DIR)/bad/table.tcl, \
	    $(GATE_LATENCY_DIR)/bad/session.log),$(GATE_LATENCY_DIR)/bad/session.log,gate-latency,FAIL no clock tree)

# Worst setup slack into each clock gate's enable at the slow corner, in
# func and capture, on the placed design with ideal clocks and the table's
# latencies and behind the tree with propagated clocks, with the fanout of
# the nets behind each gate. A report for the closure record; it fails on
# an enable that is untimed, a gated net over the leaves' fanout, or a
# session without its summary.
ENABLE_PLACED_ODB ?= $(FLOW_DIR)/6_dpl.odb
ENABLE_TREE_ODB   ?= $(FLOW_DIR)/5_cts.odb
ENABLE_PATHS_DIR  ?= build/enable_paths
ENABLE_MODES      ?= func capture

# Database, mode file, stage, mode, folder, extra environment
enable_session = $(call layout_check,scripts/enable_paths.tcl,$(strip $(5))/$(3)_$(4).log,$(LAYOUT_TIMEOUT_S), \
                 DATABASE=$(1) CHECK_SDC=$(2) STAGE=$(3) MODE=$(4) ENABLE_REPORT=$(strip $(5))/$(3)_$(4).txt $(6))

enable-paths:
	@mkdir -p $(ENABLE_PATHS_DIR)
	@status=0; for stage in placed tree; do for mode in $(ENABLE_MODES); do \
	    case $$stage in placed) odb=$(ENABLE_PLACED_ODB);; *) odb=$(ENABLE_TREE_ODB);; esac; \
	    case $$mode in func|bist) sdc=constraints/$${mode}$(GRADE_SUFFIX).sdc;; *) sdc=constraints/$$mode.sdc;; esac; \
	    $(call enable_session,$$odb,$$sdc,$${stage},$${mode},$(ENABLE_PATHS_DIR)) || status=1; \
	    grep -h "^enable_paths:" $(ENABLE_PATHS_DIR)/$${stage}_$$mode.log | grep -v "clock gate latencies"; \
	    grep -q "^enable_paths: \(PASS\|FAIL\) $$stage $$mode:" $(ENABLE_PATHS_DIR)/$${stage}_$$mode.log || \
	        { echo "enable_paths: FAIL no report for $$stage $$mode"; status=1; }; \
	done; done; exit $$status

# Three faults, each with its own message: a copy of the functional mode
# file that cuts every path into a gate's enable, the tree stage with the
# sinks of one gate's tree moved onto the gate's output net, and a tree
# stage that is missing.
enable-paths-bad:
	@mkdir -p $(ENABLE_PATHS_DIR)/bad
	cp $(call mode_sdc,func) $(ENABLE_PATHS_DIR)/bad/func.sdc
	echo 'set_false_path -to [get_pins -hierarchical -filter "lib_pin_name == GATE" *]' >> $(ENABLE_PATHS_DIR)/bad/func.sdc
	@$(call expect_fault,$(call enable_session,$(ENABLE_PLACED_ODB),$(ENABLE_PATHS_DIR)/bad/func.sdc,placed,func, \
	    $(ENABLE_PATHS_DIR)/bad),$(ENABLE_PATHS_DIR)/bad/untimed.log,enable-paths,FAIL placed func: the enable of .* is untimed)
	@$(call expect_fault,$(call enable_session,$(ENABLE_TREE_ODB),$(call mode_sdc,func),tree,func, \
	    $(ENABLE_PATHS_DIR)/bad,PLANT=flat_gate),$(ENABLE_PATHS_DIR)/bad/flat.log,enable-paths,FAIL tree func: a net behind .* drives over)
	@$(call expect_fault,$(call enable_session,$(ENABLE_PATHS_DIR)/bad/absent.odb,$(call mode_sdc,func),tree,absent, \
	    $(ENABLE_PATHS_DIR)/bad),$(ENABLE_PATHS_DIR)/bad/absent.log,enable-paths,FAIL no database)

# ------------------------------------------------------------------------------
# Setup endpoints by group and clock-tree levels of a stage
# ------------------------------------------------------------------------------

# Reports for the closure record, at the slow corner with estimated wires:
# every setup endpoint under 1 ns of slack in func and bist, sorted into the
# design's groups, and the core clock tree's levels by cause. The stage is
# timed with ideal clocks before the tree and propagated ones after it.
REPORT_STAGE ?= 5_cts
REPORT_DIR   ?= build/stage_reports

.PHONY: endpoint-groups clock-levels

endpoint-groups: $(FLOW_DIR)/$(REPORT_STAGE).odb
	@mkdir -p $(REPORT_DIR)
	$(foreach mode,func bist,$(call layout_check,scripts/endpoint_groups.tcl,$(REPORT_DIR)/$(REPORT_STAGE)_$(mode).log, \
	    $(LAYOUT_TIMEOUT_S),DATABASE=$< CHECK_SDC=$(call mode_sdc,$(mode)) \
	    ENDPOINTS=$(REPORT_DIR)/$(REPORT_STAGE)_$(mode).txt) && ) true
	python3 scripts/endpoint_groups.py $(foreach mode,func bist,$(REPORT_STAGE)_$(mode)=$(REPORT_DIR)/$(REPORT_STAGE)_$(mode).txt)

clock-levels: $(FLOW_DIR)/$(REPORT_STAGE).odb
	@mkdir -p $(REPORT_DIR)
	$(call layout_check,scripts/clock_levels.tcl,$(REPORT_DIR)/levels_$(REPORT_STAGE).log,$(LAYOUT_TIMEOUT_S), \
	    DATABASE=$< CHECK_SDC=$(FLOW_SDC) LEVELS=$(REPORT_DIR)/levels_$(REPORT_STAGE).txt)
	python3 scripts/clock_levels.py $(REPORT_STAGE)=$(REPORT_DIR)/levels_$(REPORT_STAGE).txt

# ------------------------------------------------------------------------------
# Stricter antenna deck on the final GDS
# ------------------------------------------------------------------------------

# The deck is derived from the kit's at run time. It sees long wires that only
# a higher metal joins to their driver, which sign-off's antenna check and the
# kit's deck let pass. A metal ratio up to 220 against the limit of 200 may
# stand, as the kit's notes allow.
ANTENNA_DIR     ?= build/antenna
ANTENNA_THREADS ?= 4
KLAYOUT         ?= klayout
STDCELL_GDS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# GDS, top cell, folder
strict_antenna = sh scripts/strict_antenna.sh $(ANTENNA_DIR) && rm -rf $(3) && mkdir -p $(3) && \
                 $(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
                     -rd report=$(abspath $(3))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(3)/deck.log 2>&1

antenna-strict: $(FLOW_DIR)/8_final.gds
	$(call strict_antenna,$<,matadi,$(ANTENNA_DIR)/final)
	python3 scripts/antenna_report.py --report $(ANTENNA_DIR)/final/antenna.lyrdb | tee $(ANTENNA_DIR)/final/verdict.txt

# An inverter whose input carries a 400 um Metal2 strip with no diode must
# fail with Ant.b markers from Metal2 up.
antenna-strict-bad:
	$(KLAYOUT_PYTHON) scripts/antenna_bad.py --cells $(STDCELL_GDS) --out $(ANTENNA_DIR)/bad/bad.gds
	$(call strict_antenna,$(ANTENNA_DIR)/bad/bad.gds,antenna_bad,$(ANTENNA_DIR)/bad/run)
	@$(call expect_fault,python3 scripts/antenna_report.py --report $(ANTENNA_DIR)/bad/run/antenna.lyrdb, \
	    $(ANTENNA_DIR)/bad/run/verdict.txt,antenna-strict,^Ant.b_Metal2 .* 0 )

# ------------------------------------------------------------------------------
# Global route of the placed design, as a judgement only
# ------------------------------------------------------------------------------

groute: $(REPORTS)/groute_6_dpl.txt

$(REPORTS)/groute_6_dpl.txt: $(STAMPS)/groute
	$(call layout,flow/groute.tcl,$(LOGS)/groute.log,STAGE=6_dpl)
	@cat $@

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

picture: $(FLOW_DIR)/6_dpl.png

$(FLOW_DIR)/6_dpl.png: $(FLOW_DIR)/6_dpl.odb
	$(call picture,$(FLOW_DIR)/6_dpl.def,$@,$(PICTURE_UM),$(LOGS)/picture.log,$(PICTURE_PX))

picture-final: $(FLOW_DIR)/8_final.png $(FLOW_DIR)/spare_map.png

$(FLOW_DIR)/8_final.png: $(FLOW_DIR)/8_final.odb
	$(call picture,$(FLOW_DIR)/8_final.def,$@,$(PICTURE_UM),$(LOGS)/picture_final.log,$(PICTURE_PX))

# The spare clusters over the macros and regions, control clusters in green
$(FLOW_DIR)/spare_map.png: $(FLOW_DIR)/8_final.odb
	python3 scripts/spare_map.py --def $(FLOW_DIR)/8_final.def --lef $(MACRO_LEFS) --out $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# CI: the flow through detailed placement, then constraints in every mode,
# macros, placement and supply, then the floorplan and scan targets, then
# the equivalence of the placed netlist with the RTL.
ci-flow: checks checks-bad check-floorplan check-floorplan-bad check-spares check-spares-bad equivalence equivalence-bad

checks: $(FLOW_DIR)/6_dpl.odb
	$(foreach mode,$(MODES),$(call layout,flow/check_constraints.tcl,$(LOGS)/check_$(mode).log,STAGE=6_dpl MODE=$(mode) \
	    MODE_SDC=$(call mode_sdc,$(mode))) && ) true
	$(call layout,flow/check_layout.tcl,$(LOGS)/check_layout.log,STAGE=6_dpl)
	@cat $(REPORTS)/checks_6_dpl_*.txt

# With s_axi_aclk held constant, its 101 registers are unclocked beside the
# 16 spare flip-flops, and the functional mode's check must fail on them.
checks-bad: $(FLOW_DIR)/6_dpl.odb
	@mkdir -p $(LOGS)/checks_bad
	cp $(call mode_sdc,func) $(LOGS)/checks_bad/func.sdc
	echo "set_case_analysis 0 [get_ports s_axi_aclk]" >> $(LOGS)/checks_bad/func.sdc
	@$(call expect_fault,$(call layout,flow/check_constraints.tcl,$(LOGS)/checks_bad/check.log, \
	    STAGE=6_dpl MODE=func MODE_SDC=$(LOGS)/checks_bad/func.sdc REPORTS=$(LOGS)/checks_bad), \
	    $(LOGS)/checks_bad/verdict.log,checks,func: check_setup reports)

check-floorplan: $(FLOW_DIR)/6_dpl.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/6_dpl.def --settings flow/settings.tcl

# The check must fail on a macro in R90 and on an exponent flop in the arm,
# each with its own fault.
FLOORPLAN_BAD := floorplan_r90:orientation floorplan_store_arm:exponent.store

check-floorplan-bad: $(FLOW_DIR)/6_dpl.odb
	@$(foreach case,$(FLOORPLAN_BAD), \
	    if python3 scripts/check_floorplan.py --def tests/cases/$(word 1,$(subst :, ,$(case))).def \
	        --settings flow/settings.tcl > $(LOGS)/check_$(word 1,$(subst :, ,$(case))).log 2>&1; then \
	        echo "check_floorplan passed $(word 1,$(subst :, ,$(case)))"; exit 1; \
	    fi; \
	    grep -h "FAULT.*$(word 2,$(subst :, ,$(case)))" $(LOGS)/check_$(word 1,$(subst :, ,$(case))).log || exit 1;) true

# Spare clusters: their count and mix, tied inputs and open outputs, their
# places in the rows and outside the macros, the notch and the channel
# regions, and the control clusters' distance to their units.
check-spares: $(FLOW_DIR)/6_dpl.odb
	python3 scripts/check_spares.py --def $(FLOW_DIR)/6_dpl.def

# The check must fail on a copy of the placed design that lacks one spare
# gate, on one where a spare gate's input is taken off its tie cell, and on
# one where the first control cluster is moved into a channel region, which
# also takes it far from its unit.
check-spares-bad: $(FLOW_DIR)/6_dpl.odb
	@mkdir -p $(LOGS)/spares_bad
	@for kind in missing floating moved; do \
	    python3 scripts/check_spares.py --def $(FLOW_DIR)/6_dpl.def --plant $$kind \
	        --out $(LOGS)/spares_bad/$$kind.def || exit 1; \
	done
	@$(call expect_fault,python3 scripts/check_spares.py --def $(LOGS)/spares_bad/missing.def, \
	    $(LOGS)/spares_bad/missing.log,check-spares,^FAULT mix .* sg13g2_nand2_1)
	@$(call expect_fault,python3 scripts/check_spares.py --def $(LOGS)/spares_bad/floating.def, \
	    $(LOGS)/spares_bad/floating.log,check-spares,^FAULT input .*/A: floating)
	@$(call expect_fault,python3 scripts/check_spares.py --def $(LOGS)/spares_bad/moved.def, \
	    $(LOGS)/spares_bad/moved.log,check-spares,^FAULT place .* channel)
	@grep "^FAULT distance" $(LOGS)/spares_bad/moved.log || \
	    { echo "check-spares-bad: failed without the fault '^FAULT distance'"; exit 1; }

# The placed database is copied first, so that a flow run beside the check
# cannot replace it halfway. The functional copy of the netlist lacks the
# scan outputs, which the RTL ties low.
equivalence: $(FLOW_DIR)/6_dpl.odb
	@rm -rf $(EQUIVALENCE_DIR)/in
	@mkdir -p $(EQUIVALENCE_DIR)/in
	cp $< $(EQUIVALENCE_DIR)/in/6_dpl.odb
	$(call layout,flow/write_netlist.tcl,$(EQUIVALENCE_DIR)/write_netlist.log,STAGE_ODB=$(EQUIVALENCE_DIR)/in/6_dpl.odb \
	    PLACED_NETLIST=$(EQUIVALENCE_DIR)/in/6_dpl.v FUNCTIONAL_NETLIST=$(EQUIVALENCE_DIR)/in/functional.v)
	$(call equivalence,$(EQUIVALENCE_DIR),functional.v)

# The check must find a copy of the netlist whose read-address ready register
# loads a constant 0 unequal, with exit 1. The register keeps its RTL name, so
# the change lands on the same place in every netlist, and it shows at a port
# two AXI cycles after reset. No answer (exit 2) fails here too.
equivalence-bad: equivalence
	@rm -rf $(EQUIVALENCE_DIR)/bad
	@mkdir -p $(EQUIVALENCE_DIR)/bad/in
	sed '/u_axi\.arready_q\$$_DFF/,/;/ s/\.D([^)]*)/.D(1'\''b0)/' $(EQUIVALENCE_DIR)/in/functional.v \
	    > $(EQUIVALENCE_DIR)/bad/in/functional.v
	@cmp -s $(EQUIVALENCE_DIR)/in/functional.v $(EQUIVALENCE_DIR)/bad/in/functional.v && \
	    { echo "equivalence-bad: no ready register to change"; exit 1; } || true
	@$(call equivalence,$(EQUIVALENCE_DIR)/bad,functional.v); status=$$?; \
	if [ $$status -ne 1 ]; then \
	    echo "equivalence-bad: exit $$status on the changed gate, 1 expected"; exit 1; \
	fi

# The scan, reset, BIST, utilization, skew, hold buffer and reset path checks
# of the current build, on the placed design unless told otherwise. The skew
# check fails until a clock tree has been built.
own-checks: $(OWN_CHECKS)

signoff-early: $(FLOW_DIR)/6_dpl.odb
	$(call signoff_early,$(SIGNOFF_TOML),$(FLOW_DIR)/6_dpl.def,build/signoff_early,$(LOGS)/signoff_early.log)

clean:
	rm -rf $(FLOW_DIR)

comma := ,

FORCE:

# Metal-only changes of the routed layout
include eco/eco.mk
