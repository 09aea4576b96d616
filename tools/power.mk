# Power runs of the Concarneau-DOF build

# Design under measurement: POWER_STAGE=final takes the routed netlist after the timing ECO and its extracted SPEF, and
# POWER_STAGE=placed the placed DEF with wires estimated from placement, for an early estimate. Each is copied
# first, so that a new layout in the meantime cannot mix with the activity of the old one.
POWER_STAGE ?= final
POWER_DIR := $(BUILD)/power/$(POWER_STAGE)
ROUTED_DIR ?= $(BUILD)/flow/results/asap7/dof/eco
POWER_SCOPE ?= dof_tb/dut
POWER_THREADS ?= $(THREADS)
POWER_LIBS := $(call corner_libs,SS)

# Every step depends on the content of its inputs. Committed files, and layout files that no rule of this make
# builds, enter through the Makefile's stamp function. A file that an earlier step writes enters by its date, since
# that step rewrites it only when its own inputs change. The Makefile defines the function after it reads this
# file, so the stamps are taken by second expansion ($$), when make reaches the step and not when it starts. Note
# that second expansion also applies to the rules read after this file, so their prerequisites must not expand to $.
.SECONDEXPANSION:

.PHONY: power-activity power-ratio power-report handoff-power handoff-ir

ifeq ($(POWER_STAGE),placed)
POWER_DEF ?= $(PLACED_DEF)

# Netlist of the placed layout, and its wires estimated at the slow corner. The DEF enters by date, because the
# Makefile may place the design again in the same make.
POWER_ESTIMATE_FILES := scripts/def_netlist.tcl tests/power/estimate_parasitics.tcl $(FUNC_SDC) $(KIT_DIR)/setRC.tcl
$(POWER_DIR)/design.v $(POWER_DIR)/design_SS.spef &: $(POWER_DEF) \
  $$(call stamp,power-placed-layout,$(POWER_ESTIMATE_FILES))
	@echo "estimating the parasitics of $(POWER_DEF)"
	@mkdir -p $(POWER_DIR)
	cp $(POWER_DEF) $(POWER_DIR)/layout.def
	DOF_DEF=$(POWER_DIR)/layout.def DOF_NETLIST=$(POWER_DIR)/design.v openroad -no_init -exit scripts/def_netlist.tcl \
	  > $(POWER_DIR)/def_netlist.log 2>&1 || { tail -20 $(POWER_DIR)/def_netlist.log; exit 1; }
	POWER_DEF=$(POWER_DIR)/layout.def POWER_SPEF=$(POWER_DIR)/design_SS.spef POWER_SDC=$(FUNC_SDC) \
	  POWER_RC=$(KIT_DIR)/setRC.tcl POWER_LEFS="$(KIT_LEFS)" POWER_LIBS="$(POWER_LIBS)" \
	  openroad -no_init -no_splash -threads $(POWER_THREADS) -exit tests/power/estimate_parasitics.tcl \
	  > $(POWER_DIR)/estimate_parasitics.log 2>&1 || { tail -20 $(POWER_DIR)/estimate_parasitics.log; exit 1; }
else
POWER_NETLIST ?= $(ROUTED_DIR)/6_final.v
POWER_SPEF ?= $(ROUTED_DIR)/6_final.spef

# Copy the netlist and the SPEF of the routed layout, each when its content changes
$(POWER_DIR)/design.v: $$(call stamp,power-final-netlist,$(POWER_NETLIST)) | $(POWER_NETLIST)
	@mkdir -p $(POWER_DIR)
	cp $(POWER_NETLIST) $@

$(POWER_DIR)/design_SS.spef: $$(call stamp,power-final-spef,$(POWER_SPEF)) | $(POWER_SPEF)
	@mkdir -p $(POWER_DIR)
	cp $(POWER_SPEF) $@

# Stop with a message where the layout is missing
ifeq ($(ECO_SIGNOFF),)
$(POWER_NETLIST) $(POWER_SPEF):
	@echo "power: $@ is missing; make gds writes it"
	@exit 1
endif
endif

# Netlist copy with nets renamed where they clash with instances, and zero-delay cell models from Liberty
$(POWER_DIR)/dof.v $(POWER_DIR)/cells.v &: $(POWER_DIR)/design.v \
  $$(call stamp,power-$(POWER_STAGE)-models,tests/power/sim_netlist.py tests/power/cell_models.py $(POWER_LIBS))
	python3 tests/power/sim_netlist.py $(POWER_DIR)/design.v $(POWER_DIR)/dof.v
	python3 tests/power/cell_models.py --libs "$(POWER_LIBS)" --netlist $(POWER_DIR)/dof.v $(POWER_DIR)/cells.v

# Bench and netlist, with the dump module as a second top. Most nets of the netlist begin with an underscore,
# which the simulator leaves out of the trace unless told.
POWER_BENCH := tb/dof_tb_pkg.sv $(SRAM_MODELS) $(POWER_DIR)/dof.v tb/dof_tb.sv tests/power/dof_power_dump.sv
POWER_SIM_FILES := $(filter-out $(POWER_DIR)/%,$(POWER_BENCH)) tb/dof_tb_runs.svh tests/power/dof_power.vlt \
  tools/power.mk
POWER_SIM := $(POWER_DIR)/obj/dof_power
$(POWER_SIM): $(POWER_DIR)/dof.v $(POWER_DIR)/cells.v $$(call stamp,power-$(POWER_STAGE)-simulation,$(POWER_SIM_FILES))
	@echo "building the simulation of $(POWER_DIR)/design.v"
	rm -rf $(POWER_DIR)/obj
	TIMEFORMAT="build %0R s"; time poppy verilate --binary --timing --trace --trace-underscore -j $(POWER_THREADS) \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Itb -Mdir $(POWER_DIR)/obj -o dof_power \
	  tests/power/dof_power.vlt $(POWER_DIR)/cells.v $(POWER_BENCH) > $(POWER_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(POWER_DIR)/build.log; tail -5 $(POWER_DIR)/build.log; exit 1; }

# One bench run per window at the grade's core period, scan_en held low by the bench. The workload run is ended when its window closes,
# because the rest of its two frames would add minutes and no activity that is used.
POWER_RUNS := workload idle pace4k
POWER_VCDS := $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).vcd)
POWER_STOP_workload := +power_finish
POWER_CHECK_workload := --no-verdict
POWER_PERIOD_NS := $(shell python3 -c 'print($(DOF_CORE_PERIOD_PS) / 1000)')
$(POWER_VCDS): $(POWER_DIR)/%.vcd: $(POWER_SIM) $$(call stamp,power-$(POWER_STAGE)-runs,tests/power/run_window.py $(GRADE_FILE))
	@echo "$* run on $(POWER_DIR)/design.v"
	TIMEFORMAT="$* run %0R s"; time $(POWER_SIM) +test=$* +power_window=$* +power_vcd=$@ \
	  +period_ns=$(POWER_PERIOD_NS) $(POWER_STOP_$*) > $(POWER_DIR)/$*.log 2>&1 || { tail -20 $(POWER_DIR)/$*.log; exit 1; }
	grep -E '^(POWER|FIGURE|BENCH)' $(POWER_DIR)/$*.log
	python3 tests/power/run_window.py $(POWER_CHECK_$*) $(POWER_DIR)/$*.log $* > $(POWER_DIR)/$*.window

power-activity: $(POWER_VCDS)

# Idle and 4K60 power against full load, at the slow corner. Only the routed design writes the check results,
# beside the log they come from; the placed one gives estimates.
POWER_RESULTS := $(POWER_DIR)/results
$(POWER_DIR)/power_ratio.log: $(POWER_DIR)/design.v $(POWER_DIR)/design_SS.spef $(POWER_VCDS) \
  $$(call stamp,power-$(POWER_STAGE)-ratio,scripts/power_ratio.py $(FUNC_SDC) $(GRADE_FILE) $(POWER_LIBS))
	rm -f $(POWER_RESULTS)/power_idle.tsv $(POWER_RESULTS)/power_4k60.tsv $(POWER_RESULTS)/power_leakage.tsv
	TIMEFORMAT="power_ratio.py %0R s"; time python3 scripts/power_ratio.py --netlist $(POWER_DIR)/design.v \
	  --spef $(POWER_DIR)/design_SS.spef --sdc $(FUNC_SDC) --libs "$(POWER_LIBS)" --scope $(POWER_SCOPE) \
	  --work $(POWER_DIR)/ratio --summary $(POWER_DIR)/power_ratio.json \
	  --full $(POWER_DIR)/workload.vcd@$$(cat $(POWER_DIR)/workload.window) \
	  --idle $(POWER_DIR)/idle.vcd@$$(cat $(POWER_DIR)/idle.window) \
	  --partial $(POWER_DIR)/pace4k.vcd@$$(cat $(POWER_DIR)/pace4k.window) \
	  $(if $(filter placed,$(POWER_STAGE)),--estimate,--results $(POWER_RESULTS)) 2>&1 | tee $@.new
	mv $@.new $@

power-ratio: $(POWER_DIR)/power_ratio.log
	@grep -E '^power_ratio: (PASS|FAIL)' $< | tail -1
	@grep -q '^power_ratio: PASS' $<

# Worst drop per rail at full load and at 1.25 times that power, from the voltage files of the sign-off run
SIGNOFF_RUN_DIR := $(SIGNOFF_OUT)
IR_FILES := $(SIGNOFF_RUN_DIR)/ir/VDD.voltage.csv $(SIGNOFF_RUN_DIR)/ir/VSS.voltage.csv
IR_DIR := $(BUILD)/ir$(if $(ECO_SIGNOFF),-$(ECO))
$(IR_FILES):
	@echo "power: $@ is missing; the power and ir checks of the sign-off run (make signoff) write it"
	@exit 1

$(IR_DIR)/summary.json: $$(call stamp,ir-summary,$(IR_FILES) scripts/ir_map.py) | $(IR_FILES)
	@mkdir -p $(IR_DIR)
	python3 scripts/ir_map.py --bin 1.0 --vdd $(SIGNOFF_RUN_DIR)/ir/VDD.voltage.csv \
	  --vss $(SIGNOFF_RUN_DIR)/ir/VSS.voltage.csv --out $(IR_DIR)/ir_map.png --summary $(IR_DIR)/summary.txt \
	  --json $@.new | tee $(IR_DIR)/ir_map.log
	mv $@.new $@

# Tables of the power document, from the power runs and the drop analysis. POWER_RUN names the run there, and
# POWER_COMMIT the commit that the layout was built from, which the build folder does not record.
power-report: $(POWER_DIR)/power_ratio.log $(IR_DIR)/summary.json
	python3 scripts/power_report.py --power $(POWER_DIR) --ir $(IR_DIR)/summary.json \
	  --signoff $(SIGNOFF_RUN_DIR)/report.json --run $(or $(POWER_RUN),$(error POWER_RUN=NAME names the run)) \
	  --commit $(or $(POWER_COMMIT),$(error POWER_COMMIT=HASH names the commit of the layout)) \
	  --out $(POWER_DIR)/power_tables.rst --update doc/power.rst

# Hand-off of the power runs: the activity of each window as the timer read it, and its power report
POWER_HANDOFF_DIR := $(BUILD)/handoff$(if $(ECO_SIGNOFF),-$(ECO))/power
handoff-power: $(POWER_DIR)/power_ratio.log
	@test "$(POWER_STAGE)" != placed || { echo "power: the hand-off takes the final layout, not POWER_STAGE=placed"; exit 1; }
	rm -rf $(POWER_HANDOFF_DIR) && mkdir -p $(POWER_HANDOFF_DIR)
	for pair in full:workload idle:idle partial:pace4k; do \
	  gzip -c $(POWER_DIR)/ratio/$${pair%%:*}_window.vcd > $(POWER_HANDOFF_DIR)/$${pair##*:}.vcd.gz && \
	  cp $(POWER_DIR)/ratio/$${pair%%:*}_power.rpt $(POWER_HANDOFF_DIR)/$${pair##*:}_power.rpt || exit 1; \
	done
	cp $(POWER_DIR)/power_ratio.log $(POWER_DIR)/power_ratio.json $(POWER_HANDOFF_DIR)/
	ls -l $(POWER_HANDOFF_DIR)

# Hand-off of the drop analysis: the voltage of every node of both rails, and the summary
IR_HANDOFF_DIR := $(BUILD)/handoff$(if $(ECO_SIGNOFF),-$(ECO))/ir
handoff-ir: $(IR_DIR)/summary.json
	rm -rf $(IR_HANDOFF_DIR) && mkdir -p $(IR_HANDOFF_DIR)
	cp $(IR_FILES) $(IR_DIR)/summary.txt $(IR_DIR)/summary.json $(IR_DIR)/ir_map.png $(IR_HANDOFF_DIR)/
	cat $(IR_HANDOFF_DIR)/summary.txt
