# ==============================================================================
# power.mk : power of the routed netlist by group and unit
# ==============================================================================

# The final netlist with the parasitics of the last full sign-off run, at the
# typical and the slow corner, at the 125 MHz clock. Each scenario is
# simulated once on the netlist with the kit's models, and its activity is
# analysed at both corners. A release's layout is measured by setting
# POWER_NETLIST and POWER_PARASITICS.
POWER_DIR           ?= build/power
POWER_NETLIST       ?= $(FLOW_DIR)/8_final.v
POWER_PARASITICS    ?= $(SIGNOFF_DIR)/parasitics
POWER_CORNERS       ?= typ slow
POWER_SCENARIOS     ?= mission idle ir_load
POWER_PERIOD_NS     ?= 8.0
POWER_SIM_TIMEOUT_S ?= 3600
POWER_UNANNOTATED   ?= 0.01

# Activity windows in ps. The testbench runs open at the falling clock edge
# before the release of the resets and close at the end of the run. The idle
# window opens after the STATUS read that returns BUSY 0 and lasts 10,000
# cycles.
POWER_RUN_FROM_PS   ?= 112000
POWER_IDLE_FROM_PS  ?= 3200000

power_corner_name = $(if $(filter typ,$(1)),typ_1p20V_25C,$(if $(filter slow,$(1)),slow_1p08V_125C, \
                    $(error POWER_CORNERS takes typ and slow)))
power_libraries   = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(call power_corner_name,$(1)).lib \
                    $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(call power_corner_name,$(1)).lib)

# ------------------------------------------------------------------------------
# Scenarios: testbench, top, plusargs, window start, verdict line
# ------------------------------------------------------------------------------

# Mission: the sustained workload with CTRL.STRESS clear, from vectors written
# for this run. IR load: the same run with CTRL.STRESS set, from tests/cases.
power_bench_mission  = tb/matadi_tb.sv
power_top_mission    = matadi_tb
power_args_mission   = +test=workload +cases=$(POWER_DIR)/cases +period_ns=$(POWER_PERIOD_NS) \
                       +power_from_ps=$(POWER_RUN_FROM_PS)
power_from_mission   = $(POWER_RUN_FROM_PS)
power_pass_mission   = BENCH PASS

power_bench_ir_load  = tb/matadi_tb.sv
power_top_ir_load    = matadi_tb
power_args_ir_load   = +test=workload +cases=tests/cases +period_ns=$(POWER_PERIOD_NS) \
                       +power_from_ps=$(POWER_RUN_FROM_PS)
power_from_ir_load   = $(POWER_RUN_FROM_PS)
power_pass_ir_load   = BENCH PASS

power_bench_idle     = tb/power_idle_tb.sv
power_top_idle       = power_idle_tb
power_args_idle      = +period_ns=$(POWER_PERIOD_NS) +window_from_ps=$(POWER_IDLE_FROM_PS) \
                       +power_from_ps=$(POWER_IDLE_FROM_PS)
power_from_idle      = $(POWER_IDLE_FROM_PS)
power_pass_idle      = POWER_IDLE PASS

# ------------------------------------------------------------------------------
# Steps: analysis and report of a scenario at a corner
# ------------------------------------------------------------------------------

# Scenario, corner, pin activity, output folder
power_analysis = mkdir -p $(4) && \
                 $(call layout_check,scripts/power_report.tcl,$(4)/analysis.log,$(LAYOUT_TIMEOUT_S), \
                 NETLIST=$(POWER_DIR)/$(1)/sim/netlist.v CORNER=$(2) CHECK_SDC=$(FLOW_SDC) \
                 SPEF=$(POWER_PARASITICS)/$(call power_corner_name,$(2)).spef ACTIVITY=$(3) POWER_OUT=$(4))

power_report = python3 scripts/power_report.py report --label $(1) --corner-name $(call power_corner_name,$(2)) \
               --netlist $(POWER_DIR)/$(1)/sim/netlist.v --activity $(POWER_DIR)/$(1)/activity.json \
               --sim-log $(POWER_DIR)/$(1)/sim/sim.log --pass-line "$(power_pass_$(1))" \
               --from-ps $(power_from_$(1)) --log $(3)/analysis.log --instances $(3)/instances.txt \
               --clock-cells $(3)/clock_cells.txt --sram-lib-dir $(KIT_REF)/sg13g2_sram/lib \
               --liberty $(call power_libraries,$(2)) --unannotated-limit $(POWER_UNANNOTATED) --out $(3)/result.json

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

POWER_TARGETS := $(addprefix power-,$(POWER_SCENARIOS))

.PHONY: power power-table power-bad $(POWER_TARGETS)

power: $(POWER_TARGETS)
	$(MAKE) power-table

power-table:
	python3 scripts/power_report.py table $(foreach scenario,$(POWER_SCENARIOS), \
	    $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/$(scenario)/$(corner)/result.json))

# Scenario, corner: parasitics, analysis and report, in that order
power_corner = { start=$$(date +%s); \
                 python3 scripts/power_report.py parasitics --netlist $(POWER_DIR)/$(1)/sim/netlist.v \
                     --spef $(POWER_PARASITICS)/$(call power_corner_name,$(2)).spef && \
                 { $(call power_analysis,$(1),$(2),$(POWER_DIR)/$(1)/pins.saif,$(POWER_DIR)/$(1)/$(2)) || \
                     { echo "power_report: FAIL analysis of $(1) at $(2)"; tail -n 5 $(POWER_DIR)/$(1)/$(2)/analysis.log; false; }; } && \
                 $(call power_report,$(1),$(2),$(POWER_DIR)/$(1)/$(2)); result=$$?; \
                 echo "power_report: $(1) at $(2) $$(( $$(date +%s) - start )) s"; test $$result = 0; }

# The netlist is copied first, so that a layout run beside the measurement
# cannot replace it halfway. Both corners run even when the first fails.
$(POWER_TARGETS): power-%:
	@test -f $(POWER_NETLIST) || { echo "power_report: FAIL no netlist $(POWER_NETLIST)"; exit 1; }
	@rm -rf $(POWER_DIR)/$*
	@mkdir -p $(POWER_DIR)/$*
	$(if $(filter mission,$*),python3 model/gen_cases.py --mission $(POWER_DIR)/cases)
	python3 scripts/power_report.py prepare --netlist $(POWER_NETLIST) --design $(DESIGN_JSON) \
	    --bench $(power_bench_$*) --out $(POWER_DIR)/$*/sim
	@start=$$(date +%s); \
	$(call simulate_activity,$(POWER_DIR)/$*/sim/files.f,$(power_top_$*),$(power_args_$*), \
	    $(POWER_DIR)/$*/sim/sim.log,$(POWER_SIM_TIMEOUT_S),$(POWER_DIR)/$*/sim/activity.saif, \
	    $(power_top_$*).dut,$(power_from_$*)); status=$$?; \
	echo "power_report: $* simulation $$(( $$(date +%s) - start )) s, exit $$status"; \
	tail -n 3 $(POWER_DIR)/$*/sim/sim.log; exit $$status
	python3 scripts/power_report.py activity --saif $(POWER_DIR)/$*/sim/activity.saif --scope $(power_top_$*).dut \
	    --netlist $(POWER_DIR)/$*/sim/netlist.v --out $(POWER_DIR)/$*/pins.saif --summary $(POWER_DIR)/$*/activity.json
	@status=0; $(foreach corner,$(POWER_CORNERS),$(call power_corner,$*,$(corner)) || status=1; ) exit $$status

# The idle run's inputs, each made bad once: an absent activity file, a
# group line of the analysis that the report cannot read, and an activity
# file without the cells of u_engine, about a fifth of the pins.
POWER_BAD = $(POWER_DIR)/bad

power-bad: power-idle
	@rm -rf $(POWER_BAD)
	@mkdir -p $(POWER_BAD)
	@$(call expect_fault,python3 scripts/power_report.py activity --saif $(POWER_BAD)/absent.saif --scope power_idle_tb.dut \
	    --netlist $(POWER_DIR)/idle/sim/netlist.v --out $(POWER_BAD)/pins.saif --summary $(POWER_BAD)/activity.json, \
	    $(POWER_BAD)/absent.log,power,FAIL missing file .*absent.saif)
	@mkdir -p $(POWER_BAD)/unparsed
	cp $(POWER_DIR)/idle/typ/instances.txt $(POWER_DIR)/idle/typ/clock_cells.txt $(POWER_BAD)/unparsed/
	sed 's/^Combinational  *\([-0-9.e]*\)/Combinational   n\/a \1/' $(POWER_DIR)/idle/typ/analysis.log > $(POWER_BAD)/unparsed/analysis.log
	@cmp -s $(POWER_DIR)/idle/typ/analysis.log $(POWER_BAD)/unparsed/analysis.log && \
	    { echo "power-bad: no group line to change"; exit 1; } || true
	@$(call expect_fault,$(call power_report,idle,typ,$(POWER_BAD)/unparsed), \
	    $(POWER_BAD)/unparsed.log,power,FAIL .*unparsed power line Combinational)
	awk '/^\(INSTANCE u_engine\\\./ { skip = 1 } !skip { print } skip && /^\)\)$$/ { skip = 0 }' \
	    $(POWER_DIR)/idle/pins.saif > $(POWER_BAD)/pins.saif
	$(call power_analysis,idle,typ,$(POWER_BAD)/pins.saif,$(POWER_BAD)/unannotated)
	@$(call expect_fault,$(call power_report,idle,typ,$(POWER_BAD)/unannotated), \
	    $(POWER_BAD)/unannotated.log,power,FAULT .*% of pins unannotated)
