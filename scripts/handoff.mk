# ==============================================================================
# handoff.mk : handoff SPEF against the final DEF and the sign-off parasitics
# ==============================================================================

# Each corner's SPEF of the handoff is read with the final DEF: every signal
# net with all its instance pins and ports, and each net's total capacitance
# against the parasitics that the sign-off run in SIGNOFF_DIR extracted from
# the same layout. The DEF that the sign-off run read must be this DEF.
SPEF_DEF        ?= $(FLOW_DIR)/8_final.def
SPEF_CORNERS    ?= $(HANDOFF_CORNERS)
SPEF_CHECK_DIR  ?= $(HANDOFF_DIR)/spef_check
SPEF_REFERENCE   = $(SIGNOFF_DIR)/parasitics/$(SIGNOFF_CORNER_$(1)).spef
SPEF_REFERENCE_DEF = $(SIGNOFF_DIR)/layout/final.def

# The sign-off's name of each handoff corner
SIGNOFF_CORNER_slow ?= slow_1p08V_125C
SIGNOFF_CORNER_typ  ?= typ_1p20V_25C
SIGNOFF_CORNER_fast ?= fast_1p32V_m40C

# Limits. The handoff's extraction and the sign-off's read the same rules
# with different programs. On the final layout of run 29 (run record Typical
# Views and the SPEF Check) a net of 10 fF or more differed by up to 21.5 %,
# mostly clock tree leaves, and a smaller net by up to 2.08 fF, at each of
# the three corners. The limit of a net is the larger of 25 % of its
# sign-off total and 2.5 fF, about a fifth above the largest seen. The sum
# over all nets differed by 1.72 % at each corner. Its limit of 3 % fails a
# SPEF with the capacitance unit of a neighbouring corner, 10.7 % or more
# off, which moves most nets by less than the per-net limit.
SPEF_TOLERANCE_PCT     ?= 25
SPEF_FLOOR_FF          ?= 2.5
SPEF_SUM_TOLERANCE_PCT ?= 3

# SPEF, corner, reference corner
spef_check = python3 scripts/spef_check.py check --def $(SPEF_DEF) --spef $(1) --label $(2) \
             --reference $(call SPEF_REFERENCE,$(3)) --reference-def $(SPEF_REFERENCE_DEF) \
             --tolerance-pct $(SPEF_TOLERANCE_PCT) --floor-ff $(SPEF_FLOOR_FF) \
             --sum-tolerance-pct $(SPEF_SUM_TOLERANCE_PCT) --worst 10

.PHONY: handoff-spef handoff-spef-bad

handoff-spef:
	@$(if $(strip $(SPEF_CORNERS)),true,echo "handoff-spef: no corner to check"; exit 1)
	@mkdir -p $(SPEF_CHECK_DIR)
	@status=0; $(foreach corner,$(SPEF_CORNERS), \
	    $(call spef_check,$(HANDOFF_DIR)/matadi_$(corner).spef,$(corner),$(corner)) \
	        > $(SPEF_CHECK_DIR)/$(corner).txt || status=1; \
	    grep -v "^FAULT" $(SPEF_CHECK_DIR)/$(corner).txt; grep -m 10 "^FAULT" $(SPEF_CHECK_DIR)/$(corner).txt;) \
	exit $$status

# Bad inputs, each of which must fail with its fault:
# - a copy of the slow SPEF without the net u_axi.core_up and with every
#   capacitance of u_corner_turn.g_tile[1].u_tile.bist_miss[0] half as large
#   again and 5 fF added, so that the change exceeds both limits of a net
#   whatever its length (1.5 times alone passed on the short net of run 32);
# - the slow SPEF against the sign-off's typical parasitics;
# - a SPEF that is not there, one cut before its first net, one cut inside a
#   net, and one with a capacitance line that lacks its value.
SPEF_BAD_REMOVE ?= u_axi.core_up
SPEF_BAD_SCALE  ?= u_corner_turn.g_tile[1].u_tile.bist_miss[0]
SPEF_BAD         = $(SPEF_CHECK_DIR)/bad

handoff-spef-bad:
	@rm -rf $(SPEF_BAD)
	@mkdir -p $(SPEF_BAD)
	python3 scripts/spef_check.py plant --spef $(HANDOFF_DIR)/matadi_slow.spef --remove-net '$(SPEF_BAD_REMOVE)' \
	    --scale-net '$(SPEF_BAD_SCALE)' --factor 1.5 --add-ff 5.0 --out $(SPEF_BAD)/planted.spef
	@$(call expect_fault,$(call spef_check,$(SPEF_BAD)/planted.spef,slow,slow),$(SPEF_BAD)/planted.txt, \
	    handoff-spef,^FAULT slow net u_axi.core_up: in the DEF$(comma) not in the SPEF)
	@grep -q '^FAULT slow net u_corner_turn.g_tile\[1\].u_tile.bist_miss\[0\]: total .* fF, sign-off ' $(SPEF_BAD)/planted.txt || \
	    { echo "handoff-spef-bad: failed without the fault on the scaled net"; exit 1; }
	@$(call expect_fault,$(call spef_check,$(HANDOFF_DIR)/matadi_slow.spef,slow,typ),$(SPEF_BAD)/corner.txt, \
	    handoff-spef,^FAULT slow sum: )
	@$(call expect_fault,$(call spef_check,$(SPEF_BAD)/absent.spef,slow,slow),$(SPEF_BAD)/absent.txt, \
	    handoff-spef,^spef_check: FAIL slow .*absent.spef: cannot be read)
	awk '/^\*D_NET/ { exit } { print }' $(HANDOFF_DIR)/matadi_slow.spef > $(SPEF_BAD)/no_nets.spef
	@$(call expect_fault,$(call spef_check,$(SPEF_BAD)/no_nets.spef,slow,slow),$(SPEF_BAD)/no_nets.txt, \
	    handoff-spef,^spef_check: FAIL slow .*no_nets.spef: no \*D_NET)
	awk '/^\*D_NET/ { nets++ } nets == 2 && /^\*RES/ { exit } { print }' $(HANDOFF_DIR)/matadi_slow.spef \
	    > $(SPEF_BAD)/cut.spef
	@$(call expect_fault,$(call spef_check,$(SPEF_BAD)/cut.spef,slow,slow),$(SPEF_BAD)/cut.txt, \
	    handoff-spef,^spef_check: FAIL slow .*cut.spef: net .* has no \*END)
	awk '{ print } /^\*CAP/ && !done { print "1 *1:1"; done = 1 }' $(HANDOFF_DIR)/matadi_slow.spef \
	    > $(SPEF_BAD)/unread.spef
	@$(call expect_fault,$(call spef_check,$(SPEF_BAD)/unread.spef,slow,slow),$(SPEF_BAD)/unread.txt, \
	    handoff-spef,^spef_check: FAIL slow .*unread.spef:[0-9]*: unread capacitance line)
