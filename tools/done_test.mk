# Done count test of the Concarneau-DOF build: FRAMES and ERROR count exactly the done handshakes that the frame
# port showed, with rst_n falling in each cycle around a done handshake

DONE_TEST_DIR := $(CHECKS_DIR)/done_count
DONE_BENCH := tests/done/dof_done_tb.sv
DONE_NETLIST ?= $(NETLIST)
DONE_SIM = $(POPPY_SIM) -I tests/common --top dof_done_tb
# The broken copy counts every handshake of the core's own valid and ready, also where rst_n was already low at
# the port
DONE_BROKEN_DIR := $(DONE_TEST_DIR)/broken
DONE_BROKEN_FROM := end else if (shown\[1\] \&\& !rst) begin
DONE_BROKEN_TO := end else if (shown[1]) begin

.PHONY: done-count done-count-netlist done-count-broken

done-count: $(RTL) $(DONE_BENCH)
	@mkdir -p $(DONE_TEST_DIR)
	$(DONE_SIM) tb/dof_tb_pkg.sv $(RTL) $(SRAM_MODELS) sim/kit_cells.sv $(DONE_BENCH) 2>&1 | tee $(DONE_TEST_DIR)/rtl.log
	grep -q '^DONE_COUNT PASS' $(DONE_TEST_DIR)/rtl.log

done-count-netlist: $(DONE_NETLIST) $(CELL_MODEL_LIST) $(DONE_BENCH)
	@mkdir -p $(DONE_TEST_DIR)
	$(DONE_SIM) -nospecify -f $(CELL_MODEL_LIST) tb/dof_tb_pkg.sv $(SRAM_MODELS) $(DONE_NETLIST) $(DONE_BENCH) 2>&1 \
	  | tee $(DONE_TEST_DIR)/netlist.log
	grep -q '^DONE_COUNT PASS' $(DONE_TEST_DIR)/netlist.log

# The broken copy must fail. The simulator's exit code is ignored because a failing bench exits 1.
done-count-broken: $(RTL) $(DONE_BENCH)
	rm -rf $(DONE_BROKEN_DIR) && mkdir -p $(DONE_BROKEN_DIR)/rtl
	cp $(RTL) $(DONE_BROKEN_DIR)/rtl/
	sed -i 's/$(DONE_BROKEN_FROM)/$(DONE_BROKEN_TO)/' $(DONE_BROKEN_DIR)/rtl/dof_frame_ctrl.sv
	@! cmp -s rtl/dof_frame_ctrl.sv $(DONE_BROKEN_DIR)/rtl/dof_frame_ctrl.sv || \
	  { echo "done-count-broken: FAIL, the broken copy equals the RTL"; exit 1; }
	-$(DONE_SIM) tb/dof_tb_pkg.sv $(addprefix $(DONE_BROKEN_DIR)/,$(RTL)) $(SRAM_MODELS) sim/kit_cells.sv $(DONE_BENCH) \
	  > $(DONE_BROKEN_DIR)/rtl.log 2>&1
	@grep 'DONE_COUNT' $(DONE_BROKEN_DIR)/rtl.log | head -5
	@grep -q '^DONE_COUNT FAIL (' $(DONE_BROKEN_DIR)/rtl.log || \
	  { echo "done-count-broken: FAIL, the bench passed the broken copy"; exit 1; }
	@echo "done-count-broken: PASS, the bench fails the copy that counts handshakes the port did not show"
