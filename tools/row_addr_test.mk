# Row address test of the Concarneau-DOF build: every tile read at the read port is the one that the specification's
# steps give, at the interface document's tile address, for strides and crop origins whose products reach the upper
# bits of the address

ROW_ADDR_DIR := $(CHECKS_DIR)/row_address
ROW_ADDR_BENCH := tests/fetch/dof_row_addr_tb.sv
ROW_ADDR_SEED ?= 1
ROW_ADDR_SIM = $(POPPY_SIM) -I tests/common --top dof_row_addr_tb --seed $(ROW_ADDR_SEED)
# The broken copy adds the luma stride's bits 30:15 instead of 30:16 to the upper half of the row address in the
# shift-and-add steps of the multiply
ROW_ADDR_BROKEN_DIR := $(ROW_ADDR_DIR)/broken
ROW_ADDR_BROKEN_EDIT := /S_MUL_HI: begin/{n;s/addend_y\[30:16\]/addend_y[30:15]/}

.PHONY: row-address row-address-broken

row-address: $(RTL) $(ROW_ADDR_BENCH)
	@mkdir -p $(ROW_ADDR_DIR)
	$(ROW_ADDR_SIM) tb/dof_tb_pkg.sv $(RTL) $(SRAM_MODELS) sim/kit_cells.sv $(ROW_ADDR_BENCH) +seed=$(ROW_ADDR_SEED) \
	  2>&1 | tee $(ROW_ADDR_DIR)/rtl.log
	grep -q '^ROW_ADDR PASS' $(ROW_ADDR_DIR)/rtl.log

# The broken copy must fail. The simulator's exit code is ignored because a failing bench exits 1.
row-address-broken: $(RTL) $(ROW_ADDR_BENCH)
	rm -rf $(ROW_ADDR_BROKEN_DIR) && mkdir -p $(ROW_ADDR_BROKEN_DIR)/rtl
	cp $(RTL) $(ROW_ADDR_BROKEN_DIR)/rtl/
	sed -i '$(ROW_ADDR_BROKEN_EDIT)' $(ROW_ADDR_BROKEN_DIR)/rtl/dof_fetch.sv
	@test "$$(diff rtl/dof_fetch.sv $(ROW_ADDR_BROKEN_DIR)/rtl/dof_fetch.sv | grep -c '^>')" = 1 || \
	  { echo "row-address-broken: FAIL, the broken copy does not differ from the RTL in one line"; exit 1; }
	-$(ROW_ADDR_SIM) tb/dof_tb_pkg.sv $(addprefix $(ROW_ADDR_BROKEN_DIR)/,$(RTL)) $(SRAM_MODELS) sim/kit_cells.sv \
	  $(ROW_ADDR_BENCH) +seed=$(ROW_ADDR_SEED) > $(ROW_ADDR_BROKEN_DIR)/rtl.log 2>&1
	@grep 'ROW_ADDR' $(ROW_ADDR_BROKEN_DIR)/rtl.log | head -5
	@grep -q '^ROW_ADDR FAIL (' $(ROW_ADDR_BROKEN_DIR)/rtl.log || \
	  { echo "row-address-broken: FAIL, the bench passed the broken copy"; exit 1; }
	@echo "row-address-broken: PASS, the bench fails the copy that adds the stride's bits 30:15 in the multiply"
