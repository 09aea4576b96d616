# ECO trial test of the Concarneau-DOF build

ECO_TEST_DIR := $(BUILD)/eco_test
ECO_BENCH := tests/eco/dof_trial_tb.sv
ECO_NETLIST ?= $(METAL_DIR)/dof.v
ECO_BASE_NETLIST ?= $(NETLIST)
ECO_SIM = $(POPPY_SIM) --top dof_trial_tb

.PHONY: eco-trial-test eco-trial-test-rtl eco-trial-test-base

# Trial netlist with the kit's cell models
eco-trial-test: $(ECO_NETLIST) $(CELL_MODEL_LIST) $(ECO_BENCH)
	@mkdir -p $(ECO_TEST_DIR)
	$(ECO_SIM) -nospecify -f $(CELL_MODEL_LIST) tb/dof_tb_pkg.sv $(SRAM_MODELS) $(ECO_NETLIST) $(ECO_BENCH) 2>&1 \
	  | tee $(ECO_TEST_DIR)/netlist.log
	grep -q '^ECO_TRIAL PASS' $(ECO_TEST_DIR)/netlist.log

# Trial RTL: the sources of the ECO, with its patch applied by tools/metal_eco.mk
eco-trial-test-rtl: $(METAL_DIR)/design.json $(ECO_BENCH)
	@mkdir -p $(ECO_TEST_DIR)
	$(ECO_SIM) tb/dof_tb_pkg.sv $(METAL_SOURCES) $(SRAM_MODELS) sim/kit_cells.sv $(ECO_BENCH) 2>&1 \
	  | tee $(ECO_TEST_DIR)/rtl.log
	grep -q '^ECO_TRIAL PASS' $(ECO_TEST_DIR)/rtl.log

# The released netlist must fail, and only on the ID and APB_ERR checks. The simulator's exit code is ignored here
# because a failing bench exits 1, so the verdict comes from the log alone.
eco-trial-test-base: $(ECO_BASE_NETLIST) $(CELL_MODEL_LIST) $(ECO_BENCH)
	@mkdir -p $(ECO_TEST_DIR)
	-$(ECO_SIM) -nospecify -f $(CELL_MODEL_LIST) tb/dof_tb_pkg.sv $(SRAM_MODELS) $(ECO_BASE_NETLIST) $(ECO_BENCH) \
	  > $(ECO_TEST_DIR)/base.log 2>&1
	@log=$(ECO_TEST_DIR)/base.log; grep '^eco_trial: ID\|ECO_TRIAL' $$log; \
	  if ! grep -q '^ECO_TRIAL FAIL (' $$log; then \
	    echo "eco-trial-test-base: FAIL, no FAIL verdict on the base netlist"; exit 1; \
	  fi; \
	  groups=$$(grep -o 'ECO_TRIAL CHECK [a-z_]*' $$log | cut -d' ' -f3 | sort -u | xargs); \
	  if [ "$$groups" != "apb_err id" ]; then \
	    echo "eco-trial-test-base: FAIL, failed groups '$$groups', expected 'apb_err id'"; exit 1; \
	  fi; \
	  echo "eco-trial-test-base: PASS, the bench fails the base netlist on ID and APB_ERR alone"
