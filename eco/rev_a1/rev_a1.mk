REVA1_DESIGN = planet_p2p_reva1
REVA1_BUILD = build/$(REVA1_DESIGN)
REVA1_SOURCES = $(REVA1_BUILD)/src
REVA1_PATCH = eco/rev_a1/rtl.patch
REVA1_RTL_LIST = $(REVA1_SOURCES)/rtl.f
REVA1_DESIGN_FILE = $(REVA1_BUILD)/design.json
REVA1_START_DEF = $(REVA1_BUILD)/start/floorplan_a.def
REVA1_COMPARE = $(REVA1_BUILD)/reports/def_compare
REVA1_MAKE = $(MAKE) DESIGN=$(REVA1_DESIGN) BUILD=$(REVA1_BUILD)
REVA1_SIGNOFF = signoff/$(REVA1_DESIGN).toml

.PHONY: ci-revision-a1 reva1 reva1-sources reva1-start reva1-design reva1-def-compare reva1-frozen reva1-early

# STAGE SETTINGS
# Revision A1 is revision A's RTL with the mend of its port faults, laid out again on revision A's
# floorplan. The netlist, the floorplan stage and one hook differ from revision A: placement,
# clock tree, routing and the routed ECO are revision A's own scripts, and the hooks are revision
# A's but for the size of the hold queue's memory clock buffers after the tree.
ifeq ($(DESIGN),$(REVA1_DESIGN))
RTL_LIST = $(REVA1_RTL_LIST)
HOOKS_DIR = eco/rev_a1/hooks
FLOORPLAN_SCRIPT = eco/rev_b/2_floorplan.tcl
FLOORPLAN_INPUTS = $(FLOORPLAN_SCRIPT) eco/rev_b/settings.tcl $(REVA1_START_DEF)
README_PICTURE = doc/layout_reva1.png
export START_DEF = $(REVA1_START_DEF)

$(STAMPS)/synth.sha256: $(REVA1_RTL_LIST)
$(STAMPS)/floorplan.sha256: $(REVA1_START_DEF)
endif

# PATCHED SOURCES
reva1-sources: $(REVA1_RTL_LIST)

$(REVA1_BUILD)/stamps/sources.sha256: FORCE
	$(call stamp,sources,patch --version | sed -n 1p,$(PATCHED_TREE) $(REVA1_PATCH))

$(REVA1_RTL_LIST): $(REVA1_BUILD)/stamps/sources.sha256
	$(call patched_sources,$(REVA1_SOURCES),$(REVA1_PATCH))

reva1-design: $(REVA1_DESIGN_FILE)

$(REVA1_DESIGN_FILE): $(REVA1_RTL_LIST) scripts/design_json.py
	$(PYTHON) scripts/design_json.py $(REVA1_RTL_LIST) $@ --bench-root $(REVA1_SOURCES)

# START FLOORPLAN
reva1-start: $(REVA1_START_DEF)

$(REVA1_BUILD)/stamps/start.sha256: FORCE
	$(call stamp,start,$(PNR_VERSION),$(START_DEF_INPUTS))

$(REVA1_START_DEF): $(REVA1_BUILD)/stamps/start.sha256
	$(call start_def_run,$(REVA1_DESIGN),$(REVA1_BUILD))

# WHOLE FLOW
#   make reva1 THREADS=8                  the flow to GDS, its checks and the DEF comparison
#   make DESIGN=planet_p2p_reva1 STAGE    one stage or check of the Makefile
#   make reva1-frozen, make reva1-early   sign-off of the frozen floorplan and of the placed design
reva1: $(REVA1_DESIGN_FILE)
	$(REVA1_MAKE) final gds check
	$(MAKE) reva1-def-compare

# Macros and supply shapes of the final DEF against revision A's floorplan
reva1-def-compare:
	@mkdir -p $(REVA1_COMPARE)
	$(COMPARE_DEF) $(REVA_BUILD)/2_floorplan.def $(REVA1_BUILD)/final.def | tee $(REVA1_COMPARE)/final.log

# SIGN-OFF
reva1-frozen: $(REVA1_DESIGN_FILE)
	signoff run $(REVA1_SIGNOFF) --only frozen --out build/signoff/reva1.frozen -j $(SIGNOFF_JOBS)

reva1-early: $(REVA1_DESIGN_FILE)
	signoff run $(REVA1_SIGNOFF) --early $(REVA1_BUILD)/3_place.def --out build/signoff/reva1.early -j $(SIGNOFF_JOBS)

# CONTINUOUS INTEGRATION
# Revision A1's part of make ci: bench, coverage and mutants on the patched sources, the flow
# through the routed ECO with its gate, the DEF comparison, the frozen floorplan, the clock
# figures, the early sign-off of the placed design, the cell counts, the equivalence of the
# routed netlist with the patched RTL, the idle return test, the port tests and the tests of two
# mutation survivors.
ci-revision-a1: $(REVA1_DESIGN_FILE)
	$(call run_steps,revision A1,"$(REVA1_MAKE) bench" "$(REVA1_MAKE) mutants" "$(REVA1_MAKE) final check" \
		"$(MAKE) reva1-def-compare" "$(MAKE) reva1-frozen" "$(REVA1_MAKE) clock-figures" "$(MAKE) reva1-early" \
		"$(PYTHON) scripts/check_cells.py $(REVA1_BUILD)/synth/$(TOP).v --max-cells 110000" \
		"$(PYTHON) scripts/check_cells.py $(REVA1_BUILD)/final.def" "$(REVA1_MAKE) equiv-final" \
		"$(REVA1_MAKE) idle-return" "$(REVA1_MAKE) port-tests" "$(MAKE) port-tests-fail" \
		"$(REVA1_MAKE) survivor-tests" "$(REVA1_MAKE) survivor-tests-fail")
