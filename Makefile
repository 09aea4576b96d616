# Concarneau-DOF build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

# Speed grade: base (1.1 GHz) or 1g2 (1.2 GHz). Each grade has its sign-off configuration, whose grade file is the
# one place of the core clock period, and its own build folder, so that both grades can be laid out side by side.
GRADE ?= base
GRADES := base 1g2
ifeq ($(filter $(GRADE),$(GRADES)),)
  $(error GRADE is '$(GRADE)', not one of $(GRADES))
endif

# Layout: landscape, which both grades share, or west, the west-facing derivative at the base grade's clock. The
# derivative takes the base grade's netlist and has its own sign-off configuration and build folder.
LAYOUT ?= landscape
LAYOUTS := landscape west
ifeq ($(filter $(LAYOUT),$(LAYOUTS)),)
  $(error LAYOUT is '$(LAYOUT)', not one of $(LAYOUTS))
endif
ifeq ($(LAYOUT),west)
  ifneq ($(GRADE),base)
    $(error the west-facing layout is built at the base grade's clock only, not with GRADE=$(GRADE))
  endif
  BUILD := build/west
  SYNTH_BUILD := build
  CONFIG := signoff/dof_west.toml
  GRADE_DESIGN := design.json
  # The second SoC balances its router's clock to this layout, so its clock tree check has no arrival reference
  export CLOCK_TREE_REFERENCE := none
else ifeq ($(GRADE),base)
  BUILD := build
  CONFIG := signoff/dof.toml
  GRADE_DESIGN := design.json
else
  BUILD := build/$(GRADE)
  CONFIG := signoff/dof_$(GRADE).toml
  GRADE_DESIGN := designs/dof_$(GRADE).json
endif
SYNTH_BUILD ?= $(BUILD)
PIN_LIST := flow/$(if $(filter west,$(LAYOUT)),pins_west,pins).tsv
export DOF_LAYOUT := $(LAYOUT)
CONFIG_NAME := $(basename $(notdir $(CONFIG)))
GRADE_FILE := signoff/grade_$(GRADE).toml
export DOF_CORE_PERIOD_PS := $(shell python3 scripts/grade.py period $(GRADE_FILE))
ifeq ($(DOF_CORE_PERIOD_PS),)
  $(error no core period for grade $(GRADE) in $(CONFIG))
endif
# A metal-only ECO named on make's command line (ECO=NAME) is signed off in place of the layout it changes, by the
# layout's configuration of that ECO, with the own checks in the ECO's folder
ifneq ($(filter command line environment,$(origin ECO)),)
  ECO_SIGNOFF := 1
  CONFIG := $(basename $(CONFIG))_$(ECO).toml
  CONFIG_NAME := $(basename $(notdir $(CONFIG)))
  CHECKS_DIR := $(BUILD)/eco/$(ECO)/checks
  POWER_STAGE := eco-$(ECO)
  POWER_NETLIST := $(BUILD)/eco/$(ECO)/dof.v
  POWER_SPEF := $(BUILD)/eco/$(ECO)/dof.spef
endif

# The folder of this grade's whole sign-off run
SIGNOFF_OUT := $(BUILD)/signoff/$(CONFIG_NAME)

THREADS := 4
SIGNOFF_THREADS := 12
# Threads of the early and bench sign-off runs, whose results do not depend on them
CHECK_THREADS ?= $(THREADS)
MACROS := fakeram_256x64 fakeram_256x128 fakeram7_256x256
FUNC_SDC := constraints/dof_func.sdc
SHIFT_SDC := constraints/dof_shift.sdc

# Sources in the order of design.json. Units that are not written yet can be stood in for by modules of the
# same name in the folder STANDINS, whose other files are read first.
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STANDINS ?=
SYNTH_SOURCES := $(if $(STANDINS),$(filter-out $(addprefix $(STANDINS)/,$(notdir $(RTL))),$(wildcard $(STANDINS)/*.sv))) \
  $(foreach file,$(RTL),$(if $(wildcard $(file)),$(file),$(if $(STANDINS),$(wildcard $(STANDINS)/$(notdir $(file))))))

SYNTH_DIR := $(SYNTH_BUILD)/synth
NETLIST := $(SYNTH_DIR)/dof.v
EQUIV_DIR := $(SYNTH_BUILD)/equiv
LAYOUT_DIR := $(BUILD)/pnr
FLOORPLAN_DEF := $(LAYOUT_DIR)/def/4_scan_swap.def
PLACED_DEF := $(LAYOUT_DIR)/placed.def
STAMPS := $(BUILD)/stamps

include flow/vt.mk
include tools/tools.mk
include tools/checks.mk
include tools/power.mk
include tools/handoff.mk
include tools/metal_eco.mk
include tools/eco_test.mk
include tools/done_test.mk
include tools/row_addr_test.mk

# Content stamps: $(call stamp,NAME,FILES) names a file that is rewritten only when the names or the content of
# FILES change, so that a stage is redone on a real edit and not on a touched date. FILES must be committed files:
# a built file is read when make starts, before it is built, and would change the stamp in the next make.
# The netlist's stamps stay with the netlist, in the folder of the build that synthesizes it.
stamp_in = $(shell mkdir -p $3 && sum=$$( (echo $2; cat $2 2>/dev/null) | sha256sum) && \
  { [ -f $3/$1 ] && [ "$$(cat $3/$1)" = "$$sum" ] || echo "$$sum" > $3/$1; } && echo $3/$1)
stamp = $(call stamp_in,$1,$2,$(STAMPS))
synth_stamp = $(call stamp_in,$1,$2,$(SYNTH_BUILD)/stamps)

# Inputs of each layout stage. Every stage reads the settings, the common procedures and both modes' constraints;
# a change to a stage's own hooks redoes that stage and the ones after it.
FLOW_COMMON := flow/config.mk flow/layout_$(LAYOUT).mk flow/vt.mk flow/flavours.tsv flow/util.tcl flow/set_rc.tcl $(FUNC_SDC) $(SHIFT_SDC) $(GRADE_FILE) $(TOOL_FILES)
FLOORPLAN_INPUTS := $(FLOW_COMMON) flow/floorplan.tcl flow/stage_floorplan.tcl flow/macro_place.tcl flow/macros_$(LAYOUT).tcl \
  flow/stage_macro_place.tcl flow/pdn.tcl flow/stage_pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS := $(FLOW_COMMON) $(PIN_LIST) flow/io_pins.tcl flow/stage_io_pins.tcl flow/pre_global_place.tcl flow/pre_resize.tcl flow/root_gate.tcl \
  flow/scan_enable.tcl flow/scan_stitch.tcl flow/spares.tcl flow/stage_detail_place.tcl flow/scan_enable_regroup.tcl
CTS_INPUTS := $(FLOW_COMMON) flow/cts.tcl flow/stage_cts.tcl flow/scan_order.tcl flow/vt.tcl
ROUTE_INPUTS := $(FLOW_COMMON) flow/stage_global_route.tcl flow/stage_route.tcl
GDS_INPUTS := $(FLOW_COMMON) flow/stage_fill.tcl flow/stage_final.tcl
ECO_INPUTS := $(FLOW_COMMON) flow/eco.tcl flow/vt.tcl

.PHONY: synth equiv floorplan place cts route gds handoff ir-map pictures early early-synth bench check-floorplan ci signoff versions clean

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(call synth_stamp,synth,$(SYNTH_SOURCES) $(FUNC_SDC) $(GRADE_FILE) $(TOOL_FILES) flow/vt.mk)
	@echo "synthesis of $(words $(SYNTH_SOURCES)) sources"
	$(run_synthesis)

# Equivalence of netlist and RTL
equiv: $(EQUIV_DIR)/pass
$(EQUIV_DIR)/pass: $(NETLIST) $(call synth_stamp,equiv,$(SYNTH_SOURCES) $(TOOL_FILES))
	@echo "equivalence of $(NETLIST) and the RTL"
	$(run_equivalence)
	touch $@

# Floorplan and placement by the layout flow, whose hooks write the DEF of each stage into $(LAYOUT_DIR)
floorplan: $(FLOORPLAN_DEF)
$(FLOORPLAN_DEF): $(NETLIST) $(call stamp,floorplan,$(FLOORPLAN_INPUTS))
	@echo "floorplan"
	$(run_floorplan)

place: $(PLACED_DEF)
$(PLACED_DEF): $(FLOORPLAN_DEF) $(call stamp,place,$(PLACE_INPUTS))
	@echo "placement"
	$(run_placement)

# Netlist of the placed, stitched design, for the scan shift simulation
$(LAYOUT_DIR)/dof_stitched.v: $(PLACED_DEF) scripts/def_netlist.tcl
	DOF_DEF=$(PLACED_DEF) DOF_NETLIST=$@ openroad -no_init -exit scripts/def_netlist.tcl

# The flow's frozen pin list, written from a layout's final DEF; PINS_SOURCE names its run and commit
.PHONY: freeze-pins
freeze-pins:
	python3 scripts/freeze_pins.py $(FINAL_DEF) --out $(PIN_LIST) \
	  --source "$(or $(PINS_SOURCE),$(error PINS_SOURCE names the run and commit of the layout))"

# Bump feed points of the layout's outline for the drop analysis, committed from its power-grid stage, and the
# check that the committed file still matches that stage
BUMPS := signoff/bumps_$(LAYOUT).toml
.PHONY: bumps check-bumps
bumps: $(FLOORPLAN_DEF)
	{ echo "# Bump feed points of the $(LAYOUT) layout for the drop analysis: each bump feeds the M9 straps of its net"; \
	  echo "# along the 20 um of its pad. Generated by make bumps from power_sources.toml of the power-grid stage"; \
	  echo "# (flow/stage_pdn.tcl); do not edit."; echo; cat $(LAYOUT_DIR)/power_sources.toml; } > $(BUMPS)
check-bumps: $(FLOORPLAN_DEF)
	@if grep -v '^#' $(BUMPS) | sed '/^$$/d' | cmp -s - $(LAYOUT_DIR)/power_sources.toml; then \
	  echo "check-bumps: PASS, $(BUMPS) holds the feed points of $(LAYOUT_DIR)/power_sources.toml"; \
	else echo "check-bumps: FAIL, $(BUMPS) differs from $(LAYOUT_DIR)/power_sources.toml"; exit 1; fi

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF) --start $(LAYOUT_DIR)/def/5_pins.def --layout flow/layout_$(LAYOUT).mk

# The same check on two broken copies of the placed design, each of which must fail. In the first, one read pin
# is moved to a quarter of the die height, off its edge in the landscape layout and into the wrong half of the west
# edge in the west-facing one. In the second, the flop before a lockup latch takes its data straight from an input
# port, which makes it a synchronizer's first stage at the end of its clock's run.
FLOORPLAN_BROKEN_DIR := $(CHECKS_DIR)/floorplan_broken
FLOORPLAN_BROKEN_PIN ?= rd_araddr[12]
FLOORPLAN_BROKEN_LATCH ?= scan_lockup_0_0
FLOORPLAN_BROKEN_PORT ?= rd_rdata[0]
.PHONY: floorplan-broken
floorplan-broken: $(PLACED_DEF)
	@mkdir -p $(FLOORPLAN_BROKEN_DIR)
	awk -v pin='$(FLOORPLAN_BROKEN_PIN)' '$$1 == "DIEAREA" { height = $$7 } \
	  $$1 == "-" && $$2 == pin { inside = 1 } \
	  inside && $$1 == "+" && $$2 == "PLACED" { $$5 = int(height / 4); inside = 0; moved = 1 } \
	  { print } END { exit !moved }' $(PLACED_DEF) > $(FLOORPLAN_BROKEN_DIR)/placed.def
	python3 scripts/check_floorplan.py $(FLOORPLAN_BROKEN_DIR)/placed.def --start $(LAYOUT_DIR)/def/5_pins.def \
	  --layout flow/layout_$(LAYOUT).mk > $(FLOORPLAN_BROKEN_DIR)/check_floorplan.log; status=$$?; \
	  grep 'FAIL' $(FLOORPLAN_BROKEN_DIR)/check_floorplan.log; \
	  if [ $$status -eq 1 ] && grep -qF 'FAIL pin $(FLOORPLAN_BROKEN_PIN) ' $(FLOORPLAN_BROKEN_DIR)/check_floorplan.log; then \
	    echo "floorplan-broken: PASS, the check failed on $(FLOORPLAN_BROKEN_PIN) moved to a quarter of the die height"; \
	  else echo "floorplan-broken: FAIL, the check did not fail on the moved pin"; exit 1; fi
	python3 tests/flow/port_fed_sync.py $(PLACED_DEF) $(FLOORPLAN_BROKEN_DIR)/port_fed_sync.def \
	  --latch $(FLOORPLAN_BROKEN_LATCH) --port '$(FLOORPLAN_BROKEN_PORT)'
	python3 scripts/check_floorplan.py $(FLOORPLAN_BROKEN_DIR)/port_fed_sync.def --start $(LAYOUT_DIR)/def/5_pins.def \
	  --layout flow/layout_$(LAYOUT).mk > $(FLOORPLAN_BROKEN_DIR)/check_port_fed_sync.log; status=$$?; \
	  grep 'FAIL' $(FLOORPLAN_BROKEN_DIR)/check_port_fed_sync.log; \
	  if [ $$status -eq 1 ] && grep -q 'FAIL chain [0-9]* passes from the synchronizer first stage .* to the lockup latch $(FLOORPLAN_BROKEN_LATCH)$$' \
	    $(FLOORPLAN_BROKEN_DIR)/check_port_fed_sync.log; then \
	    echo "floorplan-broken: PASS, the check failed on the port-fed flop before $(FLOORPLAN_BROKEN_LATCH)"; \
	  else echo "floorplan-broken: FAIL, the check did not fail on the port-fed flop before $(FLOORPLAN_BROKEN_LATCH)"; exit 1; fi

# Abstracts of the two grades, which the SoC takes in the same place. Each LEF comes from its own grade's
# handoff and is not made here. It holds every M8 and M9 strap of VDD and VSS as pin shapes, so no DEF is read.
.PHONY: check-abstracts abstracts-broken
ABSTRACT_LEF ?= build/handoff/$(HANDOFF_TOP).lef
ABSTRACT_LEF_1G2 ?= build/1g2/handoff/$(HANDOFF_TOP).lef
check-abstracts:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/compare_abstracts.py $(ABSTRACT_LEF) $(ABSTRACT_LEF_1G2) | tee $(CHECKS_DIR)/compare_abstracts.log

# The same check on a copy of the base abstract with one signal pin moved along its edge, which must fail
ABSTRACT_BROKEN_DIR := $(CHECKS_DIR)/abstracts_broken
ABSTRACT_BROKEN_PIN ?= apb_paddr[0]
ABSTRACT_BROKEN_SHIFT_UM ?= 0.216
abstracts-broken:
	@mkdir -p $(ABSTRACT_BROKEN_DIR)
	awk -v pin='$(ABSTRACT_BROKEN_PIN)' -v shift=$(ABSTRACT_BROKEN_SHIFT_UM) -v CONVFMT=%.3f \
	  '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	  inside && $$1 == "RECT" { $$2 += shift; $$4 += shift; inside = 0; moved = 1 } \
	  { print } END { exit !moved }' $(ABSTRACT_LEF) > $(ABSTRACT_BROKEN_DIR)/$(HANDOFF_TOP).lef
	python3 scripts/compare_abstracts.py $(ABSTRACT_LEF) $(ABSTRACT_BROKEN_DIR)/$(HANDOFF_TOP).lef \
	  > $(ABSTRACT_BROKEN_DIR)/compare_abstracts.log; status=$$?; cat $(ABSTRACT_BROKEN_DIR)/compare_abstracts.log; \
	  if [ $$status -eq 1 ] && grep -qF 'FAIL pin $(ABSTRACT_BROKEN_PIN) on ' $(ABSTRACT_BROKEN_DIR)/compare_abstracts.log; then \
	    echo "abstracts-broken: PASS, the check failed on $(ABSTRACT_BROKEN_PIN) moved by $(ABSTRACT_BROKEN_SHIFT_UM) um"; \
	  else echo "abstracts-broken: FAIL, the check did not fail on the moved pin"; exit 1; fi

# Clock tree, routing, GDS and the timing ECO
CTS_DEF := $(LAYOUT_DIR)/def/9_cts.def
ROUTED_DEF := $(LAYOUT_DIR)/def/11_route.def
FINAL_GDS := $(LAYOUT_DIR)/final.gds
ECO_DONE := $(LAYOUT_DIR)/eco.done

cts: $(CTS_DEF)
$(CTS_DEF): $(PLACED_DEF) $(call stamp,cts,$(CTS_INPUTS))
	@echo "clock tree"
	$(run_cts)

route: $(ROUTED_DEF)
$(ROUTED_DEF): $(CTS_DEF) $(call stamp,route,$(ROUTE_INPUTS))
	@echo "routing"
	$(run_route)

gds: $(ECO_DONE)
$(FINAL_GDS): $(ROUTED_DEF) $(call stamp,gds,$(GDS_INPUTS))
	@echo "final database and GDS"
	$(run_gds)

$(ECO_DONE): $(FINAL_GDS) $(call stamp,eco,$(ECO_INPUTS))
	@echo "timing ECO on the routed database"
	$(run_eco)
	touch $@

# Worst setup path by group of endpoints and leakage by flavour at SS, on the clock tree stage with estimated wires
# (PATH_GROUPS_STAGE=cts) or on the final layout with its extracted parasitics
PATH_GROUPS_STAGE ?= final
PATH_GROUPS_DEF = $(if $(filter cts,$(PATH_GROUPS_STAGE)),$(CTS_DEF),$(FINAL_DEF))
PATH_GROUPS_SPEF = $(if $(filter cts,$(PATH_GROUPS_STAGE)),,$(FINAL_SPEF))
.PHONY: path-groups
path-groups:
	@mkdir -p $(CHECKS_DIR)
	DOF_TREE=1 DOF_DEF=$(PATH_GROUPS_DEF) DOF_SPEF=$(PATH_GROUPS_SPEF) DOF_SDC=$(FUNC_SDC) DOF_FLOW=$(abspath flow) \
	  openroad -no_init -exit scripts/path_groups.tcl > $(CHECKS_DIR)/path_groups_$(PATH_GROUPS_STAGE).log 2>&1
	sed -n '/^group /,$$p' $(CHECKS_DIR)/path_groups_$(PATH_GROUPS_STAGE).log | grep -v STA-1010

# Touched nets of a metal-only ECO against the windows that its sign-off run's DRC drew, from that run's folder
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/eco-$(ECO)
.PHONY: eco-drc-windows
eco-drc-windows:
	$(or $(PYTHON_EXE),python3) scripts/eco_drc_windows.py $(METAL_DIR)/dof.def $(METAL_DIR)/layout/round*.nets \
	  --windows $(ECO_SIGNOFF_OUT)/drc | tee $(METAL_DIR)/drc_windows.txt

# Sign-off checks
early: $(PLACED_DEF) check-bumps
	signoff run $(CONFIG) -j $(CHECK_THREADS) --early $(PLACED_DEF)

early-synth: $(NETLIST)
	signoff run $(CONFIG) -j $(CHECK_THREADS) --early $(NETLIST)

# With ECO=NAME, the ECO's patched bench on its patched RTL. BENCH_GROUPS=lock,design,bench leaves out coverage and
# mutants.
BENCH_GROUPS ?= lock,design,bench,coverage,mutants
bench: $(if $(ECO_SIGNOFF),$(METAL_DIR)/design.json)
	signoff run $(CONFIG) -j $(CHECK_THREADS) --only $(BENCH_GROUPS) --out $(BUILD)/signoff-bench$(if $(ECO_SIGNOFF),-$(ECO))

# Sign-off of the final layout: the project's own checks, the whole sign-off run, the IR map from its drop
# analysis, then one table. Extra options for the run (--record, --release) go in SIGNOFF_FLAGS.
SIGNOFF_FLAGS ?=
ifdef ECO_SIGNOFF
FINAL_DEF := $(METAL_DIR)/dof.def
FINAL_NETLIST := $(METAL_DIR)/dof.v
FINAL_SPEF := $(METAL_DIR)/dof.spef
SIGNOFF_LAYOUT := eco-layout
POWER_RESULTS := $(BUILD)/power/eco-$(ECO)/results
SIGNOFF_LOG := $(BUILD)/signoff-$(ECO).log
else
FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_NETLIST := $(FLOW_ECO)/6_final.v
FINAL_SPEF := $(FLOW_ECO)/6_final.spef
SIGNOFF_LAYOUT := $(ECO_DONE)
POWER_RESULTS := $(BUILD)/power/final/results
SIGNOFF_LOG := $(BUILD)/signoff.log
endif
OWN_RESULTS := $(CHECKS_DIR)/results
OWN_CHECK = python3 scripts/own_checks.py --results $(OWN_RESULTS) --layout $(LAYOUT)

# The recursive make below is named through this variable, so that make -n prints the sign-off recipe instead of
# running it
SUBMAKE = $(MAKE) --no-print-directory

# The layout that an ECO changes must be the one that the ECO's base list names, byte for byte, before the ECO is
# made on it
ECO_BASE_DEFS = eco/$(ECO)/base_defs.tsv
.PHONY: eco-base eco-layout
eco-base: $(ECO_DONE)
	@expected=$$(awk -v tag=$(METAL_TAG) '$$1 == tag {print $$2}' $(ECO_BASE_DEFS)); \
	  [ -n "$$expected" ] || { echo "eco-base: $(ECO_BASE_DEFS) gives no DEF for $(METAL_TAG)"; exit 1; }; \
	  actual=$$(sha256sum $(LAYOUT_DIR)/final.def | cut -d' ' -f1); \
	  if [ "$$actual" = "$$expected" ]; then echo "eco-base: $(LAYOUT_DIR)/final.def is the base DEF of $(ECO_BASE_DEFS) ($$actual)"; \
	  else echo "eco-base: FAIL, $(LAYOUT_DIR)/final.def has sha256 $$actual, $(ECO_BASE_DEFS) gives $$expected"; exit 1; fi

eco-layout: eco-base
	$(SUBMAKE) metal-eco

signoff: $(NETLIST) $(SIGNOFF_LAYOUT) $(if $(ECO_SIGNOFF),$(METAL_DIR)/design.json) check-bumps
	rm -rf $(OWN_RESULTS)
	status=0; \
	TIMEFORMAT="own checks %0R s"; time $(SUBMAKE) own-checks || status=1; \
	TIMEFORMAT="sign-off run %0R s"; time signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  > $(SIGNOFF_LOG) 2>&1 || status=1; \
	tail -45 $(SIGNOFF_LOG); \
	$(SUBMAKE) ir-map || status=1; \
	$(OWN_CHECK) record ir_map $(CHECKS_DIR)/ir_map.log || status=1; \
	$(OWN_CHECK) table || status=1; \
	exit $$status

# Own checks on the final layout, each recorded even when another fails
.PHONY: own-checks
own-checks: $(SIGNOFF_LAYOUT)
	@mkdir -p $(CHECKS_DIR)
	-$(MAKE) --no-print-directory check-vt VT_DESIGN=$(FINAL_DEF)
	-$(OWN_CHECK) record slvt_share $(CHECKS_DIR)/check_vt.log
	-$(MAKE) --no-print-directory check-gating GATING_NETLIST=$(FINAL_NETLIST)
	-$(OWN_CHECK) record clock_gating $(CHECKS_DIR)/check_gating.log
	-$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(FINAL_NETLIST)
	-$(OWN_CHECK) record four_state $(CHECKS_DIR)/xcheck/netlist.log
	-$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST) SCAN_CHAINS=$(LAYOUT_DIR)/scan_chains_tree.txt
	-$(OWN_CHECK) record scan_shift $(CHECKS_DIR)/scan/scan_shift.log
	-$(MAKE) --no-print-directory clock-tree CLOCK_DEF=$(FINAL_DEF) SPEF_SS=$(FINAL_SPEF) SPEF_FF=$(FINAL_SPEF)
	-$(OWN_CHECK) record clock_tree_ss $(CHECKS_DIR)/clock_tree_func_SS.log
	-$(OWN_CHECK) record clock_tree_ff $(CHECKS_DIR)/clock_tree_func_FF.log
	-$(MAKE) --no-print-directory power-ratio $(if $(ECO_SIGNOFF),,POWER_STAGE=final)
	-cp $(foreach check,idle 4k60 leakage,$(POWER_RESULTS)/power_$(check).tsv) $(OWN_RESULTS)/
	-python3 scripts/check_floorplan.py $(FINAL_DEF) --start $(LAYOUT_DIR)/def/5_pins.def --layout flow/layout_$(LAYOUT).mk \
	  2>&1 | tee $(CHECKS_DIR)/floorplan.log
	-$(OWN_CHECK) record floorplan $(CHECKS_DIR)/floorplan.log
	-$(MAKE) --no-print-directory check-spares SPARES_DEF=$(FINAL_DEF)
	-$(OWN_CHECK) record spare_cells $(CHECKS_DIR)/check_spares.log

# Base grade's mean core_clk arrival at SS and FF, from the logs of its own clock-tree check on the final layout.
# The other grades' checks compare with this committed record, so that they need no build of the base grade.
ARRIVAL_RECORD := runs/clock_arrival_base.tsv
.PHONY: clock-arrival-record
clock-arrival-record:
	@test "$(GRADE)" = base || { echo "clock-arrival-record: the record is the base grade's, run it with GRADE=base"; exit 1; }
	python3 scripts/clock_arrival_record.py --period $(DOF_CORE_PERIOD_PS) --out $(ARRIVAL_RECORD) \
	  --run $(or $(RECORD_RUN),$(error RECORD_RUN=NAME names the run)) \
	  --commit $(or $(RECORD_COMMIT),$(error RECORD_COMMIT=HASH names the commit of the layout)) \
	  $(CHECKS_DIR)/clock_tree_func_SS.log $(CHECKS_DIR)/clock_tree_func_FF.log

# Full-load IR map from the whole run's drop analysis
ir-map: $(IR_DIR)/summary.json
	@mkdir -p $(CHECKS_DIR)
	cp $(IR_DIR)/ir_map.png $(BUILD)/ir_map$(if $(ECO_SIGNOFF),_$(ECO)).png
	cp $(IR_DIR)/ir_map.log $(CHECKS_DIR)/ir_map.log

# Routing demand at global route, from the router's guides, as a picture and the hottest windows. The regions of
# the west-facing layout are its write master's staging, fetch strip, line buffer channel, raster and dither.
CONGESTION_REGIONS ?= $(if $(filter west,$(LAYOUT)),write=2.2:60:2.2:95 fetch=2.2:18:145:280 \
  line_channel=127:155:123:295 raster=62:94:100:230 dither=60:120:40:120)
.PHONY: congestion-map
congestion-map: $(ROUTED_DEF)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/congestion_map.py $(FLOW_RESULTS)/route.guide $(LAYOUT_DIR)/def/10_global_route.def \
	  --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --out $(BUILD)/congestion.png \
	  $(foreach region,$(CONGESTION_REGIONS),--region $(region)) | tee $(CHECKS_DIR)/congestion_map.log

# Pictures of the placed and the final layout
.PHONY: pictures
pictures: $(BUILD)/placed.png $(BUILD)/routed.png $(BUILD)/spares.png
$(BUILD)/placed.png: $(PLACED_DEF) flow/image.tcl flow/read_views.tcl
	QT_QPA_PLATFORM=offscreen DOF_DEF=$< DOF_IMAGE=$@ openroad -no_init -exit flow/image.tcl
$(BUILD)/routed.png: $(ECO_DONE) flow/image.tcl flow/read_views.tcl
	QT_QPA_PLATFORM=offscreen DOF_DEF=$(FINAL_DEF) DOF_IMAGE=$@ openroad -no_init -exit flow/image.tcl
$(BUILD)/spares.png: $(ECO_DONE) flow/image.tcl flow/read_views.tcl scripts/spare_picture_def.py
	python3 scripts/spare_picture_def.py $(FINAL_DEF) $(BUILD)/spares.def
	QT_QPA_PLATFORM=offscreen DOF_DEF=$(BUILD)/spares.def DOF_IMAGE=$@ openroad -no_init -exit flow/image.tcl

# The periods and design descriptions of the grades and the west-facing layout agree with their grade files
# Throughput of back-to-back 7680 x 128 frames under fixed NoC latencies, each case READ,WRITE in cycles: read data
# after the address, and the write response after a burst's last W beat
NOC_LATENCY_CASES ?= 600,120 600,140 1000,120
.PHONY: noc-latency
noc-latency:
	scripts/noc_latency.sh $(BUILD)/latency $$(python3 -c 'print($(DOF_CORE_PERIOD_PS) / 1000)') $(NOC_LATENCY_CASES)

.PHONY: check-grades
check-grades:
	python3 scripts/grade.py check signoff/dof.toml $(foreach grade,$(filter-out base,$(GRADES)),signoff/dof_$(grade).toml) \
	  signoff/dof_west.toml

ci: check-grades equiv check-floorplan early check-vt check-gating xcheck done-count done-count-netlist done-count-broken \
  row-address row-address-broken bench \
  eco-trial-test-rtl eco-trial-test-base

# The other grade in CI, through placement, the early sign-off run and its bench at the grade's period. Coverage
# and mutants judge the RTL, which the grades share, so the base grade's make ci runs them.
.PHONY: ci-grade
ci-grade: check-floorplan early check-vt
	signoff run $(CONFIG) -j $(CHECK_THREADS) --only lock,design,bench --out $(BUILD)/signoff-bench

# The west-facing layout in CI, through placement, its floorplan check and the early sign-off run. It takes the
# base grade's netlist and function, so it runs no bench of its own.
.PHONY: ci-west
ci-west:
	@test "$(LAYOUT)" = west || { echo "ci-west: run it with LAYOUT=west"; exit 1; }
	$(SUBMAKE) check-floorplan floorplan-broken early check-vt

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR)/*.v $(SYNTH_DIR)/*.txt $(SYNTH_DIR)/*.tsv $(SYNTH_DIR)/*.log $(SYNTH_DIR)/stages \
	  $(SYNTH_DIR)/hints $(EQUIV_DIR) $(BUILD)/flow $(STAMPS)
