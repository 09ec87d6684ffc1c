DESIGN ?= planet_p2p
TOP ?= planet_p2p
BUILD ?= build/$(DESIGN)
THREADS ?= 8
SLOTS ?=
RTL_LIST ?= rtl/files.f
FLOORPLAN_SCRIPT ?= flow/2_floorplan.tcl
FLOORPLAN_INPUTS ?= $(FLOORPLAN_SCRIPT)
CTS_SCRIPT ?= flow/4_cts.tcl
CTS_INPUTS ?= $(CTS_SCRIPT)
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 4

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

# STAGE INPUTS
STAMPS = $(BUILD)/stamps
LOGS = $(BUILD)/logs
NETLIST = $(BUILD)/synth/$(TOP).v
SDC_FILE = constraints/planet_p2p_flow.sdc
FUNC_SDC = constraints/planet_p2p_func.sdc
SHIFT_SDC = constraints/planet_p2p_shift.sdc
SDC_FILES = $(sort $(wildcard constraints/*.sdc))

RTL_FILES = $(shell sed -e 's://.*::' -e 's:\#.*::' $(RTL_LIST) 2>/dev/null | grep -v '^[[:space:]]*[-+]' || true)
RTL_INCLUDES = $(foreach folder,$(shell sed -n 's:^[[:space:]]*+incdir+::p' $(RTL_LIST) 2>/dev/null | tr '+' ' '),$(wildcard $(folder)/*))

FLOW_SHARED = $(filter-out flow/2_% flow/3_% flow/4_% flow/5_% flow/6_% flow/7_%,$(wildcard flow/*.tcl))
STAGE_INPUTS = $(FLOW_SHARED) $(wildcard $(HOOKS_DIR)/*.tcl) $(SDC_FILES) tools/tools.mk

export DESIGN TOP BUILD THREADS SLOTS RTL_LIST PLATFORM_DIR NETLIST SDC_FILE FUNC_SDC SHIFT_SDC
export SYNTH_DIR = $(BUILD)/synth

# A stage runs again when the hash of its inputs, settings and tool version changes. The stamp file
# is rewritten only then, so its date moves with the content and make compares dates as usual.
# $(1): settings, $(2): version command, $(3): input files.
define stamp
@mkdir -p $(@D)
@{ echo '$(1)'; $(2); sha256sum $(3); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: all synth floorplan place cts route final eco gds views picture readme-picture check density clock-figures equiv equiv-final early ci ci-revision-a model bench mutants signoff signoff-build-a1 signoff-build-b signoff-run-a1 signoff-own-checks clean FORCE

all: final

# SYNTHESIS
synth: $(NETLIST)

$(STAMPS)/synth.sha256: FORCE
	$(call stamp,$(TOP) $(SLOTS) $(SYNTH_SETTINGS),$(SYNTH_VERSION),$(RTL_LIST) $(RTL_FILES) $(RTL_INCLUDES) \
		tools/synth.tcl $(SDC_FILES) tools/tools.mk)

$(NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	$(SYNTH_RUN) 2>&1 | tee $(LOGS)/1_synth.log

EQUIV_NETLIST ?= synth/$(TOP).v

equiv: $(NETLIST)
	$(EQUIV_RUN)

# PLACE AND ROUTE
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/7_eco.odb
eco: $(BUILD)/7_eco.odb

$(STAMPS)/floorplan.sha256: $(NETLIST) FORCE
	$(call stamp,floorplan,$(PNR_VERSION),$(NETLIST) $(FLOORPLAN_INPUTS) $(STAGE_INPUTS))

$(STAMPS)/place.sha256: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,place,$(PNR_VERSION),$(BUILD)/2_floorplan.odb flow/3_place.tcl $(STAGE_INPUTS))

$(STAMPS)/cts.sha256: $(BUILD)/3_place.odb FORCE
	$(call stamp,cts,$(PNR_VERSION),$(BUILD)/3_place.odb $(CTS_INPUTS) $(STAGE_INPUTS))

$(STAMPS)/route.sha256: $(BUILD)/4_cts.odb FORCE
	$(call stamp,route,$(PNR_VERSION),$(BUILD)/4_cts.odb flow/5_route.tcl $(STAGE_INPUTS))

$(STAMPS)/final.sha256: $(BUILD)/5_route.odb FORCE
	$(call stamp,final,$(PNR_VERSION),$(BUILD)/5_route.odb flow/6_final.tcl $(STAGE_INPUTS))

$(STAMPS)/eco.sha256: $(BUILD)/6_final.odb FORCE
	$(call stamp,eco,$(PNR_VERSION),$(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/7_eco.tcl $(STAGE_INPUTS))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	@mkdir -p $(LOGS)
	$(PNR_RUN) $(PNR_LOG) $(LOGS)/2_floorplan.log $(FLOORPLAN_SCRIPT)

$(BUILD)/3_place.odb $(BUILD)/3_place.def &: $(STAMPS)/place.sha256
	@mkdir -p $(LOGS)
	$(PNR_RUN) $(PNR_LOG) $(LOGS)/3_place.log flow/3_place.tcl

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sha256
	@mkdir -p $(LOGS)
	$(PNR_RUN) $(PNR_LOG) $(LOGS)/4_cts.log $(CTS_SCRIPT)

$(BUILD)/5_route.odb: $(STAMPS)/route.sha256
	@mkdir -p $(LOGS)
	$(PNR_RUN) $(PNR_LOG) $(LOGS)/5_route.log flow/5_route.tcl

$(BUILD)/6_final.odb $(BUILD)/6_final.spef &: $(STAMPS)/final.sha256
	@mkdir -p $(LOGS)
	$(PNR_RUN) $(PNR_LOG) $(LOGS)/6_final.log flow/6_final.tcl

# The routed ECO repairs the last timing misses on the final database
$(BUILD)/7_eco.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.sdc $(BUILD)/final.spef $(BUILD)/final.layout &: $(STAMPS)/eco.sha256
	@mkdir -p $(LOGS)
	$(PNR_RUN) $(PNR_LOG) $(LOGS)/7_eco.log flow/7_eco.tcl

# LAYOUT VIEWS
gds: $(BUILD)/final.gds
picture: $(BUILD)/layout.png

$(BUILD)/final.gds: $(BUILD)/final.def $(BUILD)/final.layout flow/merge_gds.py
	$(GDS_RUN) -rd inputs=$(BUILD)/final.layout -rd def_file=$(BUILD)/final.def \
		-rd gds_file=$@ -rd top=$(TOP) 2>&1 | tee $(LOGS)/gds.log

$(BUILD)/layout.png: $(BUILD)/final.def flow/save_image.tcl
	IMAGE_DEF=$(BUILD)/final.def IMAGE_FILE=$@ $(IMAGE_RUN) flow/save_image.tcl 2>&1 | tee $(LOGS)/picture.log

# The README's picture, and revision B's in doc/, committed with this rule as their generator
README_PICTURE ?= doc/layout.png
readme-picture: $(BUILD)/final.def flow/save_image.tcl
	IMAGE_WIDTH=640 IMAGE_DEF=$(BUILD)/final.def IMAGE_FILE=$(README_PICTURE) $(IMAGE_RUN) flow/save_image.tcl

# HAND-OFF VIEWS
# The views are read from the signed-off database and never start the flow: its files are named by
# absolute path, which no rule makes, so make only compares their dates. `make gds` makes a missing
# GDS. Each timing model is written in a session with its corner alone.
VIEWS = $(BUILD)/views
VIEW_CHECK = $(VIEWS)/check
VIEW_LOGS = $(VIEWS)/logs
SIGNED_OFF = $(abspath $(BUILD))
VIEW_SDC = $(FUNC_SDC) $(SHIFT_SDC) constraints/planet_p2p_common.sdc
VIEW_FILES = README.txt $(TOP).gds $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(TOP).v $(TOP).spef \
	$(notdir $(VIEW_SDC))
VIEW_TIMING = $(VIEW_CHECK)/port_timing_slow.rpt $(VIEW_CHECK)/port_timing_fast.rpt
VIEWS_CHECK_RUN = $(PYTHON) scripts/check_views.py --views $(VIEWS) --top $(TOP) --def $(SIGNED_OFF)/final.def \
	--timing slow=$(VIEW_CHECK)/port_timing_slow.rpt --timing fast=$(VIEW_CHECK)/port_timing_fast.rpt \
	--expect $(VIEW_FILES)

.PHONY: views-check views-check-test

views: views-check

views-check: $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(VIEW_TIMING)
	$(VIEWS_CHECK_RUN) 2>&1 | tee $(VIEW_CHECK)/check.rpt

# 8_views.tcl names its files and finds the mode SDC by the design's name. Both revisions share the
# top module and the constraints, so the sessions get the top's name.
$(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP).lef &: $(SIGNED_OFF)/7_eco.odb $(SIGNED_OFF)/final.spef \
		flow/8_views.tcl flow/settings.tcl $(SDC_FILES)
	@mkdir -p $(VIEW_LOGS)
	DESIGN=$(TOP) VIEW_CORNER=slow $(PNR_RUN) $(PNR_LOG) $(VIEW_LOGS)/8_views_slow.log flow/8_views.tcl

$(VIEWS)/$(TOP)_fast.lib: $(SIGNED_OFF)/7_eco.odb $(SIGNED_OFF)/final.spef flow/8_views.tcl flow/settings.tcl \
		$(SDC_FILES)
	@mkdir -p $(VIEW_LOGS)
	DESIGN=$(TOP) VIEW_CORNER=fast $(PNR_RUN) $(PNR_LOG) $(VIEW_LOGS)/8_views_fast.log flow/8_views.tcl

$(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef: $(VIEWS)/$(TOP).%: $(SIGNED_OFF)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(VIEWS)/,$(notdir $(VIEW_SDC))): $(VIEWS)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/README.txt: export README_TEXT = $(VIEWS_README)
$(VIEWS)/README.txt: Makefile
	@mkdir -p $(@D)
	printf '%s\n' "$$README_TEXT" > $@

# The block's own timing at its ports, in the terms of the model of that corner
$(VIEW_CHECK)/port_timing_%.rpt: $(VIEWS)/$(TOP)_%.lib scripts/port_timing.tcl
	@mkdir -p $(VIEW_CHECK)
	VIEW_CORNER=$* VIEW_SDC=$(VIEWS)/sdc_$*/$(notdir $(FUNC_SDC)) VIEW_TIMING=$@ \
		$(PNR_RUN) $(PNR_LOG) $(VIEW_LOGS)/port_timing_$*.log scripts/port_timing.tcl

# The check must fail on a copy of the LEF with one pin moved and on a copy of the slow model with
# one arc raised by 50 ps, each for exactly that reason
VIEW_FAULTS = $(VIEW_CHECK)/faults
VIEW_FAULT_PORT = ingress0_valid

views-check-test: $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(VIEW_TIMING)
	$(PYTHON) scripts/view_faults.py --lef $(VIEWS)/$(TOP).lef --liberty $(VIEWS)/$(TOP)_slow.lib \
		--port $(VIEW_FAULT_PORT) --out $(VIEW_FAULTS)
	if $(VIEWS_CHECK_RUN) --lef $(VIEW_FAULTS)/$(TOP).lef > $(VIEW_FAULTS)/moved_pin.log 2>&1; then \
		echo "views check passed a moved pin"; exit 1; fi
	grep -x "FAIL pin $(VIEW_FAULT_PORT) shapes: .*" $(VIEW_FAULTS)/moved_pin.log
	grep -x "VIEWS CHECK FAILED: 1 problem" $(VIEW_FAULTS)/moved_pin.log
	if $(VIEWS_CHECK_RUN) --liberty slow=$(VIEW_FAULTS)/$(TOP)_slow.lib > $(VIEW_FAULTS)/raised_arc.log 2>&1; then \
		echo "views check passed a raised arc"; exit 1; fi
	grep -x "FAIL slow setup $(VIEW_FAULT_PORT) clk rise: .*" $(VIEW_FAULTS)/raised_arc.log
	grep -x "VIEWS CHECK FAILED: 1 problem" $(VIEW_FAULTS)/raised_arc.log
	@echo "VIEWS CHECK TEST PASSED"

define VIEWS_README
Hand-off views
==============

These are the views of $(DESIGN), top module $(TOP). `make views` writes them from the signed-off
database ($(BUILD)/7_eco.odb and the final DEF, netlist, SPEF and GDS written with it) and then
checks them. check/check.rpt holds the result.

- $(TOP).gds holds the layout with the kit's standard cells merged.
- $(TOP).lef is the abstract (outline, pins and obstructions).
- $(TOP)_slow.lib is the timing model at SS (0.63 V, 100 C).
- $(TOP)_fast.lib is the timing model at FF (0.77 V, 0 C).
- $(TOP).v is the routed netlist.
- $(TOP).spef holds the parasitics of the routed layout, one RC corner.
- $(notdir $(FUNC_SDC)) and $(notdir $(SHIFT_SDC)) constrain the functional and shift modes,
  and both source planet_p2p_common.sdc.

GDS. The 40 memories (fakeram_256x128, fakeram_256x64, fakeregfile_64x64) are black boxes:
the layout references them, but the kit has no layout for them and the flow's GDS merge leaves
them empty. Their layouts must be merged by cell name before DRC or LVS.

Abstract. The pins are those of the final DEF. The outline is an L, but the obstructions cover
the whole bounding box on every layer, the notch included, so a top that places the token
neighbour in the notch must cut them back there.

Timing models. Functional mode (scan_en and test_mode at 0). Each model was written in a session
with only its corner loaded, from the SPEF below and from copies of the SDC without
set_driving_cell (sdc_slow/, sdc_fast/). The memories have typical views only and carry the
SDC's derate at both corners. Setup and hold arcs include the block's on-chip variation derates.
Clock-to-output and through arcs carry none, because the top derates them as its own cell arcs.
No arc holds clock uncertainty. The SDC bounds rst_n and presetn by set_max_delay with
-ignore_clock_latency, which no Liberty arc can express. The models give them a plain setup
arc against their own clock's period that counts the clock latency, far looser than the block's
bound (presetn against the 10 ns period of pclk). check/check.rpt gives both latest arrivals.
The top must keep the bound for the resets.

SPEF. The kit's extraction rules hold a single RC model, so the layout has exactly one
extraction. Both models were made with it, and the top reads it at both corners, as the flow and
sign-off do. No RC corner spread is modelled beyond the SDC's 5% net derate.

Constraints. The common file sources /opt/signoff/sdc.tcl, the sign-off tool's procedures for the
mean clock arrival that the port budgets count from, and its reference pins are register clock
pins inside the block. The files serve timing of the block from the netlist and SPEF.

Check. scripts/check_views.py compares the LEF pins with the DEF (name, direction, use, layer and
rectangle), and every setup, hold, clock-to-output and through arc of both models with the
block's own timing at its ports, at the first point of each table (no slew, no external load).
The tolerance is 5 ps. The arcs of the clock pins (minimum period, pulse width, clock tree
paths) are not compared. It also finds that the GDS lacks no layout but the memories'.
check/faults holds copies with a deliberate fault each, from `make views-check-test`, and is
not part of the hand-off.
endef

# FLOW CHECKS
check: $(BUILD)/final.def $(BUILD)/7_eco.odb
	@status=0; \
	CHECK_DEF=$(BUILD)/final.def $(FLOORPLAN_CHECK_RUN) scripts/check_floorplan.tcl 2>&1 \
		| tee $(LOGS)/check_floorplan.log || status=1; \
	$(FLOW_CHECK_RUN) --build $(BUILD) --design $(DESIGN) --pending signoff/pending || status=1; \
	exit $$status

# Cell density of each floorplan region, placed and final, with revision B's estimate
density: $(BUILD)/3_place.def $(BUILD)/final.def
	@mkdir -p $(BUILD)/reports/density
	for stage in 3_place final; do \
		DENSITY_DEF=$(BUILD)/$$stage.def $(FLOORPLAN_CHECK_RUN) scripts/region_density.tcl 2>&1 \
			| sed -n '/^region/,$$p' | tee $(BUILD)/reports/density/$$stage.rpt; \
	done

# Clock insertion delay, latency spread and skew of the routed tree, at both corners
clock-figures: $(BUILD)/final.def $(BUILD)/final.spef
	@mkdir -p $(BUILD)/reports/clock
	CLOCK_DEF=$(BUILD)/final.def CLOCK_SPEF=$(BUILD)/final.spef $(FLOORPLAN_CHECK_RUN) scripts/clock_figures.tcl 2>&1 \
		| sed -n '/^Clock /,$$p' | tee $(BUILD)/reports/clock/figures.rpt
	grep -q "^CLOCK FIGURES DONE" $(BUILD)/reports/clock/figures.rpt

equiv-final: $(BUILD)/final.v
	$(EQUIV_RUN)
	$(EQUIV_FINAL_RUN)

# MODEL, BENCH AND SIGNOFF
model:
	$(MAKE) -C model

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/$(DESIGN).bench -j $(SIGNOFF_JOBS)

# Coverage and mutants need only the sources and the bench
mutants:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants --out build/signoff/$(DESIGN).mutants -j $(SIGNOFF_JOBS)

early: $(BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def -j $(SIGNOFF_JOBS)

# The test command of continuous integration runs the two delivered revisions, A1 and B, side by
# side. Each flow keeps the thread count that built its signed-off layout, so that CI rebuilds the
# same layout. Both start from revision A's floorplan, which is built first.
ci:
	$(MAKE) floorplan
	$(MAKE) -j2 ci-revision-a1 ci-revision-b

# Revision A as released, outside CI: the bench, coverage and mutants, the flow at full size
# through the routed ECO with its gate, the clock figures, the early sign-off of the placed
# design, the cell count and the equivalence of the routed netlist with the RTL.
ci-revision-a:
	$(call run_steps,revision A,"$(MAKE) bench" "$(MAKE) mutants" "$(MAKE) final check" "$(MAKE) clock-figures" \
		"$(MAKE) early" "$(PYTHON) scripts/check_cells.py $(NETLIST) --max-cells 110000" \
		"$(PYTHON) scripts/check_cells.py $(BUILD)/final.def" "$(MAKE) equiv-final")

# Runs every step, counts the failures and fails at the end. $(1): name, $(2): quoted steps.
define run_steps
@passed=0; failed=0; \
for step in $(2); do \
	echo "== $$step"; \
	if $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
done; \
echo "$(1): $$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

# Revisions A1 and B rebuilt to GDS side by side from revision A's floorplan, each through its
# patches; then revision A1's whole sign-off run beside every script of our own on both:
# floorplan and flow checks (utilization among them), cell counts and SLVT, region density, clock
# figures, equivalence, scan shift and four-state simulation, the views with their check, the DEF
# comparisons, the port tests with their failing run on revision A, and the idle return and group
# write tests with their failing cases; then revision B's whole run, so that one whole run goes
# at a time.
# Any failure makes the target fail, after the rest has run. SIGNOFF_ARGS=--record records the
# figures, SIGNOFF_ARGS=--release runs the release bars.
SIGNOFF_ARGS ?=
OWN_CHECKS = check density clock-figures equiv-final scan-sim xprop-sim views

signoff:
	@status=0; \
	$(MAKE) floorplan || status=1; \
	$(MAKE) -k -j2 signoff-build-a1 signoff-build-b || status=1; \
	$(MAKE) -k -j2 signoff-run-a1 signoff-own-checks || status=1; \
	signoff run $(REVB_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	if [ $$status -eq 0 ]; then echo "MAKE SIGNOFF PASSED"; else echo "MAKE SIGNOFF FAILED"; fi; \
	exit $$status

signoff-build-a1:
	$(MAKE) reva1-design
	$(REVA1_MAKE) final gds

signoff-build-b:
	$(MAKE) revb-design
	$(REVB_MAKE) final gds

signoff-run-a1:
	signoff run $(REVA1_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-own-checks:
	$(call run_steps,own checks,"$(REVA1_MAKE) -k DFT_DIR=build/dft_reva1 $(OWN_CHECKS)" \
		"$(PYTHON) scripts/check_cells.py $(REVA1_BUILD)/final.def" \
		"$(REVB_MAKE) -k DFT_DIR=build/dft_revb $(OWN_CHECKS)" "$(PYTHON) scripts/check_cells.py $(REVB_BUILD)/final.def" \
		"$(MAKE) reva1-def-compare" "$(MAKE) revb-def-compare" "$(MAKE) revb-def-compare-test" \
		"$(REVA1_MAKE) port-tests" "$(REVB_MAKE) port-tests" "$(MAKE) port-tests-fail" \
		"$(REVA1_MAKE) survivor-tests" "$(REVB_MAKE) survivor-tests" \
		"$(REVA1_MAKE) survivor-tests-fail" "$(REVB_MAKE) survivor-tests-fail" \
		"$(REVA1_MAKE) idle-return" "$(MAKE) revb-idle-return" "$(MAKE) revb-idle-return-test" \
		"$(MAKE) revb-group-write" "$(MAKE) revb-group-write-test")

clean:
	rm -rf $(BUILD) build/signoff/$(DESIGN) build/signoff/$(DESIGN).early

FORCE:

# SCAN AND X-PROPAGATION SIMULATION OF THE ROUTED NETLIST
# The kit's RVT models are renamed at run time to the L and SL cells of the netlist, and the
# clock gate keeps its own model from tb/models. The netlist is not a prerequisite, so these
# targets never start the flow. They fail when it is missing.
DFT_DIR ?= build/dft
SIM_NETLIST ?= $(BUILD)/final.v
SCAN_CHAIN_NETLIST ?= $(SIM_NETLIST)
SCAN_REPORT = $(BUILD)/reports/3_place/scan_chains.rpt
CELL_MODELS = $(DFT_DIR)/cells.v

.PHONY: scan-sim xprop-sim

$(CELL_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --suffix L --suffix SL \
		--skip ICGx1_ASAP7_75t_L -o $@

scan-sim: $(CELL_MODELS)
	@mkdir -p $(DFT_DIR)
	$(PYTHON) scripts/scan_chains.py $(SCAN_CHAIN_NETLIST) --report $(SCAN_REPORT) \
		-o $(DFT_DIR)/scan_chains.svh 2>&1 | tee $(DFT_DIR)/scan_chains.log
	$(call NETLIST_SIM_RUN,$(DFT_DIR),tests/scan/files.f,scan_shift_tb,$(CELL_MODELS) $(SIM_NETLIST)) \
		2>&1 | tee $(DFT_DIR)/scan_sim.log
	grep -q "^SCAN SHIFT PASSED" $(DFT_DIR)/scan_sim.log

xprop-sim: $(CELL_MODELS)
	@mkdir -p $(DFT_DIR)
	$(call NETLIST_SIM_RUN,$(DFT_DIR),tests/xprop/files.f,xprop_reset_tb,$(CELL_MODELS) $(SIM_NETLIST)) \
		2>&1 | tee $(DFT_DIR)/xprop_sim.log
	grep -q "^XPROP RESET PASSED" $(DFT_DIR)/xprop_sim.log

# IDLE RETURN TEST ON THE RTL
# Token returns after a long idle stretch, on the RTL of the design (revision A's rtl/, or revision
# A1's patched copy) here and on revision B's patched RTL in eco/rev_b/rev_b.mk. The RTL runs
# through the netlist command, whose four states, seed and four threads suit it too. A run passes
# only on the test's own last line.
IDLE_RETURN_DIR = build/idle_return
IDLE_RETURN_LIST = tests/idle_return/files.f
IDLE_RETURN_TOP = idle_return_tb

# $(1): file list of the RTL. The shell reads its names when the run starts, because revision B's
# copy and its list are written by the same recipe.
rtl_sources = $$(sed -e 's://.*::' -e 's:\#.*::' -e '/^[[:space:]]*[-+]/d' $(1))

# $(1): file list of the RTL
idle_return_run = $(call NETLIST_SIM_RUN,tests/idle_return,$(IDLE_RETURN_LIST),$(IDLE_RETURN_TOP),$(call rtl_sources,$(1)))

.PHONY: idle-return

idle-return: $(RTL_LIST)
	@mkdir -p $(IDLE_RETURN_DIR)/$(DESIGN)
	$(call idle_return_run,$(RTL_LIST)) 2>&1 | tee $(IDLE_RETURN_DIR)/$(DESIGN)/sim.log
	tail -n 1 $(IDLE_RETURN_DIR)/$(DESIGN)/sim.log | grep -qx "IDLE RETURN PASSED"

# PORT TESTS ON THE RTL
# Six cases at the ports, each at the lowest and the highest SLOTS value, on the RTL of the design.
# port-tests-fail runs them on revision A's frozen RTL, which has the faults that the cases
# test: each run must fail, and only on the check of its case.
PORT_TEST_DIR = build/port_tests
PORT_TEST_LIST = tests/port_faults/files.f
PORT_TEST_TOP = port_faults_tb
PORT_TEST_SLOTS = 8 56
PORT_TEST_CHECKS = lost_return_under_load:resend resend_fairness:resend path_change_rate:rate \
	full_queue_unheld:unheld.latency reset_ready:p?ready error_after_reset:'(pipe_error|result)'

# $(1): file list of the RTL, $(2): case, $(3): SLOTS
port_test_run = $(call NETLIST_SIM_RUN,tests/port_faults,$(PORT_TEST_LIST),$(PORT_TEST_TOP),$(call rtl_sources,$(1)) \
	$(call sim_parameter,SLOTS,$(3)) +case=$(2))

.PHONY: port-tests port-tests-fail

port-tests: $(RTL_LIST)
	@mkdir -p $(PORT_TEST_DIR)/$(DESIGN)
	@failed=0; for pair in $(PORT_TEST_CHECKS); do name=$${pair%%:*}; for slots in $(PORT_TEST_SLOTS); do \
		log=$(PORT_TEST_DIR)/$(DESIGN)/$$name.$$slots.log; \
		if $(call port_test_run,$(RTL_LIST),$$name,$$slots) > $$log 2>&1 \
			&& tail -n 1 $$log | grep -qx "PORT FAULTS $$name PASSED"; then \
			echo "passed: $$name, SLOTS $$slots"; \
		else echo "FAILED: $$name, SLOTS $$slots: $$(grep -m 1 '^FAIL' $$log)"; failed=$$((failed + 1)); fi; \
	done; done; \
	echo "port tests of $(DESIGN): $$failed failed"; test $$failed -eq 0

port-tests-fail:
	@mkdir -p $(PORT_TEST_DIR)/frozen_a
	@wrong=0; for pair in $(PORT_TEST_CHECKS); do name=$${pair%%:*}; check=$${pair#*:}; for slots in $(PORT_TEST_SLOTS); do \
		log=$(PORT_TEST_DIR)/frozen_a/$$name.$$slots.log; code=0; \
		$(call port_test_run,rtl/files.f,$$name,$$slots) > $$log 2>&1 || code=$$?; \
		others=$$(grep '^FAIL' $$log | grep -Ecv "^FAIL $$check:" || true); \
		if [ $$code -ne 0 ] && tail -n 1 $$log | grep -qx "PORT FAULTS $$name FAILED" \
			&& grep -Eq "^FAIL $$check:" $$log && [ "$$others" = 0 ]; then \
			echo "fails on its check: $$name, SLOTS $$slots: $$(grep -E -m 1 "^FAIL $$check:" $$log | cut -c 1-150)"; \
		else echo "WRONG: $$name, SLOTS $$slots: exit $$code, $$others other failed checks"; wrong=$$((wrong + 1)); fi; \
	done; done; \
	echo "port tests on revision A's frozen RTL: $$wrong not failing on their own check"; test $$wrong -eq 0

# TESTS OF TWO MUTATION SURVIVORS
# Two mutants of the sign-off's draw survive its bench: the drain's candidate reload on an append
# (survivor 93, pipe 1) and a staged resend taken as returned (survivor 95, pipe 4). One case each
# runs at both SLOTS values on the design's RTL. survivor-tests-fail applies each mutant, as a
# patch in tests/cases confined to its pipe, to a copy of the design's sources: the case must fail
# there on its own check.
SURVIVOR_TEST_DIR = build/survivor_tests/$(DESIGN)
SURVIVOR_TEST_LIST = tests/survivors/files.f
SURVIVOR_TEST_CHECKS = drain_append:93:'release order' staged_resend:95:'resend timing'
SURVIVOR_SOURCES = $(dir $(RTL_LIST))

# $(1): file list of the RTL, $(2): case, $(3): SLOTS
survivor_test_run = $(call NETLIST_SIM_RUN,tests/survivors,$(SURVIVOR_TEST_LIST),survivors_tb,$(call rtl_sources,$(1)) \
	$(call sim_parameter,SLOTS,$(3)) +case=$(2))

.PHONY: survivor-tests survivor-tests-fail

survivor-tests: $(RTL_LIST)
	@mkdir -p $(SURVIVOR_TEST_DIR)
	@failed=0; for entry in $(SURVIVOR_TEST_CHECKS); do name=$${entry%%:*}; for slots in $(PORT_TEST_SLOTS); do \
		log=$(SURVIVOR_TEST_DIR)/$$name.$$slots.log; \
		if $(call survivor_test_run,$(RTL_LIST),$$name,$$slots) > $$log 2>&1 \
			&& tail -n 1 $$log | grep -qx "SURVIVORS $$name PASSED"; then \
			echo "passed: $$name, SLOTS $$slots"; \
		else echo "FAILED: $$name, SLOTS $$slots: $$(grep -m 1 '^FAIL' $$log)"; failed=$$((failed + 1)); fi; \
	done; done; \
	echo "survivor tests of $(DESIGN): $$failed failed"; test $$failed -eq 0

survivor-tests-fail: $(RTL_LIST)
	@wrong=0; for entry in $(SURVIVOR_TEST_CHECKS); do name=$${entry%%:*}; rest=$${entry#*:}; mutant=$${rest%%:*}; \
		check=$${rest#*:}; copy=$(SURVIVOR_TEST_DIR)/mutant_$$mutant; \
		rm -rf $$copy; mkdir -p $$copy; cp -r $(SURVIVOR_SOURCES)rtl $$copy/; \
		patch -d $$copy -p1 --batch --no-backup-if-mismatch < tests/cases/survivor_$$mutant.patch > $$copy/patch.log || \
			{ echo "WRONG: survivor_$$mutant.patch does not apply"; wrong=$$((wrong + 1)); continue; }; \
		sed 's:$(SURVIVOR_SOURCES)rtl/:'$$copy'/rtl/:' $(RTL_LIST) > $$copy/rtl.f; \
		for slots in $(PORT_TEST_SLOTS); do log=$$copy/$$name.$$slots.log; code=0; \
		$(call survivor_test_run,$$copy/rtl.f,$$name,$$slots) > $$log 2>&1 || code=$$?; \
		if [ $$code -ne 0 ] && tail -n 1 $$log | grep -qx "SURVIVORS $$name FAILED" && grep -q "^FAIL $$check:" $$log; then \
			echo "fails on its check: $$name, mutant $$mutant, SLOTS $$slots: $$(grep -m 1 "^FAIL $$check:" $$log | cut -c 1-150)"; \
		else echo "WRONG: $$name, mutant $$mutant, SLOTS $$slots: exit $$code"; wrong=$$((wrong + 1)); fi; \
	done; done; \
	echo "survivor tests on mutants of $(DESIGN): $$wrong not failing on their own check"; test $$wrong -eq 0

# PATCHED REVISIONS
# A revision's sources are a copy of rtl/ and tb/ with its patches applied in order, made again
# when rtl/, tb/ or a patch changes. Its file list names the copy's files from the repository
# root, as synthesis and the design file read them; its stamp hashes PATCHED_TREE and the patches.
# $(1): folder of the copy, $(2): patches
define patched_sources
rm -rf $(1)
mkdir -p $(1)
cp -r rtl tb $(1)/
for patch in $(2); do \
	echo "patch $$patch"; \
	patch -d $(1) -p1 --batch --no-backup-if-mismatch < $$patch; \
done
sed -E -e '/^[[:space:]]*(\/\/|#|$$)/b' -e 's:^([[:space:]]*)(\+incdir\+)?:\1\2$(1)/:' $(1)/rtl/files.f > $(1)/rtl.f
endef

# Both patched revisions are laid out on revision A's floorplan less its standard cells and inner
# nets, written as DEF by the script of revision B from START_DEF_INPUTS. $(1): design, $(2): its
# build folder
REVA_BUILD = build/planet_p2p
PATCHED_TREE = $(sort $(shell find rtl tb -type f))
START_DEF_INPUTS = $(REVA_BUILD)/2_floorplan.odb eco/rev_b/start_def.tcl eco/rev_b/settings.tcl flow/settings.tcl

define start_def_run
@mkdir -p $(2)/logs
DESIGN=$(1) BUILD=$(2) START_ODB=$(REVA_BUILD)/2_floorplan.odb START_DEF=$@ \
	$(PNR_RUN) $(PNR_LOG) $(2)/logs/start_def.log eco/rev_b/start_def.tcl
endef

# REVISION A1, THE MEND OF REVISION A
include eco/rev_a1/rev_a1.mk

# REVISION B
include eco/rev_b/rev_b.mk
