# Power runs of the Concarneau-DOF build

# Design under measurement: POWER_STAGE=final takes the routed netlist after the timing ECO and its extracted SPEF, and
# POWER_STAGE=placed the placed DEF with wires estimated from placement, for an early estimate. Each is copied
# first, so that a new layout in the meantime cannot mix with the activity of the old one.
POWER_STAGE ?= final
POWER_DIR := $(BUILD)/power/$(POWER_STAGE)
ROUTED_DIR ?= $(BUILD)/flow/results/asap7/dof/eco
POWER_SCOPE ?= dof_tb/dut
POWER_THREADS ?= $(THREADS)

.PHONY: power-activity power-ratio

ifeq ($(POWER_STAGE),placed)
POWER_DEF ?= $(PLACED_DEF)

$(POWER_DIR)/layout.def: $(POWER_DEF)
	@mkdir -p $(POWER_DIR)
	cp $< $@

# Netlist of the placed layout, and its wires estimated at the slow corner
$(POWER_DIR)/design.v: $(POWER_DIR)/layout.def scripts/def_netlist.tcl
	DOF_DEF=$< DOF_NETLIST=$@ openroad -no_init -exit scripts/def_netlist.tcl > $(POWER_DIR)/def_netlist.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/def_netlist.log; exit 1; }

$(POWER_DIR)/design_SS.spef: $(POWER_DIR)/layout.def tests/power/estimate_parasitics.tcl
	@echo "estimating the parasitics of $(POWER_DEF)"
	POWER_DEF=$< POWER_SPEF=$@ POWER_SDC=$(FUNC_SDC) POWER_RC=$(KIT_DIR)/setRC.tcl \
	  POWER_LEFS="$(KIT_LEFS)" POWER_LIBS="$(call corner_libs,SS)" \
	  openroad -no_init -no_splash -threads $(POWER_THREADS) -exit tests/power/estimate_parasitics.tcl \
	  > $(POWER_DIR)/estimate_parasitics.log 2>&1 || { tail -20 $(POWER_DIR)/estimate_parasitics.log; exit 1; }
else
POWER_NETLIST ?= $(ROUTED_DIR)/6_final.v
POWER_SPEF ?= $(ROUTED_DIR)/6_final.spef

# Copy the netlist and its SPEF together, so that they come from the same layout
$(POWER_DIR)/design.v $(POWER_DIR)/design_SS.spef &: $(POWER_NETLIST) $(POWER_SPEF)
	@mkdir -p $(POWER_DIR)
	cp $(POWER_NETLIST) $(POWER_DIR)/design.v
	cp $(POWER_SPEF) $(POWER_DIR)/design_SS.spef
endif

# Netlist copy with nets renamed where they clash with instances, and zero-delay cell models from Liberty
$(POWER_DIR)/dof.v: $(POWER_DIR)/design.v tests/power/sim_netlist.py
	python3 tests/power/sim_netlist.py $< $@

$(POWER_DIR)/cells.v: $(POWER_DIR)/dof.v tests/power/cell_models.py
	python3 tests/power/cell_models.py --libs "$(call corner_libs,SS)" --netlist $< $@

# Bench and netlist, with the dump module as a second top. Most nets of the netlist begin with an underscore,
# which the simulator leaves out of the trace unless told.
POWER_BENCH := tb/dof_tb_pkg.sv $(SRAM_MODELS) $(POWER_DIR)/dof.v tb/dof_tb.sv tests/power/dof_power_dump.sv
POWER_SIM := $(POWER_DIR)/obj/dof_power
$(POWER_SIM): $(POWER_DIR)/cells.v $(POWER_BENCH) tb/dof_tb_runs.svh tests/power/dof_power.vlt
	@echo "building the simulation of $(POWER_DIR)/design.v"
	rm -rf $(POWER_DIR)/obj
	TIMEFORMAT="build %0R s"; time verilator --binary --timing --trace --trace-underscore -j $(POWER_THREADS) \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Itb -Mdir $(POWER_DIR)/obj -o dof_power \
	  tests/power/dof_power.vlt $(POWER_DIR)/cells.v $(POWER_BENCH) > $(POWER_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(POWER_DIR)/build.log; tail -5 $(POWER_DIR)/build.log; exit 1; }

# One bench run per window, scan_en held low by the bench. The workload run is ended when its window closes,
# because the rest of its two frames would add ten minutes and no activity that is used.
POWER_RUNS := workload idle pace4k
POWER_STOP_workload := +power_finish
POWER_CHECK_workload := --no-verdict
$(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).vcd): $(POWER_DIR)/%.vcd: $(POWER_SIM)
	@echo "$* run on $(POWER_DIR)/design.v"
	TIMEFORMAT="$* run %0R s"; time $(POWER_SIM) +test=$* +power_window=$* +power_vcd=$@ \
	  $(POWER_STOP_$*) > $(POWER_DIR)/$*.log 2>&1 || { tail -20 $(POWER_DIR)/$*.log; exit 1; }
	grep -E '^(POWER|FIGURE|BENCH)' $(POWER_DIR)/$*.log
	python3 tests/power/run_window.py $(POWER_CHECK_$*) $(POWER_DIR)/$*.log $* > $(POWER_DIR)/$*.window

power-activity: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).vcd)

# Idle and 4K60 power against full load, at the slow corner
power-ratio: $(POWER_DIR)/design.v $(POWER_DIR)/design_SS.spef power-activity
	python3 scripts/power_ratio.py --netlist $(POWER_DIR)/design.v --spef $(POWER_DIR)/design_SS.spef --sdc $(FUNC_SDC) \
	  --libs "$(call corner_libs,SS)" --scope $(POWER_SCOPE) --work $(POWER_DIR)/ratio \
	  --full $(POWER_DIR)/workload.vcd@$$(cat $(POWER_DIR)/workload.window) \
	  --idle $(POWER_DIR)/idle.vcd@$$(cat $(POWER_DIR)/idle.window) \
	  --partial $(POWER_DIR)/pace4k.vcd@$$(cat $(POWER_DIR)/pace4k.window) \
	  $(if $(filter placed,$(POWER_STAGE)),--estimate) | tee $(POWER_DIR)/power_ratio.log
