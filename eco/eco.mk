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

$(ECO_DIR)/design.json: $(ECO_PATCH) $(DESIGN_JSON) $(RTL_FILES) scripts/eco_design.py
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	patch -p1 --batch --forward --fuzz=0 -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_DIR)/patch.log 2>&1 || \
	    { cat $(ECO_DIR)/patch.log; echo "eco-src: $(ECO_PATCH) does not apply"; exit 1; }
	@if grep -q "offset\|fuzz" $(ECO_DIR)/patch.log; then cat $(ECO_DIR)/patch.log; \
	    echo "eco-src: $(ECO_PATCH) applies only with an offset or fuzz"; exit 1; fi
	python3 scripts/eco_design.py --design $(ECO_SRC)/design.json --folder $(ECO_SRC) \
	    --plusarg +cases=$(ECO_SRC)/tests/cases --out $@
