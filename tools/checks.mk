# Project checks of the Concarneau-DOF build

CHECKS_DIR ?= $(BUILD)/checks
LAYOUT_DIR ?= $(BUILD)/pnr
PLACED_DEF ?= $(LAYOUT_DIR)/placed.def
KIT_DIR := $(FLOW_HOME)/platforms/asap7
SRAM_MODELS := $(foreach macro,$(MACROS),sim/$(macro).v)
SIM_THREADS := 2

.PHONY: checks check-vt check-gating xcheck xcheck-netlist scan-shift scan-shift-broken clock-loads-broken clock-tree \
  power-ratio check-spares spares-broken held-cells-broken data-loads-broken hold-buffer-registers

checks: check-vt check-gating xcheck xcheck-netlist scan-shift clock-tree power-ratio check-spares

# Vt mix, from the netlist now and from the routed DEF later
VT_DESIGN ?= $(NETLIST)
check-vt: $(VT_DESIGN)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_vt.py $(VT_DESIGN) | tee $(CHECKS_DIR)/check_vt.log

# Clock gating
GATING_NETLIST ?= $(NETLIST)
check-gating: $(GATING_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_gating.py $(GATING_NETLIST) --list $(CHECKS_DIR)/ungated.txt | tee $(CHECKS_DIR)/check_gating.log

# Kit cell models for netlist runs, one copy per flavour. Every flop and latch output gets 50 ps, so that a
# zero-delay clock tree cannot race the data behind it. The primitives are shared, behind the models' own guards.
KIT_MODELS := $(filter-out %/dff.v,$(wildcard $(KIT_DIR)/verilog/stdcell/*.v))
CELL_MODEL_LIST := $(CHECKS_DIR)/cells/models.f
$(CELL_MODEL_LIST): $(KIT_MODELS)
	rm -rf $(CHECKS_DIR)/cells && mkdir -p $(CHECKS_DIR)/cells
	for flavour in $(DOF_VT_TAGS); do \
	  for model in $(KIT_MODELS); do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	      -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.05 (\2, /' \
	      $$model > $(CHECKS_DIR)/cells/$${flavour}_$$(basename $$model); \
	    echo $(CHECKS_DIR)/cells/$${flavour}_$$(basename $$model) >> $@.new; \
	  done; \
	done
	mv $@.new $@

# Four-state run after reset, on the RTL and on the netlist
XCHECK_BENCH := tests/xcheck/dof_xcheck_tb.sv
XCHECK_SOURCES ?= $(RTL)
XCHECK_LOG ?= $(CHECKS_DIR)/xcheck/rtl.log
XCHECK_FILES = tb/dof_tb_pkg.sv $(XCHECK_SOURCES) $(SRAM_MODELS) sim/kit_cells.sv $(XCHECK_BENCH)
POPPY_SIM := poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

xcheck: $(XCHECK_FILES)
	@mkdir -p $(dir $(XCHECK_LOG))
	$(POPPY_SIM) --top dof_xcheck_tb $(XCHECK_FILES) 2>&1 | tee $(XCHECK_LOG)
	grep -q '^XCHECK PASS' $(XCHECK_LOG)

XCHECK_NETLIST ?= $(NETLIST)
xcheck-netlist: $(XCHECK_NETLIST) $(CELL_MODEL_LIST) $(XCHECK_BENCH)
	@mkdir -p $(CHECKS_DIR)/xcheck
	$(POPPY_SIM) -nospecify --top dof_xcheck_tb -f $(CELL_MODEL_LIST) tb/dof_tb_pkg.sv $(SRAM_MODELS) \
	  $(XCHECK_NETLIST) $(XCHECK_BENCH) 2>&1 | tee $(CHECKS_DIR)/xcheck/netlist.log
	grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck/netlist.log

# Scan shift through the stitched netlist
SCAN_NETLIST ?= $(LAYOUT_DIR)/dof_stitched.v
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CELL_MODEL_LIST)
	@mkdir -p $(CHECKS_DIR)/scan
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECKS_DIR)/scan \
	  --simulate "$(POPPY_SIM) -nospecify --top scan_shift_tb -f $(CELL_MODEL_LIST) tb/dof_tb_pkg.sv \
	  $(SRAM_MODELS) $(SCAN_NETLIST) {bench}" | tee $(CHECKS_DIR)/scan/scan_shift.log

# The same shift on a copy of the netlist whose configuration capture flops have scan enable tied low, which must
# fail: the check that backs the shift-mode hold exception on those flops
SCAN_BROKEN_DIR := $(CHECKS_DIR)/scan_broken
scan-shift-broken: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CELL_MODEL_LIST)
	@mkdir -p $(SCAN_BROKEN_DIR)
	python3 tests/scan/break_netlist.py $(SCAN_NETLIST) $(SCAN_BROKEN_DIR)/dof_broken.v | tee $(SCAN_BROKEN_DIR)/scan_shift.log
	python3 scripts/scan_shift.py --expect-fail --netlist $(SCAN_BROKEN_DIR)/dof_broken.v --chains $(SCAN_CHAINS) \
	  --work $(SCAN_BROKEN_DIR) --simulate "$(POPPY_SIM) -nospecify --top scan_shift_tb -f $(CELL_MODEL_LIST) \
	  tb/dof_tb_pkg.sv $(SRAM_MODELS) $(SCAN_BROKEN_DIR)/dof_broken.v {bench}" | tee -a $(SCAN_BROKEN_DIR)/scan_shift.log

# The clock tree stage's check for tree cells that drive nothing, on a copy of its database with one leaf's sinks
# taken off, which must stop
clock-loads-broken: $(CTS_DEF)
	DOF_DB=$(FLOW_RESULTS)/4_cts.odb $(ROUTER_EXE) -no_init -exit tests/flow/unloaded_clock_buffer.tcl 2>&1 \
	  | grep '^unloaded_clock_buffer:\|^dof:' | tee $(CHECKS_DIR)/clock_loads_broken.log
	grep -q '^unloaded_clock_buffer: PASS' $(CHECKS_DIR)/clock_loads_broken.log

# The ECO's check for buffers that drive nothing, on the final database with one buffer's loads taken off
data-loads-broken: $(LAYOUT_DIR)/eco.done
	@mkdir -p $(CHECKS_DIR)
	DOF_DB=$(FLOW_ECO)/6_final.odb $(ROUTER_EXE) -no_init -exit tests/flow/unloaded_data_buffer.tcl 2>&1 \
	  | grep '^unloaded_data_buffer:\|^dof:' | tee $(CHECKS_DIR)/data_loads_broken.log
	grep -q '^unloaded_data_buffer: PASS' $(CHECKS_DIR)/data_loads_broken.log

# The layout stages' check of the spare cells and revision ties, on the clock tree stage's database with a spare
# moved to another flavour, a spare input untied and a revision tie removed in turn, each of which must stop it
held-cells-broken: $(CTS_DEF)
	@mkdir -p $(CHECKS_DIR)
	DOF_DB=$(FLOW_RESULTS)/4_cts.odb DOF_BUILD=$(LAYOUT_DIR) $(ROUTER_EXE) -no_init -exit tests/flow/held_cells.tcl 2>&1 \
	  | grep '^held_cells:\|^dof:' | tee $(CHECKS_DIR)/held_cells_broken.log
	grep -q '^held_cells: PASS' $(CHECKS_DIR)/held_cells_broken.log

# Spare-cell islands and revision ties of the final layout, with the inventory of the spares
SPARES_DEF ?= $(LAYOUT_DIR)/final.def
SPARES_INVENTORY ?= $(CHECKS_DIR)/dof_spares.txt
check-spares: $(SPARES_DEF)
	@mkdir -p $(CHECKS_DIR) $(dir $(SPARES_INVENTORY))
	python3 scripts/spare_inventory.py $(SPARES_DEF) --inventory $(SPARES_INVENTORY) | tee $(CHECKS_DIR)/check_spares.log

# The same check on a copy of the final layout without one island, which must fail
SPARES_BROKEN_DIR := $(CHECKS_DIR)/spares_broken
spares-broken: $(SPARES_DEF)
	@mkdir -p $(SPARES_BROKEN_DIR)
	python3 tests/flow/remove_island.py $(SPARES_DEF) $(SPARES_BROKEN_DIR)/final.def | tee $(SPARES_BROKEN_DIR)/check_spares.log
	python3 scripts/spare_inventory.py --expect-fail $(SPARES_BROKEN_DIR)/final.def | tee -a $(SPARES_BROKEN_DIR)/check_spares.log

# Clock tree at the slow and the fast corner, in each mode. Without a SPEF for the corner the wires are
# estimated from placement.
CLOCK_DEF ?= $(PLACED_DEF)
SPEF_SS ?=
SPEF_FF ?=
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(DOF_VT_TAGS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)
corner_libs = $(foreach group,AO_$(1)_nldm_211120.lib.gz INVBUF_$(1)_nldm_220122.lib.gz OA_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(1)_nldm_211120.lib.gz SEQ_$(1)_nldm_220123.lib, \
  $(foreach vt,$(DOF_VT),$(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(subst _$(1),_$(vt)_$(1),$(group)))) \
  $(foreach macro,$(MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)

# clock_tree_run MODE, SDC, CORNER: a shell command whose status is the check's
clock_tree_run = ( CLOCK_TREE_MODE=$1 CLOCK_TREE_SDC=$2 CLOCK_TREE_CORNER=$3 CLOCK_TREE_DEF=$(CLOCK_DEF) \
  CLOCK_TREE_SPEF="$(SPEF_$3)" CLOCK_TREE_RC=$(KIT_DIR)/setRC.tcl \
  CLOCK_TREE_LEFS="$(KIT_LEFS)" CLOCK_TREE_LIBS="$(call corner_libs,$3)" \
  openroad -no_init -no_splash -threads $(SIM_THREADS) -exit scripts/clock_tree.tcl \
  > $(CHECKS_DIR)/clock_tree_$1_$3.log 2>&1; status=$$?; \
  sed -n '/^clock_tree: mode/,$$p' $(CHECKS_DIR)/clock_tree_$1_$3.log | grep -v '^\[\|^Warning\|_ASAP7_75t_[A-Z]*$$'; \
  exit $$status )

# Run the functional mode, where the insertion and skew limits hold, at both corners, then fail if either failed
clock-tree: $(CLOCK_DEF) $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(CHECKS_DIR)
	status=0; \
	$(call clock_tree_run,func,$(FUNC_SDC),SS) || status=1; \
	$(call clock_tree_run,func,$(FUNC_SDC),FF) || status=1; \
	exit $$status

# Idle and 4K60 power against full load: the rule and its activity runs are in power.mk, which the Makefile
# includes after this file

# Hold buffers by the pin they delay, and the size, leakage and scan length of a layout
FIGURES_DB ?= $(BUILD)/flow/results/asap7/dof/eco/6_final.odb
FIGURES_CHAINS ?= $(LAYOUT_DIR)/scan_chains_tree.txt
.PHONY: layout-figures
layout-figures: $(FIGURES_DB)
	@mkdir -p $(CHECKS_DIR)
	HOLD_DB=$(FIGURES_DB) $(ROUTER_EXE) -no_init -exit scripts/hold_buffers.tcl 2>&1 | grep '^hold_buffers:' \
	  | tee $(CHECKS_DIR)/layout_figures.log
	FIGURES_DB=$(FIGURES_DB) FIGURES_CHAINS=$(FIGURES_CHAINS) FIGURES_LIBS="$(call corner_libs,SS)" \
	  $(ROUTER_EXE) -no_init -exit scripts/layout_figures.tcl 2>&1 | grep -E '^(figures|Sequential|Combinational|Clock|Macro|Total)' \
	  | tee -a $(CHECKS_DIR)/layout_figures.log

# Hold buffers by the register or macro pin they delay, largest group first
hold-buffer-registers: $(FIGURES_DB)
	@mkdir -p $(CHECKS_DIR)
	HOLD_DB=$(FIGURES_DB) $(ROUTER_EXE) -no_init -exit scripts/hold_buffer_registers.tcl 2>&1 \
	  | grep '^hold_buffer_registers:' | tee $(CHECKS_DIR)/hold_buffer_registers.log
