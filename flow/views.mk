# ===========================================================================
# views.mk -- hand-off views of a routed stepping
# ===========================================================================

# 'make views VARIANT=base_eco1' (A after its ECO round) or 'VARIANT=b' (B)
# writes build/views/VARIANT from the variant's final database and its
# sign-off parasitics. Another build is named by VIEWS_RESULTS and
# VIEWS_SPEF.

VIEWS_DESIGN  := koocanusa_ca
VIEWS_RESULTS ?= $(RESULTS)
VIEWS_SIGNOFF  = $(if $(filter b b_%,$(VARIANT)),koocanusa_ca-b,koocanusa_ca)
VIEWS_SPEF    ?= $(CURDIR)/build/signoff/$(VIEWS_SIGNOFF)/parasitics
VIEWS_DIR     ?= $(CURDIR)/build/views/$(VARIANT)

VIEWS_THREADS ?= $(NUM_CORES)
VIEWS_OPENROAD = openroad -no_init -threads $(VIEWS_THREADS) -exit

VIEWS_WORK    = $(VIEWS_DIR)/work
VIEWS_LOGS    = $(VIEWS_DIR)/logs
VIEWS_SCRIPTS = $(CURDIR)/flow/views
VIEWS_ODB     = $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS     = $(VIEWS_RESULTS)/6_final.gds

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------

VIEWS_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEWS_MACROS   = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
VIEWS_TECH_LEF = $(VIEWS_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
VIEWS_CELL_LEFS = $(VIEWS_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                  $(foreach macro,$(VIEWS_MACROS),$(VIEWS_KIT)/sg13g2_sram/lef/$(macro).lef)

# Slowest first: the abstract check expects the clock-to-output to fall
# in this order.
VIEWS_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# The SRAMs' fast corner is at -55 C, the cells' at -40 C.
views_sram_corner = $(subst m40C,m55C,$(1))
views_libs = $(VIEWS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
             $(foreach macro,$(VIEWS_MACROS),$(VIEWS_KIT)/sg13g2_sram/lib/$(macro)_$(call views_sram_corner,$(1)).lib)

# ---------------------------------------------------------------------------
# View files
# ---------------------------------------------------------------------------

views_file = $(VIEWS_DIR)/$(VIEWS_DESIGN)$(1)

VIEWS_FILES = $(call views_file,.gds) $(call views_file,.lef) \
              $(call views_file,.v) $(call views_file,_pg.v) \
              $(foreach corner,$(VIEWS_CORNERS),$(call views_file,_$(corner).lib)) \
              $(foreach corner,$(VIEWS_CORNERS),$(call views_file,_$(corner).spef)) \
              $(call views_file,_func.sdc) $(call views_file,_shift.sdc)

VIEWS_CHECKS = $(VIEWS_LOGS)/check_layout.log $(VIEWS_LOGS)/check_abstract.log \
               $(VIEWS_LOGS)/check_netlist.log $(VIEWS_LOGS)/check_netlist_pg.log \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LOGS)/check_parasitics_$(corner).log)

.PHONY: views views-selftest

ifneq ($(filter views views-selftest,$(MAKECMDGOALS)),)
ifeq ($(filter base base_eco% b,$(VARIANT)),)
$(error views: VARIANT=$(VARIANT) is no stepping, give base, an ECO round of it (base_eco1) or b)
endif
endif

views: $(VIEWS_DIR)/manifest.txt
	@cat $<

# A read-back counts only with its PASS line. Its log keeps the suffix
# .part until then, so a failed one is never taken as done.
views_check = $(1) > $@.part 2>&1; status=$$?; \
  if [ $$status -ne 0 ] || ! grep -q "^$(2): PASS" $@.part; then \
    tail -n 25 $@.part; echo "$(2): FAIL (exit $$status), log $@.part"; exit 1; \
  fi; \
  mv $@.part $@; grep "^$(2): PASS" $@

$(VIEWS_DIR) $(VIEWS_WORK) $(VIEWS_LOGS):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Layout, abstract and netlists
# ---------------------------------------------------------------------------

$(call views_file,.gds): $(VIEWS_GDS) | $(VIEWS_DIR)
	cp $< $@

$(call views_file,.lef) $(call views_file,.v) $(call views_file,_pg.v) &: \
    $(VIEWS_ODB) $(VIEWS_SCRIPTS)/write_views.tcl | $(VIEWS_DIR) $(VIEWS_LOGS)
	ODB_FILE=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/write_views.tcl > $(VIEWS_LOGS)/write_views.log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOGS)/write_views.log; exit 1; }
	grep "^write_views:" $(VIEWS_LOGS)/write_views.log

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------

# Copies of the sign-off extraction, which must postdate the database.
$(call views_file,_%.spef): $(VIEWS_SPEF)/%.spef $(VIEWS_ODB) | $(VIEWS_DIR)
	@test $< -nt $(VIEWS_ODB) || { echo "$<: older than $(VIEWS_ODB)"; exit 1; }
	cp $< $@

$(call views_file,_%.sdc): $(CURDIR)/constraints/%.sdc | $(VIEWS_DIR)
	cp $< $@

$(VIEWS_WORK)/model_func.sdc: $(CURDIR)/constraints/func.sdc $(VIEWS_SCRIPTS)/model_sdc.py | $(VIEWS_WORK)
	python3 $(VIEWS_SCRIPTS)/model_sdc.py $< $@

# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------

$(call views_file,_%.lib): $(VIEWS_ODB) $(call views_file,_%.spef) $(VIEWS_WORK)/model_func.sdc \
    $(VIEWS_SCRIPTS)/write_liberty.tcl | $(VIEWS_LOGS)
	ODB_FILE=$(VIEWS_ODB) CORNER=$* LIB_FILES="$(call views_libs,$*)" \
	SDC_FILE=$(VIEWS_WORK)/model_func.sdc SPEF_FILE=$(call views_file,_$*.spef) LIB_OUT=$@ \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/write_liberty.tcl > $(VIEWS_LOGS)/write_liberty_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOGS)/write_liberty_$*.log; rm -f $@; exit 1; }
	grep "^write_liberty:" $(VIEWS_LOGS)/write_liberty_$*.log

# One model session at a time, so that VIEWS_THREADS bounds the threads under -j.
$(call views_file,_typ_1p20V_25C.lib): | $(call views_file,_slow_1p08V_125C.lib)
$(call views_file,_fast_1p32V_m40C.lib): | $(call views_file,_typ_1p20V_25C.lib)

# ---------------------------------------------------------------------------
# Read-backs
# ---------------------------------------------------------------------------

$(VIEWS_LOGS)/check_layout.log: $(call views_file,.gds) $(call views_file,.lef) \
    $(VIEWS_SCRIPTS)/check_layout.py | $(VIEWS_LOGS)
	$(call views_check,$(PYTHON_EXE) $(VIEWS_SCRIPTS)/check_layout.py $(call views_file,.gds) \
	  $(call views_file,.lef),check_layout)

$(VIEWS_LOGS)/check_abstract.log: $(call views_file,.lef) \
    $(foreach corner,$(VIEWS_CORNERS),$(call views_file,_$(corner).lib)) \
    $(VIEWS_SCRIPTS)/check_abstract.tcl | $(VIEWS_LOGS) $(VIEWS_WORK)
	$(call views_check,DESIGN=$(VIEWS_DESIGN) VIEWS_DIR=$(VIEWS_DIR) WORK_DIR=$(VIEWS_WORK) \
	  CORNERS="$(VIEWS_CORNERS)" TECH_LEF=$(VIEWS_TECH_LEF) \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_abstract.tcl,check_abstract)

$(VIEWS_WORK)/cells.v: $(VIEWS_SCRIPTS)/cell_stubs.py | $(VIEWS_WORK)
	python3 $< $@ $(VIEWS_CELL_LEFS)

$(VIEWS_WORK)/cells_pg.v: $(VIEWS_SCRIPTS)/cell_stubs.py | $(VIEWS_WORK)
	python3 $< --supply $@ $(VIEWS_CELL_LEFS)

$(VIEWS_LOGS)/check_netlist.log: $(call views_file,.v) $(VIEWS_WORK)/cells.v \
    $(VIEWS_SCRIPTS)/check_netlist.tcl | $(VIEWS_LOGS)
	$(call views_check,DESIGN=$(VIEWS_DESIGN) NETLIST=$(call views_file,.v) STUBS=$(VIEWS_WORK)/cells.v \
	  SUPPLY=0 STAT_FILE=$(VIEWS_WORK)/netlist_stat.txt \
	  yosys -q -c $(VIEWS_SCRIPTS)/check_netlist.tcl,check_netlist)

$(VIEWS_LOGS)/check_netlist_pg.log: $(call views_file,_pg.v) $(VIEWS_WORK)/cells_pg.v \
    $(VIEWS_SCRIPTS)/check_netlist.tcl | $(VIEWS_LOGS)
	$(call views_check,DESIGN=$(VIEWS_DESIGN) NETLIST=$(call views_file,_pg.v) STUBS=$(VIEWS_WORK)/cells_pg.v \
	  SUPPLY=1 STAT_FILE=$(VIEWS_WORK)/netlist_pg_stat.txt \
	  yosys -q -c $(VIEWS_SCRIPTS)/check_netlist.tcl,check_netlist)

# Each corner's SPEF is read on the netlist, together with one mode's SDC:
# func at slow and fast, shift at typical.
VIEWS_MODE_slow_1p08V_125C = func
VIEWS_MODE_typ_1p20V_25C   = shift
VIEWS_MODE_fast_1p32V_m40C = func

$(VIEWS_LOGS)/check_parasitics_%.log: $(call views_file,.v) $(call views_file,_%.spef) \
    $(call views_file,_func.sdc) $(call views_file,_shift.sdc) \
    $(VIEWS_SCRIPTS)/check_parasitics.tcl | $(VIEWS_LOGS)
	$(call views_check,DESIGN=$(VIEWS_DESIGN) VIEWS_DIR=$(VIEWS_DIR) CORNER=$* MODE=$(VIEWS_MODE_$*) \
	  LEF_FILES="$(VIEWS_TECH_LEF) $(VIEWS_CELL_LEFS)" LIB_FILES="$(call views_libs,$*)" \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_parasitics.tcl,check_parasitics)

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------

# Written last, once every view has been read back.
$(VIEWS_DIR)/manifest.txt: $(VIEWS_FILES) $(VIEWS_CHECKS)
	cd $(VIEWS_DIR) && { \
	  echo "# $(VIEWS_DESIGN) views of $(VARIANT) from $(VIEWS_ODB)"; \
	  for file in $(notdir $(VIEWS_FILES)); do \
	    printf "%12d  %s  %s\n" $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-16) $$file; \
	  done; } > $@.part
	mv $@.part $@

# ---------------------------------------------------------------------------
# Read-backs on damaged views
# ---------------------------------------------------------------------------

# Each read-back must fail on a damaged copy of a good view: a truncated
# Liberty model, a supply shape on TopMetal2, an unknown cell, a SPEF
# without its first net and an outline one grid step wider than the layout.
VIEWS_BAD = $(VIEWS_DIR)/selftest

views_expect_fail = if $(1) > $(VIEWS_BAD)/$(2).log 2>&1 && grep -q ": PASS" $(VIEWS_BAD)/$(2).log; then \
    echo "views-selftest: $(2) passed a damaged view"; exit 1; \
  fi; echo "views-selftest: $(2) failed as it should:"; grep -m 3 -E "FAIL|ERROR|Error" $(VIEWS_BAD)/$(2).log

views-selftest: $(VIEWS_DIR)/manifest.txt
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/work
	cp $(call views_file,.lef) $(call views_file,_*.lib) $(VIEWS_BAD)
	head -c 100000 $(call views_file,_typ_1p20V_25C.lib) > $(VIEWS_BAD)/$(VIEWS_DESIGN)_typ_1p20V_25C.lib
	@$(call views_expect_fail,DESIGN=$(VIEWS_DESIGN) VIEWS_DIR=$(VIEWS_BAD) WORK_DIR=$(VIEWS_BAD)/work \
	  CORNERS="$(VIEWS_CORNERS)" TECH_LEF=$(VIEWS_TECH_LEF) \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_abstract.tcl,truncated_liberty)
	cp $(call views_file,_typ_1p20V_25C.lib) $(VIEWS_BAD)
	sed '/^  PIN VDD$$/,/^  END VDD$$/s/LAYER TopMetal1 ;/LAYER TopMetal2 ;/' $(call views_file,.lef) \
	  > $(VIEWS_BAD)/$(VIEWS_DESIGN).lef
	@$(call views_expect_fail,DESIGN=$(VIEWS_DESIGN) VIEWS_DIR=$(VIEWS_BAD) WORK_DIR=$(VIEWS_BAD)/work \
	  CORNERS="$(VIEWS_CORNERS)" TECH_LEF=$(VIEWS_TECH_LEF) \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_abstract.tcl,supply_on_topmetal2)
	sed '0,/^ *sg13g2_inv_1 /s//  sg13g2_inv_0 /' $(call views_file,.v) > $(VIEWS_BAD)/$(VIEWS_DESIGN).v
	@$(call views_expect_fail,DESIGN=$(VIEWS_DESIGN) NETLIST=$(VIEWS_BAD)/$(VIEWS_DESIGN).v \
	  STUBS=$(VIEWS_WORK)/cells.v SUPPLY=0 STAT_FILE=$(VIEWS_BAD)/work/stat.txt \
	  yosys -q -c $(VIEWS_SCRIPTS)/check_netlist.tcl,unknown_cell)
	cp $(call views_file,.v) $(VIEWS_BAD)
	awk '/^\*D_NET/ && !done {skip = 1} skip && /^\*END/ {skip = 0; done = 1; next} !skip' \
	  $(call views_file,_slow_1p08V_125C.spef) > $(VIEWS_BAD)/$(VIEWS_DESIGN)_slow_1p08V_125C.spef
	cp $(call views_file,_func.sdc) $(VIEWS_BAD)
	@$(call views_expect_fail,DESIGN=$(VIEWS_DESIGN) VIEWS_DIR=$(VIEWS_BAD) CORNER=slow_1p08V_125C MODE=func \
	  LEF_FILES="$(VIEWS_TECH_LEF) $(VIEWS_CELL_LEFS)" LIB_FILES="$(call views_libs,slow_1p08V_125C)" \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_parasitics.tcl,missing_net)
	sed 's/^\(  SIZE \)\([0-9.]*\) BY/\1\21 BY/' $(call views_file,.lef) > $(VIEWS_BAD)/$(VIEWS_DESIGN).lef
	@$(call views_expect_fail,$(PYTHON_EXE) $(VIEWS_SCRIPTS)/check_layout.py $(call views_file,.gds) \
	  $(VIEWS_BAD)/$(VIEWS_DESIGN).lef,wider_outline)
	@echo "views-selftest: PASS"
