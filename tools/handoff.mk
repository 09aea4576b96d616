# Hand-off views of the Concarneau-DOF block

# The Makefile includes this file before it defines ECO_DONE, so rules here name it as $$(HANDOFF_LAYOUT_DONE), which
# secondary expansion reads once the whole Makefile is in.
.SECONDEXPANSION:

HANDOFF_DIR := $(BUILD)/handoff$(if $(ECO_SIGNOFF),-$(ECO))
HANDOFF_WORK := $(BUILD)/handoff-work$(if $(ECO_SIGNOFF),-$(ECO))
HANDOFF_TOP := dof
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS FF
HANDOFF_SDC_func := $(FUNC_SDC)
HANDOFF_SDC_shift := $(if $(ECO_SIGNOFF),$(BUILD)/eco/$(ECO)/constraints/dof_shift.sdc,$(SHIFT_SDC))

# The final layout, or with ECO=NAME the layout that the metal ECO changed
HANDOFF_SOURCE = $(if $(ECO_SIGNOFF),$(BUILD)/eco/$(ECO)/dof,$(FLOW_ECO)/6_final)
HANDOFF_LAYOUT_DONE = $(if $(ECO_SIGNOFF),$(BUILD)/eco/$(ECO)/report.txt,$(ECO_DONE))
HANDOFF_REPORT_DEF = $(if $(ECO_SIGNOFF),$(BUILD)/eco/$(ECO)/dof.def,$(LAYOUT_DIR)/final.def)
handoff_name = $(if $(filter SS,$1),slow,fast)
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
HANDOFF_TOLERANCE_PS ?= 2
HANDOFF_JOBS ?= $(THREADS)
# Named through a variable, so that make -n prints the recipe of handoff instead of running the second make
HANDOFF_SUBMAKE = $(MAKE) --no-print-directory -j $(HANDOFF_JOBS)

# The SDC helper that the committed constraints source, from the sign-off command's installation
HANDOFF_HELPER := $(wildcard $(sort $(foreach sdc,$(FUNC_SDC) $(SHIFT_SDC),\
  $(shell sed -n 's/^source[[:space:]]\{1,\}\([^[:space:]]*\)[[:space:]]*$$/\1/p' $(sdc)))))
HANDOFF_LAYOUT_TOOL := openroad -no_init -no_splash -exit
HANDOFF_TIMER := sta -no_init -no_splash -exit
HANDOFF_RULES := $(KIT_DIR)/rcx_patterns.rules

# Liberty of a corner: the kit's, whose clock gate arcs carry a condition on ENA and SE that stops the gated
# clock in OpenSTA once either is held at 1 (scan_en in shift mode). The timer sessions read copies without that
# condition on the gates' clock arcs, as sign-off does, so that the registers behind the gates are timed.
HANDOFF_LIB_DIR := $(HANDOFF_WORK)/liberty
handoff_libs = $(foreach lib,$(call corner_libs,$1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_LIB_DIR)/$(notdir $(lib)),$(lib)))

HANDOFF_LAYOUT_VIEWS := $(addprefix $(HANDOFF_DIR)/$(HANDOFF_TOP),.v _physical.v .lef _slow.spef _fast.spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(mode).sdc)
HANDOFF_LIBERTY_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(call handoff_name,$(corner)).lib)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(HANDOFF_TOP).gds $(HANDOFF_DIR)/$(HANDOFF_TOP).def $(HANDOFF_LAYOUT_VIEWS) \
  $(HANDOFF_LIBERTY_VIEWS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/$(HANDOFF_TOP)_scan_chains.txt \
  $(HANDOFF_DIR)/$(HANDOFF_TOP)_spares.txt
HANDOFF_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/check/$(mode)_$(corner).txt))

.PHONY: handoff handoff-views

# The views and their checks are made by a second make, HANDOFF_JOBS timer sessions at a time. The power and
# drop views come from tools/power.mk.
handoff: handoff-power handoff-ir $$(HANDOFF_LAYOUT_DONE)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/logs
	@echo "handoff: views of $(HANDOFF_SOURCE) into $(HANDOFF_DIR), $(HANDOFF_JOBS) sessions at a time"; \
	  start=$$(date +%s); \
	  $(HANDOFF_SUBMAKE) handoff-views && \
	  cat $(HANDOFF_WORK)/liberty.txt $(HANDOFF_WORK)/slack.txt && \
	  python3 scripts/handoff_report.py views $(HANDOFF_VIEWS) $(HANDOFF_DIR)/power $(HANDOFF_DIR)/ir && \
	  echo "handoff: views written and checked in $$(( $$(date +%s) - start )) s"

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/slack.txt $(HANDOFF_WORK)/liberty.txt

# GDS and DEF as the flow wrote them
$(HANDOFF_DIR)/$(HANDOFF_TOP).gds: $$(HANDOFF_LAYOUT_DONE)
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE).gds $@
$(HANDOFF_DIR)/$(HANDOFF_TOP).def: $$(HANDOFF_LAYOUT_DONE)
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE).def $@

# Scan chain order, one line a flop from scan_in to scan_out
$(HANDOFF_DIR)/$(HANDOFF_TOP)_scan_chains.txt: $$(HANDOFF_LAYOUT_DONE)
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/scan_chains_tree.txt $@

# Spare cells by island and type, and the revision ties with the nearest spare tie of the other value
$(HANDOFF_DIR)/$(HANDOFF_TOP)_spares.txt: $$(HANDOFF_LAYOUT_DONE) scripts/spare_inventory.py
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	python3 scripts/spare_inventory.py $(HANDOFF_SOURCE).def --inventory $@.new > $(HANDOFF_WORK)/logs/spares.log \
	  || { cat $(HANDOFF_WORK)/logs/spares.log; exit 1; }
	@tail -1 $(HANDOFF_WORK)/logs/spares.log
	mv $@.new $@

# Netlists, abstract and parasitics, in one session on the DEF
$(HANDOFF_LAYOUT_VIEWS) &: $$(HANDOFF_LAYOUT_DONE) scripts/handoff_layout.tcl
	@echo "handoff: netlists, LEF and parasitics of $(HANDOFF_SOURCE).def"
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/layout $(HANDOFF_WORK)/logs
	@TIMEFORMAT="handoff: layout views %0R s"; time HANDOFF_LEFS="$(KIT_LEFS)" HANDOFF_DEF=$(HANDOFF_SOURCE).def \
	  HANDOFF_RC=$(KIT_DIR)/setRC.tcl HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_OUT=$(HANDOFF_WORK)/layout \
	  HANDOFF_TOP=$(HANDOFF_TOP) $(HANDOFF_LAYOUT_TOOL) scripts/handoff_layout.tcl > $(HANDOFF_WORK)/logs/layout.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/layout.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/logs/layout.log
	mv $(HANDOFF_WORK)/layout/$(HANDOFF_TOP).v $(HANDOFF_WORK)/layout/$(HANDOFF_TOP)_physical.v \
	  $(HANDOFF_WORK)/layout/$(HANDOFF_TOP).lef $(HANDOFF_DIR)/
	cp $(HANDOFF_WORK)/layout/$(HANDOFF_TOP).spef $(HANDOFF_DIR)/$(HANDOFF_TOP)_fast.spef
	mv $(HANDOFF_WORK)/layout/$(HANDOFF_TOP).spef $(HANDOFF_DIR)/$(HANDOFF_TOP)_slow.spef

# Kit Liberty for the timer sessions
$(HANDOFF_LIB_DIR)/%.lib: $(KIT_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@awk '/^[ \t]*timing \(\) \{/ { timing = 1; kind = ""; print; next } \
	  timing && /\{/ { timing = 0 } \
	  timing && /timing_type :/ { kind = $$3 } \
	  timing && kind ~ /^combinational/ && /^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ { sub(/when.*/, ""); print; next } \
	  { print }' $< > $@
	@echo "handoff: $(notdir $@): $$(diff $< $@ | grep -c '^>') clock gate arcs without their condition"

# SDC of each mode. At each corner, a session like sign-off's reads the committed SDC on the final layout and
# records the reference registers that the helper picked and their clock arrivals; the SDC is then written
# with those arrivals added to the budgets.
define handoff_measure_rule
$(HANDOFF_WORK)/sdc/$1_$2.tcl: $$$$(HANDOFF_LAYOUT_DONE) $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(call handoff_name,$2).spef $(HANDOFF_SDC_$1) \
  $(HANDOFF_HELPER) $(call handoff_libs,$2) scripts/handoff_sdc_measure.tcl
	@echo "handoff: $1 mode at $2: reference registers of $(HANDOFF_SDC_$1) on the final layout"
	@mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	@TIMEFORMAT="handoff: measure $1 $2 %0R s"; time HANDOFF_LIBS="$(call handoff_libs,$2)" HANDOFF_LEFS="$(KIT_LEFS)" \
	  HANDOFF_DEF=$(HANDOFF_SOURCE).def HANDOFF_SPEF=$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(call handoff_name,$2).spef \
	  HANDOFF_SDC="$(HANDOFF_SDC_$1)" HANDOFF_ROOT=$(CURDIR) HANDOFF_MODE=$1 HANDOFF_CORNER=$2 HANDOFF_OUT=$$@ \
	  $(HANDOFF_LAYOUT_TOOL) scripts/handoff_sdc_measure.tcl > $(HANDOFF_WORK)/logs/measure_$1_$2.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/measure_$1_$2.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/logs/measure_$1_$2.log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_measure_rule,$(mode),$(corner)))))

$(HANDOFF_DIR)/$(HANDOFF_TOP)_%.sdc: $$(HANDOFF_SDC_$$*) $$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc/$$*_$$(corner).tcl) \
  scripts/handoff_sdc.tcl
	tclsh scripts/handoff_sdc.tcl $@ $(HANDOFF_SDC_$*) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc/$*_$(corner).tcl)

# Liberty at each corner, from the functional mode's SDC at that corner without its driving cells
define handoff_liberty_rule
$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(call handoff_name,$1).lib: $(HANDOFF_DIR)/$(HANDOFF_TOP).v \
  $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(call handoff_name,$1).spef $(HANDOFF_DIR)/$(HANDOFF_TOP)_func.sdc \
  $(call handoff_libs,$1) scripts/handoff_liberty.tcl scripts/handoff_read.tcl
	@echo "handoff: Liberty at $1"
	@mkdir -p $(HANDOFF_WORK)/liberty_model $(HANDOFF_WORK)/logs
	@TIMEFORMAT="handoff: Liberty $1 %0R s"; time HANDOFF_LIBS="$(call handoff_libs,$1)" \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_TOP).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(call handoff_name,$1).spef \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(HANDOFF_TOP)_func.sdc HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_CORNER=$1 \
	  HANDOFF_LIBRARY=$(HANDOFF_TOP)_$(call handoff_name,$1) HANDOFF_OUT=$(HANDOFF_WORK)/liberty_model/$(HANDOFF_TOP)_$(call handoff_name,$1).lib \
	  $(HANDOFF_TIMER) scripts/handoff_liberty.tcl > $(HANDOFF_WORK)/logs/liberty_$1.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/liberty_$1.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/logs/liberty_$1.log
	mv $(HANDOFF_WORK)/liberty_model/$(HANDOFF_TOP)_$(call handoff_name,$1).lib $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty_rule,$(corner))))

# The fast model must be faster: with the slow corner loaded too, it would carry the slow clock-to-output
$(HANDOFF_WORK)/liberty.txt: $(HANDOFF_LIBERTY_VIEWS) scripts/handoff_report.py
	@echo "handoff: clock-to-output of the two models"
	@python3 scripts/handoff_report.py liberty $(HANDOFF_LIBERTY_VIEWS) > $@ || { cat $@; exit 1; }

# Each mode's SDC at each corner, in a fresh session on the hand-off netlist, SPEF and Liberty
define handoff_check_rule
$(HANDOFF_WORK)/check/$1_$2.txt: $(HANDOFF_DIR)/$(HANDOFF_TOP)_$1.sdc $(HANDOFF_DIR)/$(HANDOFF_TOP).v \
  $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(call handoff_name,$2).spef $(call handoff_libs,$2) scripts/handoff_check.tcl scripts/handoff_read.tcl
	@echo "handoff: check of $(HANDOFF_TOP)_$1.sdc at $2"
	@mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	@TIMEFORMAT="handoff: check $1 $2 %0R s"; time HANDOFF_LIBS="$(call handoff_libs,$2)" \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_TOP).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(call handoff_name,$2).spef \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(HANDOFF_TOP)_$1.sdc HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_MODE=$1 HANDOFF_CORNER=$2 \
	  HANDOFF_OUT=$$@ $(HANDOFF_TIMER) scripts/handoff_check.tcl > $(HANDOFF_WORK)/logs/check_$1_$2.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/check_$1_$2.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/logs/check_$1_$2.log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_check_rule,$(mode),$(corner)))))

# The checks against the sign-off report of the same DEF
$(HANDOFF_WORK)/slack.txt: $(HANDOFF_CHECKS) $(SIGNOFF_REPORT) scripts/handoff_report.py
	@echo "handoff: worst slack against $(SIGNOFF_REPORT)"
	@python3 scripts/handoff_report.py slack --report $(SIGNOFF_REPORT) --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	  --input $(HANDOFF_REPORT_DEF)=$(HANDOFF_SOURCE).def $(HANDOFF_CHECKS) > $@ || { cat $@; exit 1; }

$(SIGNOFF_REPORT):
	@echo "handoff: no sign-off report at $@: run 'make signoff', or name one with SIGNOFF_REPORT=..."
	@exit 1
