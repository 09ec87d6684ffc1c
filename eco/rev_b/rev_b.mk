REVB_DESIGN = planet_p2p_revb
REVB_BUILD = build/$(REVB_DESIGN)
REVB_SOURCES = $(REVB_BUILD)/src
REVB_PATCHES = $(REVA1_PATCH) $(sort $(wildcard eco/rev_b/*.patch))
REVB_RTL_LIST = $(REVB_SOURCES)/rtl.f
REVB_DESIGN_FILE = $(REVB_BUILD)/design.json
REVB_START_DEF = $(REVB_BUILD)/start/floorplan_a.def
REVB_COMPARE = $(REVB_BUILD)/reports/def_compare
REVB_MAKE = $(MAKE) DESIGN=$(REVB_DESIGN) BUILD=$(REVB_BUILD)
REVB_SIGNOFF = signoff/$(REVB_DESIGN).toml
COMPARE_DEF = $(PYTHON) eco/rev_b/compare_def.py

.PHONY: ci-revision-b revb revb-sources revb-start revb-design revb-def-compare revb-def-compare-test revb-frozen revb-early \
	revb-idle-return revb-idle-return-test

# STAGE SETTINGS
# Under DESIGN=planet_p2p_revb synthesis reads the patched copy and the floorplan the start DEF
ifeq ($(DESIGN),$(REVB_DESIGN))
RTL_LIST = $(REVB_RTL_LIST)
FLOORPLAN_SCRIPT = eco/rev_b/2_floorplan.tcl
# The stock hooks, and at the routed ECO the port reference and hold margin of revision B
HOOKS_DIR = eco/rev_b/hooks
README_PICTURE = doc/layout_revb.png
FLOORPLAN_INPUTS = $(FLOORPLAN_SCRIPT) eco/rev_b/settings.tcl $(REVB_START_DEF)
# The memories are clocked through gates of their own, which the tree joins at planned points
CTS_SCRIPT = eco/rev_b/4_cts.tcl
CTS_INPUTS = $(CTS_SCRIPT) eco/rev_b/settings.tcl
export START_DEF = $(REVB_START_DEF)

$(STAMPS)/synth.sha256: $(REVB_RTL_LIST)
$(STAMPS)/floorplan.sha256: $(REVB_START_DEF)
endif

# PATCHED SOURCES
# Revision A's mend comes first, then the final drop
revb-sources: $(REVB_RTL_LIST)

$(REVB_BUILD)/stamps/sources.sha256: FORCE
	$(call stamp,sources,patch --version | sed -n 1p,$(PATCHED_TREE) $(REVB_PATCHES))

$(REVB_RTL_LIST): $(REVB_BUILD)/stamps/sources.sha256
	$(call patched_sources,$(REVB_SOURCES),$(REVB_PATCHES))

revb-design: $(REVB_DESIGN_FILE)

$(REVB_DESIGN_FILE): $(REVB_RTL_LIST) scripts/design_json.py
	$(PYTHON) scripts/design_json.py $(REVB_RTL_LIST) $@ --bench-root $(REVB_SOURCES)

# START FLOORPLAN
# Revision A's floorplan less its standard cells and inner nets, written as DEF
revb-start: $(REVB_START_DEF)

$(REVB_BUILD)/stamps/start.sha256: FORCE
	$(call stamp,start,$(PNR_VERSION),$(START_DEF_INPUTS))

$(REVB_START_DEF): $(REVB_BUILD)/stamps/start.sha256
	$(call start_def_run,$(REVB_DESIGN),$(REVB_BUILD))

# WHOLE FLOW
# Revision B is a late RTL change of the same top, laid out on revision A's floorplan. The patches
# eco/rev_b/*.patch are applied to a copy of rtl/ and tb/, and the stages of the Makefile run with
# DESIGN=planet_p2p_revb into build/planet_p2p_revb, with the floorplan stage of eco/rev_b.
#   make revb THREADS=4                   everything below, then the flow checks and the DEF comparison
#   make DESIGN=planet_p2p_revb STAGE     one stage or check of the Makefile (synth, floorplan ... final, gds, check)
#   make revb-def-compare-test            the comparison must fail on a moved macro and on a moved M9 strap
#   make revb-frozen, make revb-early     sign-off of the frozen floorplan and of the placed design
#   make revb-idle-return                 token returns after a long idle stretch on the patched RTL
#   make revb-idle-return-test            that test must fail with the hold queue's read gate broken
#   make revb-group-write                 group writes in every pipe and slot, seen at egress and read back
#   make revb-group-write-test            that test must fail with bit 1 of a written group stored as 0
revb: $(REVB_DESIGN_FILE)
	$(REVB_MAKE) final gds check
	$(MAKE) revb-def-compare

# DEF COMPARISON
# Macros and supply shapes of revision B's final DEF against revision A's floorplan. Like the
# scan simulations, these targets never start the flow and fail when a DEF is missing.
revb-def-compare:
	@mkdir -p $(REVB_COMPARE)
	$(COMPARE_DEF) $(REVA_BUILD)/2_floorplan.def $(REVB_BUILD)/final.def | tee $(REVB_COMPARE)/final.log

# $(1): expected exit code, $(2): log name, $(3) and $(4): the DEF files
define expect_compare
@code=0; $(COMPARE_DEF) $(3) $(4) > $(REVB_COMPARE)/$(2).log 2>&1 || code=$$?; \
	cat $(REVB_COMPARE)/$(2).log; \
	if [ $$code -ne $(1) ]; then echo "$(2): exit $$code, expected $(1)"; exit 1; fi; \
	echo "$(2): exit $$code as expected"
endef

# A moved macro and a moved strap must each show as a difference (exit 1), not as a parse failure,
# and a DEF cut off inside SPECIALNETS as one that cannot be read (exit 2)
revb-def-compare-test: $(REVB_START_DEF) eco/rev_b/compare_def.py eco/rev_b/shift_def.py scripts/def_sections.py
	@mkdir -p $(REVB_COMPARE)
	$(PYTHON) eco/rev_b/shift_def.py $(REVB_START_DEF) $(REVB_COMPARE)/macro_moved.def --macro --dx 0.432
	$(PYTHON) eco/rev_b/shift_def.py $(REVB_START_DEF) $(REVB_COMPARE)/strap_moved.def --strap M9 --dx 1.08
	sed '/^END SPECIALNETS/,$$d' $(REVB_START_DEF) > $(REVB_COMPARE)/cut_off.def
	$(call expect_compare,0,unmodified,$(REVA_BUILD)/2_floorplan.def,$(REVB_START_DEF))
	$(call expect_compare,1,macro_moved,$(REVB_START_DEF),$(REVB_COMPARE)/macro_moved.def)
	$(call expect_compare,1,strap_moved,$(REVB_START_DEF),$(REVB_COMPARE)/strap_moved.def)
	$(call expect_compare,2,cut_off,$(REVB_START_DEF),$(REVB_COMPARE)/cut_off.def)

# IDLE RETURN TEST
# Each run copies the patched RTL into a folder of its own, so that a rebuild of the patched sources
# cannot change a run under way. The fault copy has the return term taken out of the hold queue's
# read gate, so a return after idle reads a closed memory, and the test must catch that itself.
REVB_IDLE_RETURN = $(IDLE_RETURN_DIR)/revb
REVB_IDLE_FAULT = $(IDLE_RETURN_DIR)/fault
IDLE_RETURN_FAULT = tests/cases/idle_return_fault.patch
IDLE_RETURN_DATA_CHECKS = unknown bits|stale|content|order|missing

# $(1): folder of the copy, with its file list from the repository root
define revb_rtl_copy
rm -rf $(1)
mkdir -p $(1)
cp -r $(REVB_SOURCES)/rtl $(1)/
sed -E -e '/^[[:space:]]*(\/\/|#|$$)/b' -e 's:^([[:space:]]*)(\+incdir\+)?:\1\2$(1)/:' $(1)/rtl/files.f > $(1)/rtl.f
endef

revb-idle-return: $(REVB_RTL_LIST)
	$(call revb_rtl_copy,$(REVB_IDLE_RETURN))
	$(call idle_return_run,$(REVB_IDLE_RETURN)/rtl.f) 2>&1 | tee $(REVB_IDLE_RETURN)/sim.log
	tail -n 1 $(REVB_IDLE_RETURN)/sim.log | grep -qx "IDLE RETURN PASSED"

# Passes only when the run fails on one of the test's own data checks. The release engine's
# assertion on a read outside the window fires too, and no define leaves it out.
revb-idle-return-test: $(REVB_RTL_LIST) $(IDLE_RETURN_FAULT)
	$(call revb_rtl_copy,$(REVB_IDLE_FAULT))
	patch -d $(REVB_IDLE_FAULT) -p1 --batch --no-backup-if-mismatch < $(IDLE_RETURN_FAULT)
	@code=0; $(call idle_return_run,$(REVB_IDLE_FAULT)/rtl.f) > $(REVB_IDLE_FAULT)/sim.log 2>&1 || code=$$?; \
	if [ $$code -eq 0 ]; then echo "idle return test passed with the broken read gate"; exit 1; fi; \
	if ! grep "^IDLE RETURN FAILED" $(REVB_IDLE_FAULT)/sim.log; then \
		echo "idle return test stopped with exit $$code and no result line"; exit 1; fi; \
	echo "failed checks of the test, by name:"; \
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(REVB_IDLE_FAULT)/sim.log | sort | uniq -c; \
	if ! grep -E -m 4 "^FAIL ($(IDLE_RETURN_DATA_CHECKS)):" $(REVB_IDLE_FAULT)/sim.log; then \
		echo "no data check of the test caught the broken read gate"; exit 1; fi; \
	if grep -q "hold memory read outside its clock window" $(REVB_IDLE_FAULT)/sim.log; then \
		echo "the release engine's read window assertion fired as well"; fi; \
	echo "IDLE RETURN TEST PASSED"

# GROUP WRITE TEST
# Revision B only, since revision A refuses the group and permission targets. The copies and their
# file lists are made as for the idle return test. The fault copy stores bit 1 of every written
# group as 0, in all eight pipes, because the permission unit has no pipe number to pick one by.
GROUP_WRITE_DIR = build/group_write
GROUP_WRITE_LIST = tests/group_write/files.f
GROUP_WRITE_TOP = group_write_tb
REVB_GROUP_WRITE = $(GROUP_WRITE_DIR)/revb
REVB_GROUP_FAULT = $(GROUP_WRITE_DIR)/fault
GROUP_WRITE_FAULT = tests/cases/group_write_fault.patch
GROUP_WRITE_DATA_CHECKS = word order stray read-back counter

# $(1): file list of the RTL
group_write_run = $(call NETLIST_SIM_RUN,tests/group_write,$(GROUP_WRITE_LIST),$(GROUP_WRITE_TOP),$(call rtl_sources,$(1)))

.PHONY: revb-group-write revb-group-write-test

revb-group-write: $(REVB_RTL_LIST)
	$(call revb_rtl_copy,$(REVB_GROUP_WRITE))
	$(call group_write_run,$(REVB_GROUP_WRITE)/rtl.f) 2>&1 | tee $(REVB_GROUP_WRITE)/sim.log
	tail -n 1 $(REVB_GROUP_WRITE)/sim.log | grep -qx "GROUP WRITE PASSED"

# Passes only when the run fails on one of the test's own data checks
revb-group-write-test: $(REVB_RTL_LIST) $(GROUP_WRITE_FAULT)
	$(call revb_rtl_copy,$(REVB_GROUP_FAULT))
	patch -d $(REVB_GROUP_FAULT) -p1 --batch --no-backup-if-mismatch < $(GROUP_WRITE_FAULT)
	@code=0; $(call group_write_run,$(REVB_GROUP_FAULT)/rtl.f) > $(REVB_GROUP_FAULT)/sim.log 2>&1 || code=$$?; \
	if [ $$code -eq 0 ]; then echo "group write test passed with bit 1 of written groups stored as 0"; exit 1; fi; \
	if ! grep "^GROUP WRITE FAILED" $(REVB_GROUP_FAULT)/sim.log; then \
		echo "group write test stopped with exit $$code and no result line"; exit 1; fi; \
	echo "failed checks of the test, by name:"; \
	sed -n 's/^failed \(.*\) checks: /\1 /p' $(REVB_GROUP_FAULT)/sim.log; \
	caught=0; for name in $(GROUP_WRITE_DATA_CHECKS); do \
		grep -m 1 "^FAIL $$name:" $(REVB_GROUP_FAULT)/sim.log && caught=1; done; \
	if [ $$caught -eq 0 ]; then echo "no data check of the test caught the stored group bit"; exit 1; fi; \
	echo "GROUP WRITE TEST PASSED"

# SIGN-OFF
revb-frozen: $(REVB_DESIGN_FILE)
	signoff run $(REVB_SIGNOFF) --only frozen --out build/signoff/revb.frozen -j $(SIGNOFF_JOBS)

revb-early: $(REVB_DESIGN_FILE)
	signoff run $(REVB_SIGNOFF) --early $(REVB_BUILD)/3_place.def --out build/signoff/revb.early -j $(SIGNOFF_JOBS)

# CONTINUOUS INTEGRATION
# Revision B's part of make ci: bench, coverage and mutants on the patched sources, the flow
# through the routed ECO with its gate, the DEF comparison and its failing test, the frozen
# floorplan, the clock figures, the early sign-off of the placed design, the cell counts, the
# equivalence of the routed netlist with the patched RTL, and the tests of our own on its RTL.
ci-revision-b: $(REVB_DESIGN_FILE)
	$(call run_steps,revision B,"$(REVB_MAKE) bench" "$(REVB_MAKE) mutants" "$(REVB_MAKE) final check" \
		"$(MAKE) revb-def-compare" "$(MAKE) revb-def-compare-test" "$(MAKE) revb-frozen" \
		"$(REVB_MAKE) clock-figures" "$(MAKE) revb-early" \
		"$(PYTHON) scripts/check_cells.py $(REVB_BUILD)/synth/$(TOP).v --max-cells 110000" \
		"$(PYTHON) scripts/check_cells.py $(REVB_BUILD)/final.def" "$(REVB_MAKE) equiv-final" \
		"$(MAKE) revb-idle-return" "$(MAKE) revb-idle-return-test" \
		"$(MAKE) revb-group-write" "$(MAKE) revb-group-write-test" "$(REVB_MAKE) port-tests" \
		"$(REVB_MAKE) survivor-tests" "$(REVB_MAKE) survivor-tests-fail")
