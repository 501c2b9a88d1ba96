# ===========================================================================
# Makefile -- physical flow targets for koocanusa_ca
# ===========================================================================

LANES     ?= 4
VARIANT   ?= base
NUM_CORES := 8

BUILD     := $(CURDIR)/build/flow
RESULTS   := $(BUILD)/results/ihp-sg13g2/koocanusa_ca/$(VARIANT)
LOGS      := $(BUILD)/logs/ihp-sg13g2/koocanusa_ca/$(VARIANT)
REPORTS   := $(BUILD)/reports/ihp-sg13g2/koocanusa_ca/$(VARIANT)

# ABC hangs with a long TMPDIR or a dumb terminal.
export TMPDIR := /tmp
export TERM   ?= xterm

# The ORFS stages run one at a time: its floorplan rules race under -j.
ORFS = $(MAKE) -j1 --no-print-directory -C $(BUILD) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) \
       FLOW_VARIANT=$(VARIANT) LANES=$(LANES) NUM_CORES=$(NUM_CORES)

OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

CHECK_ENV = RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PROJECT_DIR=$(CURDIR) \
            MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

.PHONY: all synth floorplan place ci-place check-floorplan timing-place clean-flow \
        ci ci-signoff ci-layout picture

all: place

$(BUILD):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Flow stages
# ---------------------------------------------------------------------------

synth: | $(BUILD)
	$(ORFS) synth

floorplan: | $(BUILD)
	$(ORFS) floorplan

place: | $(BUILD)
	$(ORFS) place

# CI runs synthesis through global placement and then holds the database to
# its constraints, macros and supplies.
ci-place: | $(BUILD)
	$(ORFS) floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	mkdir -p $(LOGS)
	for mode in flow func shift; do \
	  $(CHECK_ENV) ODB_FILE=$(RESULTS)/3_3_place_gp.odb SDC_MODE=$$mode \
	    $(OPENROAD) $(CURDIR)/flow/ci_checks.tcl > $(LOGS)/ci_checks_$$mode.log 2>&1; \
	  grep -E "^(FAIL|ci_checks|[a-z]+:)" $(LOGS)/ci_checks_$$mode.log; \
	  grep -q "^ci_checks: PASS" $(LOGS)/ci_checks_$$mode.log || exit 1; \
	done

# ---------------------------------------------------------------------------
# Own checks on the placed database
# ---------------------------------------------------------------------------

CHECK_ODB ?= $(RESULTS)/3_place.odb

check-floorplan:
	mkdir -p $(LOGS)
	$(CHECK_ENV) ODB_FILE=$(CHECK_ODB) \
	  $(OPENROAD) $(CURDIR)/scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	@grep -q "^check_floorplan: PASS" $(LOGS)/check_floorplan.log

timing-place:
	mkdir -p $(REPORTS)
	$(CHECK_ENV) ODB_FILE=$(RESULTS)/3_place.odb \
	  $(OPENROAD) $(CURDIR)/flow/report_place.tcl 2>&1 | tee $(REPORTS)/timing_place.rpt
	$(CHECK_ENV) ODB_FILE=$(RESULTS)/3_place.odb \
	  $(OPENROAD) $(CURDIR)/flow/congestion.tcl 2>&1 | tee $(REPORTS)/congestion_place.log

# Layout picture of the placed design for the run records
PICTURE_ODB ?= $(RESULTS)/3_place.odb

picture:
	mkdir -p $(REPORTS)
	ODB_FILE=$(PICTURE_ODB) DUMP_FILE=$(REPORTS)/layout.txt $(OPENROAD) $(CURDIR)/flow/layout_dump.tcl
	DUMP_FILE=$(REPORTS)/layout.txt PNG_FILE=$(CURDIR)/runs/place.png $(PYTHON_EXE) $(CURDIR)/flow/layout_picture.py

clean-flow:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(BUILD)/objects/ihp-sg13g2/koocanusa_ca/$(VARIANT)

# ---------------------------------------------------------------------------
# Landing checks
# ---------------------------------------------------------------------------

# The sign-off subset and the layout checks run side by side, 6 and 8 threads.
ci:
	$(MAKE) --no-print-directory -j2 ci-signoff ci-layout

ci-signoff:
	signoff run signoff/koocanusa_ca.toml --only lock,design,bench,mutants -j 6 --out build/ci/signoff

ci-layout: ci-place
	signoff run signoff/koocanusa_ca.toml --early $(RESULTS)/3_3_place_gp.odb -j 8 --out build/ci/early
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/3_3_place_gp.odb
	python3 scripts/check_b_provisions.py $(RESULTS)/1_2_yosys.v --lanes $(LANES)
	tests/x_check/run.sh
