# ==============================================================================
# checks.mk : scan, reset, BIST, area and clock checks of a build
# ==============================================================================

CHECKS_DIR            ?= build/own_checks
CHECK_THREADS         ?= 4
SIM_TIMEOUT_S         ?= 900
LAYOUT_TIMEOUT_S      ?= 600

PLACED_ODB            ?= $(FLOW_DIR)/6_dpl.odb
CHECK_DEF             ?= $(FLOW_DIR)/6_dpl.def
START_DEF             ?= $(FLOW_DIR)/3_scan.def
SCAN_CHAIN_LIST       ?= $(REPORTS)/scan_chains.tsv

NETLIST               ?= $(CHECKS_DIR)/in/layout.v
CHAINS                ?= $(CHECKS_DIR)/in/scan_chains.tsv
SKEW_DATABASE         ?= $(CHECKS_DIR)/in/layout.odb
SKEW_SDC              ?= $(FLOW_SDC)
SKEW_CORNERS          ?= slow fast
BIST_FAULT_MACRO      ?= u_corner_turn.g_tile[2].u_tile.u_macro
BIST_FAULT_WORD       ?= 300
BIST_FAULT_BIT        ?= 40

SCAN_CAPTURE_NETLIST     ?= $(FLOW_DIR)/8_final.v
SCAN_CAPTURE_LIBERTY     ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SCAN_CAPTURE_SEED        ?= 1
SCAN_CAPTURE_GATE        ?= u_engine.u_gate_round
SCAN_CAPTURE_TEST_ENABLE ?=

SKEW_LIMIT_NS         ?= 0.6
HOLD_LIMIT            ?= 0.10
UTILIZATION_TARGET    ?= 0.53
UTILIZATION_TOLERANCE ?= 0.005

OWN_CHECKS := scan_shift scan_capture reset_x bist_netlist utilization clock_skew hold_buffers reset_path reset_cross

# The including Makefile keeps its own default goal.
INCLUDER_GOAL := $(.DEFAULT_GOAL)

.PHONY: check-inputs ir-report own-checks-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS))

# Runs a command that must fail on a bad input: the target fails if the
# command passes, or if its log lacks the expected fault.
# Command, log, check name, pattern of the fault
expect_fault = if $(1) > $(2) 2>&1; then tail -n 40 $(2); echo "$(3)-bad: the bad input passed"; exit 1; fi; \
               tail -n 40 $(2); grep -q "$(4)" $(2) || { echo "$(3)-bad: failed without the fault '$(4)'"; exit 1; }

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The layout files are copied first, so that a flow run beside the checks
# cannot replace them halfway. The netlist is written from the copy.
check-inputs:
	@rm -rf $(CHECKS_DIR)/in
	@mkdir -p $(CHECKS_DIR)/in
	cp $(SCAN_CHAIN_LIST) $(START_DEF) $(CHECKS_DIR)/in/
	cp $(PLACED_ODB) $(CHECKS_DIR)/in/layout.odb
	cp $(FLOW_DIR)/6_dpl.odb $(CHECKS_DIR)/in/placed.odb
	cp $(CHECK_DEF) $(CHECKS_DIR)/in/check.def
	$(call layout,flow/write_netlist.tcl,$(CHECKS_DIR)/in/write_netlist.log,STAGE_ODB=$(CHECKS_DIR)/in/layout.odb \
	    PLACED_NETLIST=$(CHECKS_DIR)/in/layout.v FUNCTIONAL_NETLIST=$(CHECKS_DIR)/in/functional.v)

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

scan_shift: check-inputs
	@rm -rf $(CHECKS_DIR)/scan_shift
	python3 scripts/scan_shift.py prepare --netlist $(NETLIST) --chains $(CHAINS) --out $(CHECKS_DIR)/scan_shift
	$(call simulate,$(CHECKS_DIR)/scan_shift/files.f,scan_shift_tb,$$(cat $(CHECKS_DIR)/scan_shift/plusargs), \
	    $(CHECKS_DIR)/scan_shift/sim.log,$(SIM_TIMEOUT_S))
	python3 scripts/scan_shift.py judge --log $(CHECKS_DIR)/scan_shift/sim.log \
	    --expected $(CHECKS_DIR)/scan_shift/expected.json --summary $(CHECKS_DIR)/scan_shift/summary.txt

# The scan enable of one flop in chain 5 is tied low in a copy of the netlist.
# The chain still traces, but the flop captures instead of shifting.
scan_shift-bad: check-inputs
	@rm -rf $(CHECKS_DIR)/scan_shift_bad
	@mkdir -p $(CHECKS_DIR)/scan_shift_bad
	python3 scripts/scan_shift.py plant --netlist $(NETLIST) --chains $(CHAINS) --chain 5 --position 200 \
	    --out $(CHECKS_DIR)/scan_shift_bad/planted.v
	python3 scripts/scan_shift.py prepare --netlist $(CHECKS_DIR)/scan_shift_bad/planted.v --chains $(CHAINS) \
	    --out $(CHECKS_DIR)/scan_shift_bad
	$(call simulate,$(CHECKS_DIR)/scan_shift_bad/files.f,scan_shift_tb,$$(cat $(CHECKS_DIR)/scan_shift_bad/plusargs), \
	    $(CHECKS_DIR)/scan_shift_bad/sim.log,$(SIM_TIMEOUT_S))
	@$(call expect_fault,python3 scripts/scan_shift.py judge --log $(CHECKS_DIR)/scan_shift_bad/sim.log \
	    --expected $(CHECKS_DIR)/scan_shift_bad/expected.json,$(CHECKS_DIR)/scan_shift_bad/judge.log,scan_shift,^ *5 .*FAIL)

# ------------------------------------------------------------------------------
# Scan capture against the netlist's predicted next state
# ------------------------------------------------------------------------------

# The routed netlist and the chain list are copied first, so that a flow
# run beside the check cannot replace them halfway. The Liberty file gives
# the cell functions only.
SCAN_CAPTURE_DIR  = $(CHECKS_DIR)/scan_capture
SCAN_CAPTURE_ARGS = --liberty $(SCAN_CAPTURE_LIBERTY) --design $(DESIGN_JSON) --seed $(SCAN_CAPTURE_SEED)

scan_capture:
	@rm -rf $(SCAN_CAPTURE_DIR)
	@mkdir -p $(SCAN_CAPTURE_DIR)/in
	cp $(SCAN_CAPTURE_NETLIST) $(SCAN_CAPTURE_DIR)/in/netlist.v
	cp $(SCAN_CHAIN_LIST) $(SCAN_CAPTURE_DIR)/in/scan_chains.tsv
	python3 scripts/scan_capture.py prepare --netlist $(SCAN_CAPTURE_DIR)/in/netlist.v \
	    --chains $(SCAN_CAPTURE_DIR)/in/scan_chains.tsv $(SCAN_CAPTURE_ARGS) --out $(SCAN_CAPTURE_DIR)
	$(call simulate,$(SCAN_CAPTURE_DIR)/files.f,scan_capture_tb,$$(cat $(SCAN_CAPTURE_DIR)/plusargs), \
	    $(SCAN_CAPTURE_DIR)/sim.log,$(SIM_TIMEOUT_S))
	python3 scripts/scan_capture.py judge --log $(SCAN_CAPTURE_DIR)/sim.log \
	    --expected $(SCAN_CAPTURE_DIR)/expected.json --summary $(SCAN_CAPTURE_DIR)/summary.txt

# The GATE pin of the first clock gate under SCAN_CAPTURE_GATE is tied low
# in a copy of the netlist, which is simulated against the prediction of
# the unchanged netlist. The fault shows only where the gate's SCE is low in
# capture. SCAN_CAPTURE_TEST_ENABLE=scan_en moves every gate's SCE to that
# port in both netlists first, for a netlist whose gates take test_mode.
SCAN_CAPTURE_BAD_DIR       = $(CHECKS_DIR)/scan_capture_bad
SCAN_CAPTURE_BAD_REFERENCE = $(SCAN_CAPTURE_BAD_DIR)/$(if $(strip $(SCAN_CAPTURE_TEST_ENABLE)),reference.v,in/netlist.v)

scan_capture-bad:
	@rm -rf $(SCAN_CAPTURE_BAD_DIR)
	@mkdir -p $(SCAN_CAPTURE_BAD_DIR)/in
	cp $(SCAN_CAPTURE_NETLIST) $(SCAN_CAPTURE_BAD_DIR)/in/netlist.v
	cp $(SCAN_CHAIN_LIST) $(SCAN_CAPTURE_BAD_DIR)/in/scan_chains.tsv
	$(if $(strip $(SCAN_CAPTURE_TEST_ENABLE)),python3 scripts/scan_capture.py plant --netlist $(SCAN_CAPTURE_BAD_DIR)/in/netlist.v \
	    --test-enable $(SCAN_CAPTURE_TEST_ENABLE) --out $(SCAN_CAPTURE_BAD_REFERENCE))
	python3 scripts/scan_capture.py plant --netlist $(SCAN_CAPTURE_BAD_REFERENCE) --gate-scope '$(SCAN_CAPTURE_GATE)' \
	    --out $(SCAN_CAPTURE_BAD_DIR)/planted.v
	python3 scripts/scan_capture.py prepare --netlist $(SCAN_CAPTURE_BAD_DIR)/planted.v \
	    --reference $(SCAN_CAPTURE_BAD_REFERENCE) --planted "$$(cat $(SCAN_CAPTURE_BAD_DIR)/planted.v.gate)" \
	    --chains $(SCAN_CAPTURE_BAD_DIR)/in/scan_chains.tsv $(SCAN_CAPTURE_ARGS) --out $(SCAN_CAPTURE_BAD_DIR)
	$(call simulate,$(SCAN_CAPTURE_BAD_DIR)/files.f,scan_capture_tb,$$(cat $(SCAN_CAPTURE_BAD_DIR)/plusargs), \
	    $(SCAN_CAPTURE_BAD_DIR)/sim.log,$(SIM_TIMEOUT_S))
	@$(call expect_fault,python3 scripts/scan_capture.py judge --log $(SCAN_CAPTURE_BAD_DIR)/sim.log \
	    --expected $(SCAN_CAPTURE_BAD_DIR)/expected.json,$(SCAN_CAPTURE_BAD_DIR)/judge.log,scan_capture, \
	    FAIL .* differ from the prediction. all behind the planted gate)

# ------------------------------------------------------------------------------
# Control outputs after reset, RTL and netlist
# ------------------------------------------------------------------------------

reset_x: check-inputs
	@rm -rf $(CHECKS_DIR)/reset_x
	python3 scripts/reset_x.py prepare --design $(DESIGN_JSON) --out $(CHECKS_DIR)/reset_x/rtl
	$(call simulate,$(CHECKS_DIR)/reset_x/rtl/files.f,reset_x_tb,,$(CHECKS_DIR)/reset_x/rtl/sim.log,$(SIM_TIMEOUT_S))
	python3 scripts/reset_x.py judge --log $(CHECKS_DIR)/reset_x/rtl/sim.log
	python3 scripts/reset_x.py prepare --netlist $(NETLIST) --out $(CHECKS_DIR)/reset_x/netlist
	$(call simulate,$(CHECKS_DIR)/reset_x/netlist/files.f,reset_x_tb,,$(CHECKS_DIR)/reset_x/netlist/sim.log,$(SIM_TIMEOUT_S))
	python3 scripts/reset_x.py judge --log $(CHECKS_DIR)/reset_x/netlist/sim.log

# The cell that drives in_ready is cut off the port in a copy of the netlist.
reset_x-bad: check-inputs
	@rm -rf $(CHECKS_DIR)/reset_x_bad
	@mkdir -p $(CHECKS_DIR)/reset_x_bad
	python3 scripts/reset_x.py plant --netlist $(NETLIST) --port in_ready --out $(CHECKS_DIR)/reset_x_bad/planted.v
	python3 scripts/reset_x.py prepare --netlist $(CHECKS_DIR)/reset_x_bad/planted.v --out $(CHECKS_DIR)/reset_x_bad
	$(call simulate,$(CHECKS_DIR)/reset_x_bad/files.f,reset_x_tb,,$(CHECKS_DIR)/reset_x_bad/sim.log,$(SIM_TIMEOUT_S))
	@$(call expect_fault,python3 scripts/reset_x.py judge --log $(CHECKS_DIR)/reset_x_bad/sim.log, \
	    $(CHECKS_DIR)/reset_x_bad/judge.log,reset_x,^in_ready .*FAIL)

# ------------------------------------------------------------------------------
# Memory BIST on the netlist
# ------------------------------------------------------------------------------

# The clean run must end with mbist_fail low. The fault run plants a cell
# stuck at 0 in the kit's model of one tile macro through tb/macro_fault.sv,
# which the first r1 element must find: it must end with mbist_done and
# mbist_fail high. The plusarg is quoted because the macro name holds brackets.
bist_netlist: check-inputs
	@rm -rf $(CHECKS_DIR)/bist_netlist
	python3 scripts/bist_netlist.py prepare --netlist $(NETLIST) --out $(CHECKS_DIR)/bist_netlist
	$(call simulate,$(CHECKS_DIR)/bist_netlist/files.f,bist_netlist_tb,,$(CHECKS_DIR)/bist_netlist/sim.log,$(SIM_TIMEOUT_S))
	python3 scripts/bist_netlist.py judge --log $(CHECKS_DIR)/bist_netlist/sim.log \
	    --summary $(CHECKS_DIR)/bist_netlist/summary.txt
	python3 scripts/bist_netlist.py plant --netlist $(NETLIST) --macro '$(BIST_FAULT_MACRO)' --word $(BIST_FAULT_WORD) \
	    --bit $(BIST_FAULT_BIT) --value 0 --out $(CHECKS_DIR)/bist_netlist/fault/plusargs
	$(call simulate,$(CHECKS_DIR)/bist_netlist/files.f,bist_netlist_tb,+expect_fail=1 "$$(cat $(CHECKS_DIR)/bist_netlist/fault/plusargs)", \
	    $(CHECKS_DIR)/bist_netlist/fault/sim.log,$(SIM_TIMEOUT_S))
	python3 scripts/bist_netlist.py judge --log $(CHECKS_DIR)/bist_netlist/fault/sim.log --expect-fail 1 \
	    --summary $(CHECKS_DIR)/bist_netlist/fault/summary.txt

# A cell of one macro stuck at 1, planted the same way, must be refused by
# the clean run for the miscompare and for the fault that its log reports.
# The run without a fault, judged as a fault run, must be refused for the
# missing miscompare and the missing fault.
bist_netlist-bad: check-inputs
	@rm -rf $(CHECKS_DIR)/bist_netlist_bad
	python3 scripts/bist_netlist.py prepare --netlist $(NETLIST) --out $(CHECKS_DIR)/bist_netlist_bad
	python3 scripts/bist_netlist.py plant --netlist $(NETLIST) --out $(CHECKS_DIR)/bist_netlist_bad/plusargs
	$(call simulate,$(CHECKS_DIR)/bist_netlist_bad/files.f,bist_netlist_tb,"$$(cat $(CHECKS_DIR)/bist_netlist_bad/plusargs)", \
	    $(CHECKS_DIR)/bist_netlist_bad/sim.log,$(SIM_TIMEOUT_S))
	@$(call expect_fault,python3 scripts/bist_netlist.py judge --log $(CHECKS_DIR)/bist_netlist_bad/sim.log, \
	    $(CHECKS_DIR)/bist_netlist_bad/judge.log,bist_netlist,FAIL .*mbist_fail rose.*macro faults planted 1)
	@mkdir -p $(CHECKS_DIR)/bist_netlist_bad/no_fault
	$(call simulate,$(CHECKS_DIR)/bist_netlist_bad/files.f,bist_netlist_tb,+expect_fail=1, \
	    $(CHECKS_DIR)/bist_netlist_bad/no_fault/sim.log,$(SIM_TIMEOUT_S))
	@$(call expect_fault,python3 scripts/bist_netlist.py judge --log $(CHECKS_DIR)/bist_netlist_bad/no_fault/sim.log \
	    --expect-fail 1,$(CHECKS_DIR)/bist_netlist_bad/no_fault/judge.log,bist_netlist,FAIL .*mbist_fail stayed low.*macro faults planted 0)

# ------------------------------------------------------------------------------
# Utilization over the L
# ------------------------------------------------------------------------------

# The specification's figure is the starting one, judged on the first DEF
# that holds the scan flops. The checked DEF's figure is reported alone.
utilization: check-inputs
	python3 scripts/utilization.py --def $(CHECKS_DIR)/in/$(notdir $(START_DEF)) \
	    --target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE)
	python3 scripts/utilization.py --def $(CHECKS_DIR)/in/check.def

utilization-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_fault,python3 scripts/utilization.py --def tests/cases/utilization_low.def \
	    --target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE), \
	    $(CHECKS_DIR)/utilization_bad.log,utilization,FAIL utilization .* outside)

# ------------------------------------------------------------------------------
# Core-clock skew
# ------------------------------------------------------------------------------

# Both corners run even when the first fails, so that each is reported.
clock_skew: check-inputs
	@mkdir -p $(CHECKS_DIR)/clock_skew
	@status=0; for corner in $(SKEW_CORNERS); do \
	    $(call layout_check,scripts/clock_skew.tcl,$(CHECKS_DIR)/clock_skew/$$corner.log,$(LAYOUT_TIMEOUT_S), \
	        DATABASE=$(SKEW_DATABASE) CHECK_SDC=$(SKEW_SDC) CORNER=$$corner SKEW_LIMIT_NS=$(SKEW_LIMIT_NS)) || status=1; \
	    grep -h "^clock_skew:" $(CHECKS_DIR)/clock_skew/$$corner.log || echo "clock_skew: FAIL no report at $$corner"; \
	done; exit $$status

# The placed database has no clock tree, which the check must refuse.
clock_skew-bad: check-inputs
	@mkdir -p $(CHECKS_DIR)/clock_skew_bad
	@$(call expect_fault,$(call layout_check,scripts/clock_skew.tcl,$(CHECKS_DIR)/clock_skew_bad/slow.log,$(LAYOUT_TIMEOUT_S), \
	    DATABASE=$(CHECKS_DIR)/in/placed.odb CHECK_SDC=$(SKEW_SDC) CORNER=slow SKEW_LIMIT_NS=$(SKEW_LIMIT_NS)), \
	    $(CHECKS_DIR)/clock_skew_bad/slow.log,clock_skew,FAIL no clock tree)

# ------------------------------------------------------------------------------
# Hold buffer area
# ------------------------------------------------------------------------------

hold_buffers: check-inputs
	python3 scripts/hold_buffers.py --def $(CHECKS_DIR)/in/check.def --limit $(HOLD_LIMIT)

hold_buffers-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_fault,python3 scripts/hold_buffers.py --def tests/cases/hold_heavy.def --limit $(HOLD_LIMIT), \
	    $(CHECKS_DIR)/hold_buffers_bad.log,hold_buffers,FAIL hold buffers take)

own-checks-bad: $(addsuffix -bad,$(OWN_CHECKS))

.DEFAULT_GOAL := $(INCLUDER_GOAL)

# ------------------------------------------------------------------------------
# Reset assertion to the AXI outputs
# ------------------------------------------------------------------------------

# The path runs through clear pins, which sign-off timing does not follow.
# The placed design misses it, so the check is seen failing on real data.
# It reads the sign-off's slow parasitics, with their maximum RC, where a
# sign-off run newer than the database left them, and the flow's own
# extraction otherwise.
SIGNOFF_SLOW_SPEF = $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
RESET_PATH_SPEF  ?= $(if $(shell test -f $(SIGNOFF_SLOW_SPEF) -a $(SIGNOFF_SLOW_SPEF) -nt $(PLACED_ODB) && echo newer), \
                    $(SIGNOFF_SLOW_SPEF),$(basename $(PLACED_ODB)).spef)

# RESET_PATH_SIGNOFF_ONLY=1 takes the sign-off's slow parasitics alone, and
# the check fails when they are missing or not newer than both layout files.
# A changed layout must not be judged on the parasitics of the layout before.
RESET_PATH_SIGNOFF_ONLY ?=
RESET_PATH_PARASITICS    = $(if $(filter 1,$(strip $(RESET_PATH_SIGNOFF_ONLY))),$(SIGNOFF_SLOW_SPEF),$(strip $(RESET_PATH_SPEF)))

.PHONY: reset_path-parasitics

reset_path-parasitics:
	@if [ "$(strip $(RESET_PATH_SIGNOFF_ONLY))" = 1 ]; then \
	    test -f $(SIGNOFF_SLOW_SPEF) || { echo "reset_path: FAIL no sign-off parasitics $(SIGNOFF_SLOW_SPEF)"; exit 1; }; \
	    for layout in $(PLACED_ODB) $(CHECK_DEF); do \
	        test $(SIGNOFF_SLOW_SPEF) -nt $$layout || \
	            { echo "reset_path: FAIL sign-off parasitics $(SIGNOFF_SLOW_SPEF) not newer than $$layout"; exit 1; }; \
	    done; \
	fi

reset_path: reset_path-parasitics check-inputs
	@mkdir -p $(CHECKS_DIR)/reset_path
	@echo "reset_path: parasitics $(RESET_PATH_PARASITICS)"
	@status=0; $(call layout_check,scripts/reset_path.tcl,$(CHECKS_DIR)/reset_path/slow.log,$(LAYOUT_TIMEOUT_S), \
	    DATABASE=$(SKEW_DATABASE) CHECK_SDC=$(SKEW_SDC) SPEF=$(RESET_PATH_PARASITICS)) || status=1; \
	grep -h "^reset_path:" $(CHECKS_DIR)/reset_path/slow.log || echo "reset_path: FAIL no report"; exit $$status

# A reset asserted 16 ns after the AXI edge must miss the AXI output budget,
# and one asserted 5.5 ns after it the stream budgets.
reset_path-bad: check-inputs
	@mkdir -p $(CHECKS_DIR)/reset_path_bad
	@$(call expect_fault,$(call layout_check,scripts/reset_path.tcl,$(CHECKS_DIR)/reset_path_bad/slow.log,$(LAYOUT_TIMEOUT_S), \
	    DATABASE=$(SKEW_DATABASE) CHECK_SDC=$(SKEW_SDC) LATE_RESET_NS=16.0), \
	    $(CHECKS_DIR)/reset_path_bad/slow.log,reset_path,FAIL rst_n to s_axi_awready)
	@$(call expect_fault,$(call layout_check,scripts/reset_path.tcl,$(CHECKS_DIR)/reset_path_bad/stream.log,$(LAYOUT_TIMEOUT_S), \
	    DATABASE=$(SKEW_DATABASE) CHECK_SDC=$(SKEW_SDC) LATE_STREAM_RESET_NS=5.5), \
	    $(CHECKS_DIR)/reset_path_bad/stream.log,reset_path,FAIL rst_n to out_valid)

# ------------------------------------------------------------------------------
# AXI reset kept out of the core domain
# ------------------------------------------------------------------------------

# The paths run through clear pins, which sign-off timing does not follow,
# so the check opens those arcs in a session of its own. Its bad input is a
# two-register netlist in which the AXI reset clears a register that a clk
# register samples.
reset_cross: check-inputs
	@mkdir -p $(CHECKS_DIR)/reset_cross
	@status=0; $(call layout_check,scripts/reset_cross.tcl,$(CHECKS_DIR)/reset_cross/slow.log,$(LAYOUT_TIMEOUT_S), \
	    DATABASE=$(SKEW_DATABASE) CHECK_SDC=$(SKEW_SDC)) || status=1; \
	grep -h "^reset_cross:" $(CHECKS_DIR)/reset_cross/slow.log || echo "reset_cross: FAIL no report"; exit $$status

reset_cross-bad:
	@mkdir -p $(CHECKS_DIR)/reset_cross_bad
	@$(call expect_fault,$(call layout_check,scripts/reset_cross.tcl,$(CHECKS_DIR)/reset_cross_bad/slow.log,$(LAYOUT_TIMEOUT_S), \
	    NETLIST=tests/cases/reset_cross_bad.v TOP=reset_cross_bad CHECK_SDC=tests/cases/reset_cross_bad.sdc), \
	    $(CHECKS_DIR)/reset_cross_bad/slow.log,reset_cross,FAIL s_axi_aresetn reaches u_taken/D)

# ------------------------------------------------------------------------------
# Spares taken by a metal-only change
# ------------------------------------------------------------------------------

# The spare check of a changed layout against the list of the spares that
# the change connected. A metal-only change keeps the floorplan, so the
# channel regions come from the flow's floorplan DEF.
SPARE_DEF     ?=
SPARE_USED    ?=
SPARE_REGIONS ?= $(FLOW_DIR)/2_floorplan.def

.PHONY: spares_used spares_used-bad

spares_used:
	@test -n "$(SPARE_DEF)" -a -n "$(SPARE_USED)" || { echo "spares_used: FAIL SPARE_DEF and SPARE_USED not given"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/spares_used
	@status=0; python3 scripts/check_spares.py --def $(SPARE_DEF) --regions $(SPARE_REGIONS) --used $(SPARE_USED) \
	    > $(CHECKS_DIR)/spares_used/check.log 2>&1 || status=1; cat $(CHECKS_DIR)/spares_used/check.log; exit $$status

# The list without its first entry must be refused for the spare that is
# connected but not listed, and the list with an unused spare NAND gate
# added for the gate that is listed but not connected.
spares_used-bad:
	@test -n "$(SPARE_DEF)" -a -n "$(SPARE_USED)" || { echo "spares_used-bad: FAIL SPARE_DEF and SPARE_USED not given"; exit 1; }
	@rm -rf $(CHECKS_DIR)/spares_used_bad
	@mkdir -p $(CHECKS_DIR)/spares_used_bad
	@for kind in unlisted extra; do \
	    python3 scripts/check_spares.py --def $(SPARE_DEF) --used $(SPARE_USED) --plant $$kind \
	        --out $(CHECKS_DIR)/spares_used_bad/$$kind.txt || exit 1; \
	done
	@$(call expect_fault,python3 scripts/check_spares.py --def $(SPARE_DEF) --regions $(SPARE_REGIONS) \
	    --used $(CHECKS_DIR)/spares_used_bad/unlisted.txt, \
	    $(CHECKS_DIR)/spares_used_bad/unlisted.log,spares_used,^FAULT used .*: connected. missing from the list)
	@$(call expect_fault,python3 scripts/check_spares.py --def $(SPARE_DEF) --regions $(SPARE_REGIONS) \
	    --used $(CHECKS_DIR)/spares_used_bad/extra.txt, \
	    $(CHECKS_DIR)/spares_used_bad/extra.log,spares_used,^FAULT used .*: listed. not connected)

# ------------------------------------------------------------------------------
# Static drop by tap
# ------------------------------------------------------------------------------

IR_PICTURE_DIR    ?= $(SIGNOFF_DIR)/ir_pictures
IR_TYPICAL_CORNER ?= typ_1p20V_25C
IR_TYPICAL_DIR    ?= build/ir_typical
IR_THREADS        ?= 4

.PHONY: ir-typical ir-report-bad

# The current through each supply tap, the worst drop on each rail and a map
# of each rail's drop, from the output folder of the last full sign-off run.
ir-report:
	python3 scripts/ir_report.py --run $(SIGNOFF_DIR) --taps flow/taps.tcl --pictures $(IR_PICTURE_DIR)

# The same workload at the typical corner, for comparison only: run-time
# copies of the limits and the configuration with the typical corner and the
# macros' power from the typical Liberty, and only power and ir run. The
# report follows even when that run fails, so that its figures are seen.
IR_LIMITS_TOML ?= $(subst .toml,.limits.toml,$(SIGNOFF_TOML))
IR_CLOCK_MHZ   ?= $(if $(filter %_125.toml,$(SIGNOFF_TOML)),125,115)

ir-typical:
	@rm -rf $(IR_TYPICAL_DIR)
	@mkdir -p $(IR_TYPICAL_DIR)
	sed 's/^corner = "[^"]*"/corner = "$(IR_TYPICAL_CORNER)"/' $(IR_LIMITS_TOML) \
	    > $(IR_TYPICAL_DIR)/matadi.limits.toml
	grep -q '^corner = "$(IR_TYPICAL_CORNER)"' $(IR_TYPICAL_DIR)/matadi.limits.toml
	python3 scripts/macro_power.py --toml --corner $(IR_TYPICAL_CORNER) --clock-mhz $(IR_CLOCK_MHZ) \
	    > $(IR_TYPICAL_DIR)/macro_mw.toml
	sed -e 's|^include *= *"$(IR_LIMITS_TOML)"|include = "$(IR_TYPICAL_DIR)/matadi.limits.toml"|' \
	    -e '/^macro_mw\./d' -e '/^workload *=/r $(IR_TYPICAL_DIR)/macro_mw.toml' $(SIGNOFF_TOML) \
	    > $(IR_TYPICAL_DIR)/matadi.toml
	grep -A1 '^workload *=' $(IR_TYPICAL_DIR)/matadi.toml | grep -q '^macro_mw\.'
	grep -q '^include = "$(IR_TYPICAL_DIR)/matadi.limits.toml"' $(IR_TYPICAL_DIR)/matadi.toml
	@status=0; $(SIGNOFF) run $(IR_TYPICAL_DIR)/matadi.toml --only power,ir -j $(IR_THREADS) --out $(IR_TYPICAL_DIR)/run \
	    > $(IR_TYPICAL_DIR)/signoff.log 2>&1 || status=1; tail -n 1 $(IR_TYPICAL_DIR)/signoff.log; \
	python3 scripts/ir_report.py --run $(IR_TYPICAL_DIR)/run --taps flow/taps.tcl --pictures $(IR_TYPICAL_DIR)/pictures \
	    || status=1; exit $$status

# A run folder whose VDD voltages end in a cut line, and a folder that is absent
ir-report-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_fault,python3 scripts/ir_report.py --run tests/cases/ir_report_bad --taps flow/taps.tcl, \
	    $(CHECKS_DIR)/ir_report_bad.log,ir_report,FAIL .*VDD.voltage.csv line 4)
	@$(call expect_fault,python3 scripts/ir_report.py --run $(CHECKS_DIR)/ir_report_absent --taps flow/taps.tcl, \
	    $(CHECKS_DIR)/ir_report_absent.log,ir_report,FAIL .*report.json: missing)

own-checks-bad: ir-report-bad
