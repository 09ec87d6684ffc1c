# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# The first file sets the units (ps, fF), and the SRAM views come last.
SYNTH_VTS = L SL
SYNTH_LIBERTY = $(foreach vt,$(SYNTH_VTS), \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz) \
	$(LIB_DIR)/fakeram_256x128.lib \
	$(LIB_DIR)/fakeram_256x64.lib \
	$(LIB_DIR)/fakeregfile_64x64.lib
SYNTH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SYNTH_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach sram,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(sram).lef)

# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_LEAK_PRICE ?= 0.3
SYNTH_SLVT_MAX_PCT ?= 25
SYNTH_VERSION = $(GATESYN) --version
SYNTH_RUN = $(GATESYN) tools/synth.tcl
export SYNTH_LIBERTY SYNTH_LEF SYNTH_LEAK_PRICE SYNTH_SLVT_MAX_PCT
SYNTH_SETTINGS = $(SYNTH_VTS) $(SYNTH_LEAK_PRICE) $(SYNTH_SLVT_MAX_PCT)

# PLACE AND ROUTE
LAYPNR ?= laypnr
HOOKS_DIR = tools/hooks
export HOOKS_DIR
PNR_VERSION = $(LAYPNR) --version
PNR_RUN = $(LAYPNR) -threads $(THREADS) -no_splash -exit
PNR_LOG = -log

# SIMULATION
POPPY ?= poppy
SIM_VERSION = $(POPPY) --version
SIM_RUN = $(POPPY) sim --threads $(THREADS) --build-threads $(THREADS)

# EQUIVALENCE
# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the real build
# folder and reads the netlists one folder below. Both clocks are listed, and glitch rules are off.
EQCHECK ?= eqcheck
EQUIV_VERSION = $(EQCHECK) --version
EQUIV_WALL_S ?= 3600
EQUIV_JOB = synth/equiv.yaml
comma = ,
empty =
space = $(empty) $(empty)
EQUIV_LIBERTY = [$(subst $(space),$(comma)$(space),$(foreach lib,$(strip $(SYNTH_LIBERTY)),'$(lib)'))]
define EQUIV_RUN
cd $(realpath $(BUILD)) && { \
	echo "input_paths:"; \
	echo "  - ['synth/reference.v', 'synth/reference.v.boxes']"; \
	echo "  - ['$(EQUIV_NETLIST)', 'synth/reference.v.boxes']"; \
	echo "verilog_design1_top: '$(TOP)'"; \
	echo "verilog_design2_top: '$(TOP)'"; \
	echo "liberty_files: $(EQUIV_LIBERTY)"; \
	echo "mode: replace"; \
	echo "golden_x: free"; \
	echo "coarse_cells: true"; \
	echo "clock: ['clk', 'pclk']"; \
	echo "control_rule: off"; \
	echo "hints: ['synth/stages']"; \
	echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	echo "threads: $(THREADS)"; \
	echo "log_file: synth/equiv.log"; \
	} > $(EQUIV_JOB) && $(EQCHECK) --config $(EQUIV_JOB)
endef

# LAYOUT VIEWS AND CHECKS
# laypnr draws no picture, so OpenROAD renders it off screen. The floorplan check walks
# the die polygon through the odb API as OpenROAD gives it.
KLAYOUT ?= klayout
OPENROAD ?= openroad
PYTHON ?= python3
GDS_RUN = $(KLAYOUT) -zz -r flow/merge_gds.py
IMAGE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui
FLOORPLAN_CHECK_RUN = $(OPENROAD) -threads $(THREADS) -no_splash -exit
FLOW_CHECK_RUN = $(PYTHON) scripts/check_flow.py

# EQUIVALENCE OF THE ROUTED NETLIST
# The routed netlist is proved equal to the synthesized one, which EQUIV_RUN proves equal to the RTL.
# A direct proof against the RTL had not ended after 13 minutes, the two steps take two. Both copies
# have scan_out as inner wires, the routed one has no fill or taps, and scan_en is held at 0.
EQUIV_FINAL_DIR = equiv_final
define EQUIV_FINAL_RUN
mkdir -p $(BUILD)/$(EQUIV_FINAL_DIR) && \
$(PYTHON) scripts/netlist_for_equiv.py $(NETLIST) $(BUILD)/$(EQUIV_FINAL_DIR)/synth.v --synthesized && \
$(PYTHON) scripts/netlist_for_equiv.py $(BUILD)/final.v $(BUILD)/$(EQUIV_FINAL_DIR)/final.v && \
cd $(realpath $(BUILD)) && { \
	echo "input_paths:"; \
	echo "  - ['$(EQUIV_FINAL_DIR)/synth.v', 'synth/reference.v.boxes']"; \
	echo "  - ['$(EQUIV_FINAL_DIR)/final.v', 'synth/reference.v.boxes']"; \
	echo "verilog_design1_top: '$(TOP)'"; \
	echo "verilog_design2_top: '$(TOP)'"; \
	echo "liberty_files: $(EQUIV_LIBERTY)"; \
	echo "mode: replace"; \
	echo "golden_x: free"; \
	echo "coarse_cells: true"; \
	echo "clock: ['clk', 'pclk']"; \
	echo "control_rule: off"; \
	echo "constants: {scan_en: 0}"; \
	echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	echo "threads: $(THREADS)"; \
	echo "log_file: $(EQUIV_FINAL_DIR)/equiv.log"; \
	} > $(EQUIV_FINAL_DIR)/job.yaml && $(EQCHECK) --config $(EQUIV_FINAL_DIR)/job.yaml
endef

# NETLIST SIMULATION
# The routed netlist runs in four states from X, with the cell models' specify blocks off.
# $(1): include folder, $(2): file list, $(3): top, $(4): more sources.
NETLIST_SIM_THREADS ?= 4
NETLIST_SIM_SEED ?= 1
NETLIST_SIM_RUN = $(POPPY) sim --threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS) \
	-nospecify --seed $(NETLIST_SIM_SEED) -I $(1) -f $(2) $(4) --top $(3)

# A parameter of the simulation's top module. $(1): name, $(2): value
sim_parameter = -G $(1)=$(2)
