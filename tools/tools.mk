# Tool commands of the Concarneau-DOF build

export FLOW_HOME ?= /opt/orfs/flow
ROUTER_EXE := /usr/local/bin/laypnr

# Slow-corner Liberty of every flavour, the first setting the units, then the macros
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY := $(foreach vt,$(DOF_VT), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

TOOL_FILES := tools/tools.mk tools/synth.tcl tools/equiv.yaml

# Synthesis
define run_synthesis
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	LIBERTY="$(LIBERTY)" gatesyn tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(SYNTH_SOURCES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|SEQ-011|PROOF-001|test pins|worst slack|cells by unit' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/unit_cells.tsv
endef

# Equivalence of the synthesized netlist and the RTL, with scan held off. The checker refuses a path through a
# link and inputs in its own folder, so it runs in the real folder with its inputs one level below.
define run_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(NETLIST) $(EQUIV_DIR)/in/dof.v
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	gatesyn ref --top dof $(addprefix --lib ,$(LIBERTY)) --findings $(EQUIV_DIR)/in/findings.txt \
	  -o $(EQUIV_DIR)/in/ref.v $(SYNTH_SOURCES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	sed -e 's|@LIBERTY@|$(foreach lib,$(LIBERTY),"$(lib)",)|; s|,]|]|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > check.log 2>&1; status=$$?; \
	  tail -15 check.log; echo "equivalence exit code $$status"; exit $$status
endef

# The equivalence target under the checker's name
.PHONY: eqcheck
eqcheck: equiv

# Layout, by the stock flow on the router, from the synthesized netlist. The flow's own synthesis is skipped:
# its netlist and SDC are put in place beforehand and named old on make's command line.
FLOW_WORK := $(abspath $(BUILD)/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/dof/base
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

define run_floorplan
	rm -rf $(FLOW_WORK) $(LAYOUT_DIR)
	mkdir -p $(FLOW_RESULTS)
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) DOF_BUILD=$(abspath $(LAYOUT_DIR)) floorplan
endef

define run_placement
	$(FLOW_MAKE) clean_place clean_cts clean_route clean_finish
	$(FLOW_MAKE) DOF_BUILD=$(abspath $(LAYOUT_DIR)) place
endef

TOOL_VERSIONS = gatesyn --version && $(ROUTER_EXE) --version && poppy --version && eqcheck --version

# Clock tree, routing, final database and GDS, and the timing ECO on the routed database
FLOW_ECO := $(FLOW_WORK)/results/asap7/dof/eco
define run_cts
	$(FLOW_MAKE) clean_cts clean_route clean_finish
	$(FLOW_MAKE) DOF_BUILD=$(abspath $(LAYOUT_DIR)) cts
endef
define run_route
	$(FLOW_MAKE) clean_route clean_finish
	$(FLOW_MAKE) DOF_BUILD=$(abspath $(LAYOUT_DIR)) route
endef
define run_gds
	$(FLOW_MAKE) clean_finish
	$(FLOW_MAKE) DOF_BUILD=$(abspath $(LAYOUT_DIR)) finish
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS)
endef
define run_eco
	rm -rf $(FLOW_ECO) && mkdir -p $(FLOW_ECO)
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_ECO)/6_0_eco.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_ECO)/6_0_eco.sdc
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_ECO)/6_0_eco.spef
	$(FLOW_MAKE) DOF_BUILD=$(abspath $(LAYOUT_DIR)) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_eco
	$(FLOW_MAKE) DOF_BUILD=$(abspath $(LAYOUT_DIR)) FLOW_VARIANT=eco do-6_report do-gds
	cp $(FLOW_ECO)/6_final.gds $(FINAL_GDS)
endef
