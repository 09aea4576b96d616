# Metal-only ECO on the released layout

ECO ?= trial
METAL_DIR = $(BUILD)/eco/$(ECO)
METAL_ROUNDS ?= 5
# Setup slack in ps that the stage keeps at the slow corner, the sign-off target of every layout
METAL_SETUP_MARGIN ?= 20
# Hold slack in ps that the stage keeps at the fast corner, above sign-off's target of 0: sign-off's own extraction
# can give a pin up to 3.6 ps less hold than the stage's
METAL_HOLD_MARGIN ?= 5
# Latest clock arrival in ps at the slow corner that a later clock may reach. At the tree's 350 ps insertion limit
# or under it, revision B does not close setup; at 450 ps it closes, and the tree's insertion and skew limits are
# given up on the registers that it clocks later.
METAL_CLOCK_CAP ?= 450
METAL_FLOW_VARIANT := metal
METAL_LAYOUT = $(abspath $(METAL_DIR)/layout)

# Changed sources, from eco/NAME/rtl.patch applied to copies in the ECO's folder
METAL_PATCH = eco/$(ECO)/rtl.patch
METAL_PATCHED = $(shell sed -n 's|^+++ b/||p' $(METAL_PATCH) 2>/dev/null)
METAL_SOURCES = $(foreach file,$(RTL),$(if $(filter $(file),$(METAL_PATCHED)),$(METAL_DIR)/$(file),$(file)))

# The released database, DEF, netlist and parasitics of the base layout, which the stage only reads
METAL_BASE_ODB = $(FLOW_ECO)/6_final.odb
METAL_BASE_SDC = $(FLOW_ECO)/6_1_fill.sdc
METAL_BASE_SPEF = $(FLOW_ECO)/6_final.spef
METAL_BASE_NETLIST = $(FLOW_ECO)/6_final.v
METAL_BASE_DEF = $(LAYOUT_DIR)/final.def
METAL_BASE = $(METAL_BASE_ODB) $(METAL_BASE_SDC) $(METAL_BASE_SPEF) $(METAL_BASE_NETLIST) $(METAL_BASE_DEF)

METAL_NETLIST = $(METAL_DIR)/synth/dof.v
METAL_HOLDS = --hold scan_en=0 --ignore-port 'scan_out*'

.PHONY: metal-eco metal-eco-synth metal-eco-diff metal-eco-check-broken metal-eco-base metal-eco-violations-broken

# The whole stage, timed from here
metal-eco:
	@mkdir -p $(METAL_DIR) && date +%s > $(METAL_DIR)/started
	$(SUBMAKE) $(METAL_DIR)/report.txt
	@cat $(METAL_DIR)/report.txt

metal-eco-synth: $(METAL_NETLIST)

metal-eco-diff: $(METAL_DIR)/diff/patch.json

# Bench and constraint changes of the ECO, if it has any. The constraints may name spare cells, which differ from
# layout to layout, so each layout has its own patch of them.
METAL_TAG = $(if $(filter west,$(LAYOUT)),west,$(GRADE))
METAL_BENCH_PATCH = $(wildcard eco/$(ECO)/bench.patch)
METAL_BENCH_RUNS = $(wildcard eco/$(ECO)/bench_runs.txt)
METAL_SDC_PATCH = $(wildcard eco/$(ECO)/constraints_$(METAL_TAG).patch)
METAL_SHIFT_SDC = $(METAL_DIR)/constraints/dof_shift.sdc

# Sources of the change, patched copies of the RTL
$(METAL_DIR)/rtl/patched: $(METAL_PATCH) $(METAL_PATCHED)
	@[ -n "$(METAL_PATCHED)" ] || { echo "eco: eco/$(ECO)/rtl.patch is missing or changes no file"; exit 1; }
	rm -rf $(METAL_DIR)/rtl && mkdir -p $(METAL_DIR)
	cp --parents $(METAL_PATCHED) $(METAL_DIR)/
	patch -s -d $(METAL_DIR) -p1 --no-backup-if-mismatch < $(METAL_PATCH)
	touch $@

# Constraints of the change, patched copies
$(METAL_DIR)/constraints/patched: $(FUNC_SDC) $(SHIFT_SDC) $(METAL_SDC_PATCH)
	rm -rf $(METAL_DIR)/constraints && mkdir -p $(METAL_DIR)
	cp -r constraints $(METAL_DIR)/
	$(if $(METAL_SDC_PATCH),patch -s -d $(METAL_DIR) -p1 --no-backup-if-mismatch < $(METAL_SDC_PATCH))
	touch $@

# Bench and design description of the change
$(METAL_DIR)/design.json: $(METAL_DIR)/rtl/patched $(METAL_DIR)/constraints/patched $(GRADE_DESIGN) \
  scripts/eco_design.py $(wildcard tb/*) $(METAL_BENCH_PATCH) $(METAL_BENCH_RUNS)
	rm -rf $(METAL_DIR)/tb
	cp -r tb $(METAL_DIR)/
	$(if $(METAL_BENCH_PATCH),patch -s -d $(METAL_DIR) -p1 --no-backup-if-mismatch < $(METAL_BENCH_PATCH))
	python3 scripts/eco_design.py $(GRADE_DESIGN) $(METAL_SOURCES) $(if $(METAL_BENCH_PATCH),--bench $(METAL_DIR)/tb) \
	  $(if $(METAL_BENCH_RUNS),--runs $(METAL_BENCH_RUNS)) --out $@

# Synthesis of the changed RTL by the design's own script
$(METAL_NETLIST): SYNTH_DIR = $(METAL_DIR)/synth
$(METAL_NETLIST): SYNTH_SOURCES = $(METAL_SOURCES)
$(METAL_NETLIST): $(METAL_DIR)/rtl/patched $(FUNC_SDC) $(TOOL_FILES) flow/vt.mk
	@echo "synthesis of the sources of ECO $(ECO)"
	$(run_synthesis)

# Check that the released layout is there. The stage never builds or changes it.
metal-eco-base:
	@for file in $(METAL_BASE); do \
	  [ -f $$file ] || { echo "eco: $$file is missing: build the base layout with make gds first"; exit 1; }; done

# Logic that differs from the base layout, as a patch module on base nets
$(METAL_DIR)/diff/patch.json: $(METAL_NETLIST) $(wildcard $(METAL_BASE)) scripts/eco_diff.py scripts/eco_netlist.py \
  | metal-eco-base
	rm -rf $(METAL_DIR)/diff && mkdir -p $(METAL_DIR)/diff
	python3 scripts/eco_diff.py --base $(METAL_BASE_NETLIST) --new $(METAL_NETLIST) --def $(METAL_BASE_DEF) \
	  --liberty $(LIBERTY) $(METAL_HOLDS) --out $(METAL_DIR)/diff 2>&1 | tee $(METAL_DIR)/diff/diff.log

# Free spares of the base layout, and a Liberty of their logic kinds
$(METAL_DIR)/spares/spares.tsv: $(wildcard $(METAL_BASE)) scripts/eco_spares.py scripts/eco_netlist.py | metal-eco-base
	rm -rf $(METAL_DIR)/spares && mkdir -p $(METAL_DIR)/spares
	python3 scripts/eco_spares.py find --netlist $(METAL_BASE_NETLIST) --def $(METAL_BASE_DEF) --liberty $(LIBERTY) \
	  --out $(METAL_DIR)/spares 2>&1 | tee $(METAL_DIR)/spares/find.log

# The patch mapped onto the free spare kinds. The spare flop is the register itself, so only logic is mapped.
$(METAL_DIR)/map/mapped.v: $(METAL_DIR)/diff/patch.json $(METAL_DIR)/spares/spares.tsv
	rm -rf $(METAL_DIR)/map && mkdir -p $(METAL_DIR)/map
	yosys -q -l $(METAL_DIR)/map/yosys.log -p "read_verilog $(METAL_DIR)/diff/patch.v; \
	  synth -top eco_patch -flatten; \
	  abc -liberty $(METAL_DIR)/spares/spares.lib; \
	  opt_clean -purge; stat; write_verilog -noattr $@"
	grep 'ABC RESULTS: .* cells' $(METAL_DIR)/map/yosys.log

# Spare flops of the new registers. An ECO that pairs each new register with a base register (eco/NAME/twins.txt)
# takes for it the spare flop on the same clock tree nearest that register. The list is written here, read and
# committed as eco/NAME/twins_LAYOUT.tsv before the stage runs, and the stage takes exactly the committed list.
METAL_PAIRS = $(wildcard eco/$(ECO)/twins.txt)
METAL_TWINS = eco/$(ECO)/twins_$(METAL_TAG).tsv
.PHONY: metal-eco-twins
metal-eco-twins: $(METAL_DIR)/diff/patch.json $(METAL_DIR)/spares/spares.tsv
	@[ -n "$(METAL_PAIRS)" ] || { echo "metal-eco-twins: eco/$(ECO)/twins.txt pairs no register"; exit 1; }
	python3 scripts/eco_spares.py twins --def $(METAL_BASE_DEF) --spares $(METAL_DIR)/spares/spares.tsv \
	  --patch $(METAL_DIR)/diff/patch.json --pairs $(METAL_PAIRS) --out $(METAL_DIR)/twins.tsv
	@if [ -f $(METAL_TWINS) ]; then \
	  cmp -s $(METAL_DIR)/twins.tsv $(METAL_TWINS) && echo "metal-eco-twins: equal to $(METAL_TWINS)" || \
	  { echo "metal-eco-twins: differs from $(METAL_TWINS)"; diff $(METAL_TWINS) $(METAL_DIR)/twins.tsv; exit 1; }; \
	else echo "metal-eco-twins: read $(METAL_DIR)/twins.tsv and commit it as $(METAL_TWINS)"; fi

# Each mapped cell on the nearest free spare of its kind, tightest sink first. The sinks of first.txt, which the
# layout rounds add, come before all others.
METAL_FIRST = $(METAL_DIR)/edits/first.txt
METAL_ASSIGN = python3 scripts/eco_spares.py assign --netlist $(METAL_BASE_NETLIST) --def $(METAL_BASE_DEF) \
  --liberty $(LIBERTY) --spares $(METAL_DIR)/spares/spares.tsv --patch $(METAL_DIR)/diff/patch.json \
  --mapped $(METAL_DIR)/map/mapped.v --prefix eco_$(ECO) $(if $(METAL_PAIRS),--twins $(METAL_TWINS)) \
  --sink-slack $(METAL_LAYOUT)/before_sinks.tsv --renames $(METAL_DIR)/edits/renames.txt \
  --report $(METAL_DIR)/edits/spares_used.txt --out $(METAL_DIR)/edits/round1.txt
$(METAL_DIR)/edits/round1.txt: $(METAL_DIR)/map/mapped.v $(if $(METAL_PAIRS),$(METAL_TWINS)) $(METAL_LAYOUT)/before.tsv \
  scripts/eco_spares.py
	rm -rf $(METAL_DIR)/edits && mkdir -p $(METAL_DIR)/edits
	$(METAL_ASSIGN)

# Layout sessions on the router, in a flow variant of the ECO's own
METAL_FLOW_WORK = $(abspath $(METAL_DIR)/flow)
METAL_RESULTS = $(METAL_FLOW_WORK)/results/asap7/dof/$(METAL_FLOW_VARIANT)
METAL_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(METAL_FLOW_WORK) FLOW_VARIANT=$(METAL_FLOW_VARIANT) OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" DOF_BUILD=$(abspath $(METAL_DIR)/pnr) DOF_SHIFT_SDC=$(abspath $(METAL_SHIFT_SDC))
METAL_SCRIPTS := flow/metal_eco.tcl flow/metal_eco_base.tcl flow/metal_eco_timing.tcl flow/util.tcl flow/flavours.tsv \
  tools/metal_eco.mk

# Timing of the released layout, from its own extraction
$(METAL_LAYOUT)/before.tsv: $(wildcard $(METAL_BASE)) $(METAL_SCRIPTS) $(METAL_DIR)/constraints/patched \
  $(METAL_DIR)/diff/patch.json | metal-eco-base
	rm -rf $(METAL_FLOW_WORK) $(METAL_LAYOUT) && mkdir -p $(METAL_RESULTS) $(METAL_LAYOUT)
	cp $(METAL_BASE_ODB) $(METAL_RESULTS)/6_0_base.odb
	cp $(METAL_BASE_SDC) $(METAL_RESULTS)/6_0_base.sdc
	python3 scripts/eco_spares.py sinks --patch $(METAL_DIR)/diff/patch.json --out $(METAL_LAYOUT)/sinks.txt
	$(METAL_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/metal_eco_base.tcl) RUN_LOG_NAME_STEM=metal_eco_base \
	  DOF_ECO_SINKS=$(METAL_LAYOUT)/sinks.txt DOF_ECO_SINK_SLACK=$(METAL_LAYOUT)/before_sinks.tsv \
	  DOF_ECO_SPEF=$(abspath $(METAL_BASE_SPEF)) DOF_ECO_TIMING=$(METAL_LAYOUT)/before.tsv.tmp \
	  DOF_ECO_VIOLATIONS=$(METAL_LAYOUT)/before_violations.tsv > $(METAL_LAYOUT)/before.log 2>&1 || \
	  { tail -20 $(METAL_LAYOUT)/before.log; exit 1; }
	grep '^dof:' $(METAL_LAYOUT)/before.log
	mv $@.tmp $@

# Slack at the registers that a patch will change, read on the released layout before the patch is written, or on
# the changed layout with SLACK_OF=eco. ENDPOINTS holds pin patterns, for example
# 'u_dither.g_lane*.u_lane.out_chroma*/D'.
ENDPOINTS ?=
SLACK_OF ?= base
METAL_SLACK_WORK = $(abspath $(METAL_DIR)/slack$(if $(filter eco,$(SLACK_OF)),_eco))
METAL_SLACK_FILES = $(if $(filter eco,$(SLACK_OF)),$(METAL_DIR)/dof.odb $(METAL_DIR)/flow/results/asap7/dof/$(METAL_FLOW_VARIANT)/6_1_fill.sdc \
  $(METAL_DIR)/dof.spef,$(METAL_BASE_ODB) $(METAL_BASE_SDC) $(METAL_BASE_SPEF))
.PHONY: metal-eco-slack
metal-eco-slack: METAL_FLOW_WORK = $(METAL_SLACK_WORK)/flow
metal-eco-slack: $(METAL_DIR)/constraints/patched | metal-eco-base
	@[ -n "$(ENDPOINTS)" ] || { echo "metal-eco-slack: ENDPOINTS names no pin pattern"; exit 1; }
	rm -rf $(METAL_SLACK_WORK) && mkdir -p $(METAL_RESULTS) $(METAL_SLACK_WORK)
	cp $(word 1,$(METAL_SLACK_FILES)) $(METAL_RESULTS)/6_0_base.odb
	cp $(word 2,$(METAL_SLACK_FILES)) $(METAL_RESULTS)/6_0_base.sdc
	$(METAL_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/metal_eco_endpoints.tcl) RUN_LOG_NAME_STEM=metal_eco_endpoints \
	  DOF_ECO_SPEF=$(abspath $(word 3,$(METAL_SLACK_FILES))) DOF_ECO_ENDPOINTS='$(ENDPOINTS)' \
	  DOF_ECO_ENDPOINT_SLACK=$(METAL_SLACK_WORK)/endpoints.tsv > $(METAL_SLACK_WORK)/slack.log 2>&1 || \
	  { tail -20 $(METAL_SLACK_WORK)/slack.log; exit 1; }
	@grep '^dof:' $(METAL_SLACK_WORK)/slack.log

# Route the edits incrementally, in rounds. Each round after the first puts spare delay cells in front of the pins
# that the previous one made miss hold, and spare buffers in front of the loads that took a net over a slew or load
# limit. Where a register's later clock left it under the setup margin, the patch is laid again with its cells
# first and the rounds start again, at most METAL_RELAYS times.
METAL_RELAYS ?= 3
$(METAL_LAYOUT)/done: $(METAL_DIR)/edits/round1.txt $(METAL_LAYOUT)/before.tsv $(METAL_SCRIPTS)
	rm -f $(METAL_LAYOUT)/round* $(METAL_LAYOUT)/relay* $(METAL_LAYOUT)/after.tsv $(METAL_FIRST) $@
	rm -f $(filter-out %/round1.txt,$(wildcard $(METAL_DIR)/edits/round*.txt))
	$(METAL_ASSIGN)
	start=6_0_base; round=1; relays=0; \
	while :; do \
	  echo "layout round $$round"; \
	  $(METAL_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/metal_eco.tcl) RUN_LOG_NAME_STEM=metal_eco_$$round \
	    DOF_ECO_START=$$start DOF_ECO_EDITS=$(abspath $(METAL_DIR)/edits/round$$round.txt) DOF_ECO_LABEL=round$$round \
	    DOF_ECO_TIMING=$(METAL_LAYOUT)/round$$round.tsv DOF_ECO_NETS=$(METAL_LAYOUT)/round$$round.nets \
	    DOF_ECO_VIOLATIONS=$(METAL_LAYOUT)/round$${round}_violations.tsv \
	    DOF_ECO_LATE_CLOCK=$(METAL_LAYOUT)/round$${round}_late_clock.tsv DOF_ECO_SETUP_MARGIN=$(METAL_SETUP_MARGIN) \
	    DOF_ECO_HOLD_BRANCHES=$(METAL_LAYOUT)/round$${round}_hold_branches.tsv DOF_ECO_HOLD_MARGIN=$(METAL_HOLD_MARGIN) \
	    > $(METAL_LAYOUT)/round$$round.log 2>&1 || \
	    { tail -30 $(METAL_LAYOUT)/round$$round.log; exit 1; }; \
	  grep '^dof:\|DRT-0199\|ANT-000' $(METAL_LAYOUT)/round$$round.log | tail -20; \
	  next=$$((round + 1)); \
	  python3 scripts/eco_spares.py repair --def $(METAL_BASE_DEF) --liberty $(LIBERTY) \
	    --spares $(METAL_DIR)/spares/spares.tsv --before $(METAL_LAYOUT)/before_violations.tsv \
	    --violations $(METAL_LAYOUT)/round$${round}_violations.tsv --used $(METAL_DIR)/edits/round*.txt \
	    --late-clock $(METAL_LAYOUT)/round$${round}_late_clock.tsv --setup-margin $(METAL_SETUP_MARGIN) \
	    --clock-cap $(METAL_CLOCK_CAP) \
	    --hold-branches $(METAL_LAYOUT)/round$${round}_hold_branches.tsv --first $(METAL_FIRST) \
	    $$([ $$next -lt $(METAL_ROUNDS) ] || echo --last) \
	    --round $$next --prefix eco_$(ECO) --out $(METAL_DIR)/edits/round$$next.txt; status=$$?; \
	  if [ $$status -eq 3 ]; then \
	    relays=$$((relays + 1)); \
	    [ $$relays -le $(METAL_RELAYS) ] || { echo "eco: the patch was laid $(METAL_RELAYS) times again"; exit 1; }; \
	    echo "laying the patch again, with the cells of $$(wc -l < $(METAL_FIRST)) sinks first"; \
	    for old in $(METAL_LAYOUT)/round*; do mv $$old $(METAL_LAYOUT)/relay$${relays}_$${old##*/}; done; \
	    rm -f $(METAL_DIR)/edits/round*.txt; \
	    $(METAL_ASSIGN) --first $(METAL_FIRST) || exit 1; \
	    start=6_0_base; round=1; continue; \
	  fi; \
	  [ $$status -eq 0 ] || exit 1; \
	  [ -s $(METAL_DIR)/edits/round$$next.txt ] || { rm $(METAL_DIR)/edits/round$$next.txt; break; }; \
	  [ $$round -lt $(METAL_ROUNDS) ] || { echo "eco: timing or limits still missed after $$round rounds"; exit 1; }; \
	  cp $(METAL_RESULTS)/6_1_fill.odb $(METAL_RESULTS)/6_0_round$$next.odb; \
	  cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_0_round$$next.sdc; \
	  start=6_0_round$$next; round=$$next; \
	done; \
	cp $(METAL_LAYOUT)/round$$round.tsv $(METAL_LAYOUT)/after.tsv
	touch $@

# Final report, GDS and the ECO's own copies of database, DEF, GDS and netlist
$(METAL_DIR)/dof.v: $(METAL_LAYOUT)/done
	$(METAL_FLOW_MAKE) do-6_report do-gds > $(METAL_LAYOUT)/final.log 2>&1 || \
	  { tail -20 $(METAL_LAYOUT)/final.log; exit 1; }
	cp $(METAL_RESULTS)/6_final.odb $(METAL_DIR)/dof.odb
	cp $(METAL_RESULTS)/6_final.def $(METAL_DIR)/dof.def
	cp $(METAL_RESULTS)/6_final.gds $(METAL_DIR)/dof.gds
	cp $(METAL_RESULTS)/6_final.spef $(METAL_DIR)/dof.spef
	cp $(METAL_RESULTS)/6_final.v $@

# The changed layout must equal the new netlist at every register, output and macro pin
$(METAL_DIR)/check/pass: $(METAL_DIR)/dof.v $(METAL_NETLIST)
	rm -rf $(METAL_DIR)/check && mkdir -p $(METAL_DIR)/check
	python3 scripts/eco_diff.py --check --base $< --new $(METAL_NETLIST) --liberty $(LIBERTY) $(METAL_HOLDS) \
	  --renames $(METAL_DIR)/edits/renames.txt --out $(METAL_DIR)/check 2>&1 | tee $(METAL_DIR)/check/check.log
	touch $@

$(METAL_DIR)/report.txt: $(METAL_DIR)/check/pass scripts/eco_report.py
	python3 scripts/eco_report.py --eco $(ECO) --folder $(METAL_DIR) > $@

# The check must fail on the released netlist, which lacks the change, and name what the change adds
metal-eco-check-broken: $(METAL_NETLIST) | metal-eco-base
	rm -rf $(METAL_DIR)/check-broken && mkdir -p $(METAL_DIR)/check-broken
	@if python3 scripts/eco_diff.py --check --base $(METAL_BASE_NETLIST) --new $(METAL_NETLIST) --liberty $(LIBERTY) \
	  $(METAL_HOLDS) --out $(METAL_DIR)/check-broken > $(METAL_DIR)/check-broken/check.log 2>&1; then \
	  echo "metal-eco-check-broken: FAIL, the check passed the released netlist"; exit 1; fi
	@grep '^eco: check' $(METAL_DIR)/check-broken/check.log
	@grep -q 'CHECK FAILED' $(METAL_DIR)/check-broken/check.log || \
	  { echo "metal-eco-check-broken: FAIL, the check stopped without a verdict"; \
	    tail -5 $(METAL_DIR)/check-broken/check.log; exit 1; }
	@echo "metal-eco-check-broken: PASS, the check fails the released netlist"

# The violation list on the released layout with a slack bound of 50 ps, which puts more pins on it than one search
# returns: the list must hold them all, and a list or a limit report cut short must stop the session
METAL_TEST_WORK = $(abspath $(METAL_DIR)/violations_test)
metal-eco-violations-broken: METAL_FLOW_WORK = $(METAL_TEST_WORK)/flow
metal-eco-violations-broken: $(METAL_DIR)/constraints/patched | metal-eco-base
	rm -rf $(METAL_TEST_WORK) && mkdir -p $(METAL_RESULTS) $(METAL_TEST_WORK)/lists
	cp $(METAL_BASE_ODB) $(METAL_RESULTS)/6_0_base.odb
	cp $(METAL_BASE_SDC) $(METAL_RESULTS)/6_0_base.sdc
	$(METAL_FLOW_MAKE) run RUN_SCRIPT=$(abspath tests/flow/eco_violations.tcl) RUN_LOG_NAME_STEM=eco_violations \
	  DOF_ECO_SPEF=$(abspath $(METAL_BASE_SPEF)) DOF_ECO_TEST_SLACK=50 DOF_ECO_TEST_DIR=$(METAL_TEST_WORK)/lists \
	  > $(METAL_TEST_WORK)/test.log 2>&1; \
	  grep '^eco_violations:\|^dof:\|^Error' $(METAL_TEST_WORK)/test.log
	@grep -q '^eco_violations: PASS' $(METAL_TEST_WORK)/test.log || \
	  { echo "metal-eco-violations-broken: FAIL"; tail -5 $(METAL_TEST_WORK)/test.log; exit 1; }
	@echo "metal-eco-violations-broken: PASS, the list holds every violation and stops when cut short"
