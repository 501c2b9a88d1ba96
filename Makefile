# ===========================================================================
# Makefile -- physical flow targets for koocanusa_ca
# ===========================================================================

LANES     ?= 4
VARIANT   ?= base
# Release runs use 8 threads, so that their results repeat. Trials that run
# side by side may set THREADS lower, each in a build folder of its own.
THREADS   ?= 8
override NUM_CORES := $(THREADS)

BUILD     := $(CURDIR)/build/flow
RESULTS   := $(BUILD)/results/ihp-sg13g2/koocanusa_ca/$(VARIANT)
LOGS      := $(BUILD)/logs/ihp-sg13g2/koocanusa_ca/$(VARIANT)
REPORTS   := $(BUILD)/reports/ihp-sg13g2/koocanusa_ca/$(VARIANT)

# ABC hangs with a long TMPDIR or a dumb terminal.
export TMPDIR := /tmp
export TERM   ?= xterm

# The ORFS stages run one at a time: its floorplan rules race under -j.
# The platform holds repair to each cell's footprint, which left weak
# drivers on long nets (flops and gates at 1 ns of slew). Its setting
# overrides the design's, so it is given here.
ORFS = $(MAKE) -j1 --no-print-directory -C $(BUILD) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) \
       FLOW_VARIANT=$(VARIANT) LANES=$(LANES) NUM_CORES=$(NUM_CORES) \
       MATCH_CELL_FOOTPRINT=0

OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

# The flow reruns a stage by file dates only. Stages whose inputs changed
# in content since the last build are cleaned first, with every later one.
STAMPS         := $(BUILD)/stage_stamps_$(VARIANT).json
# Flow settings given on make's command line count as well.
STAMP_SETTINGS := $(strip LANES=$(LANES) VARIANT=$(VARIANT) MATCH_CELL_FOOTPRINT=0 \
                  $(sort $(filter KCA_%,$(MAKEOVERRIDES))))

CHECK_ENV = RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PROJECT_DIR=$(CURDIR) \
            MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

.PHONY: all stale synth floorplan place cts route final eco eco-1 eco-2 eco-3 ci-place check-floorplan timing-place \
        signoff-a signoff-b \
        clean-flow ci ci-signoff ci-layout picture own-checks signoff $(OWN_CHECKS)

all: place

$(BUILD):
	mkdir -p $@

stale: | $(BUILD)
	@stale=$$(python3 flow/stage_stamps.py $(STAMPS) --settings "$(STAMP_SETTINGS)") || exit 1; \
	if [ -n "$$stale" ]; then \
	  echo "stale stages: $$stale"; \
	  for stage in $$stale; do \
	    case $$stage in \
	      grt)   $(ORFS) clean_route > /dev/null || exit 1 ;; \
	      route) rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc ;; \
	      *)     $(ORFS) clean_$$stage > /dev/null || exit 1 ;; \
	    esac; \
	  done; \
	fi; \
	python3 flow/stage_stamps.py $(STAMPS) --settings "$(STAMP_SETTINGS)" --commit

# ---------------------------------------------------------------------------
# Flow stages
# ---------------------------------------------------------------------------

synth: stale | $(BUILD)
	$(ORFS) synth

floorplan: stale | $(BUILD)
	$(ORFS) floorplan

place: stale | $(BUILD)
	$(ORFS) place

cts: stale | $(BUILD)
	$(ORFS) cts

route: stale | $(BUILD)
	$(ORFS) route

# Final database, fill and GDS
final: stale | $(BUILD)
	$(ORFS) finish

# CI runs synthesis through global placement and then holds the database to
# its constraints, macros and supplies.
ci-place: stale | $(BUILD)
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
PICTURE_PNG ?= $(CURDIR)/runs/place.png

picture:
	mkdir -p $(REPORTS)
	ODB_FILE=$(PICTURE_ODB) DUMP_FILE=$(REPORTS)/layout.txt $(OPENROAD) $(CURDIR)/flow/layout_dump.tcl
	DUMP_FILE=$(REPORTS)/layout.txt PNG_FILE=$(PICTURE_PNG) $(PYTHON_EXE) $(CURDIR)/flow/layout_picture.py

# ---------------------------------------------------------------------------
# Timing ECO on the routed database
# ---------------------------------------------------------------------------

# ECO rounds on the final database, each with the parasitics that the
# sign-off command extracts from the database before it (one SPEF for each
# corner). Round k writes the variant $(VARIANT)_eco<k>, which then gets the
# flow's final report and GDS. A round is run again only when its source
# database, its scripts or the flow settings change in content. Round 1
# takes about 2 hours at 8 threads. ECO_ROUNDS = 2 adds the last repair on
# round 1's sign-off parasitics (flow/eco_touch.tcl, about 45 minutes at 2
# threads, closure record, section 19); release 1.1 was built with one
# round, so one stays the default.
ECO_ROUNDS ?= 1
ORFS_VARIANT = $(MAKE) -j1 --no-print-directory -C $(BUILD) -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) \
               LANES=$(LANES) NUM_CORES=$(NUM_CORES) MATCH_CELL_FOOTPRINT=0 FLOW_VARIANT=

eco_variant = $(if $(filter 0,$(1)),$(VARIANT),$(VARIANT)_eco$(1))
# Round 1 repairs on the final database and routes the design again
# (flow/eco_spef.tcl); a later round repairs what is left on the sign-off
# parasitics of the round before and routes only the nets it changed
# (flow/eco_touch.tcl).
eco_script = $(if $(filter 1,$(1)),flow/eco_spef.tcl,flow/eco_touch.tcl)
eco_results = $(BUILD)/results/ihp-sg13g2/koocanusa_ca/$(call eco_variant,$(1))

# $(1): round, $(2): the round before it
define eco_round
eco-$(1): $(if $(filter 0,$(2)),final,eco-$(2))
	@inputs=$$$$(cat $(call eco_results,$(2))/6_1_fill.odb $(call eco_script,$(1)) flow/eco_common.tcl flow/config.mk | sha1sum | cut -c1-40); \
	if [ -f $(call eco_results,$(1))/6_final.odb ] && [ "$$$$(cat $(call eco_results,$(1))/eco_inputs.sha1 2>/dev/null)" = "$$$$inputs" ]; then \
	  echo "eco: $(call eco_variant,$(1)) is up to date"; exit 0; \
	fi; \
	spef=$(CURDIR)/build/signoff/eco$(1)_spef; \
	signoff run signoff/koocanusa_ca.toml -D variant=$(call eco_variant,$(2)) --only parasitics \
	  --out $$$$spef -j $(NUM_CORES); \
	ls $$$$spef/parasitics/slow_*.spef $$$$spef/parasitics/fast_*.spef || exit 1; \
	rm -rf $(call eco_results,$(1)) && mkdir -p $(call eco_results,$(1)) && \
	cp $(RESULTS)/1_synth.sdc $(RESULTS)/4_cts.sdc $(RESULTS)/5_route.sdc $(call eco_results,$(1))/ && \
	KCA_ECO_SOURCE=$(call eco_results,$(2)) KCA_ECO_SPEF_DIR=$$$$spef/parasitics \
	  $(ORFS_VARIANT)$(call eco_variant,$(1)) run RUN_SCRIPT=$(CURDIR)/$(call eco_script,$(1)) RUN_LOG_NAME_STEM=6_0_eco && \
	test -f $(call eco_results,$(1))/6_1_fill.odb && \
	cp $(call eco_results,$(1))/6_1_fill.sdc $(call eco_results,$(1))/6_final.sdc && \
	$(ORFS_VARIANT)$(call eco_variant,$(1)) do-6_report do-gds && \
	test -f $(call eco_results,$(1))/6_final.odb && test -f $(call eco_results,$(1))/6_final.gds && \
	echo $$$$inputs > $(call eco_results,$(1))/eco_inputs.sha1
endef
$(foreach round,1 2 3,$(eval $(call eco_round,$(round),$(shell expr $(round) - 1))))

eco: $(if $(filter 0,$(ECO_ROUNDS)),final,eco-$(ECO_ROUNDS))

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Sign-off judges the last ECO round's database.
SIGNOFF_VARIANT ?= $(call eco_variant,$(ECO_ROUNDS))
SIGNOFF_RESULTS := $(BUILD)/results/ihp-sg13g2/koocanusa_ca/$(SIGNOFF_VARIANT)
FINAL_ODB := $(SIGNOFF_RESULTS)/6_final.odb
FINAL_GDS := $(SIGNOFF_RESULTS)/6_final.gds

# Targets that the sign-off command does not measure. Each is a target of
# its own, so that 'make -k own-checks' runs them all.
OWN_CHECKS = own-floorplan own-provisions own-topmetal2 own-x-check own-scan-shift

own-checks: $(OWN_CHECKS)

own-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(FINAL_ODB)

own-provisions:
	mkdir -p $(LOGS)
	ODB_FILE=$(FINAL_ODB) NETLIST_FILE=$(SIGNOFF_RESULTS)/6_final_check.v \
	  $(OPENROAD) $(CURDIR)/flow/write_netlist.tcl > $(LOGS)/write_netlist_final.log 2>&1
	python3 scripts/check_b_provisions.py $(SIGNOFF_RESULTS)/6_final_check.v --lanes $(LANES)

own-topmetal2:
	$(PYTHON_EXE) scripts/check_topmetal2.py $(FINAL_GDS) koocanusa_ca

own-x-check:
	tests/x_check/run.sh

own-scan-shift:
	tests/scan_shift/run.sh $(FINAL_ODB)

# From a clean checkout: the flow to GDS, then A's
# sign-off with its record, its own checks and views, beside B's synthesis,
# metal-only ECO on A's database, sign-off and views. Each verdict is the
# last line of its sign-off run.
signoff: eco
	$(MAKE) --no-print-directory -k -j2 signoff-a signoff-b

signoff-a:
	status=0; \
	signoff run signoff/koocanusa_ca.toml -D variant=$(SIGNOFF_VARIANT) -j 8 --record || status=$$?; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory views VARIANT=$(SIGNOFF_VARIANT) VIEWS_THREADS=4 || status=1; \
	exit $$status

signoff-b: b-synth
	$(MAKE) --no-print-directory b-eco B_SOURCE=$(SIGNOFF_RESULTS) B_CORES=4
	status=0; \
	$(MAKE) --no-print-directory b-signoff B_SOURCE=$(SIGNOFF_RESULTS) B_CORES=4 \
	  B_SIGNOFF=build/signoff/koocanusa_ca-b || status=$$?; \
	tests/scan_shift/run.sh $(BUILD)/results/ihp-sg13g2/koocanusa_ca/b/6_final.odb || status=1; \
	$(MAKE) --no-print-directory views VARIANT=b VIEWS_THREADS=4 || status=1; \
	exit $$status

clean-flow:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(BUILD)/objects/ihp-sg13g2/koocanusa_ca/$(VARIANT)

# ---------------------------------------------------------------------------
# Landing checks
# ---------------------------------------------------------------------------

# The sign-off subset and the layout checks run side by side, 6 and 8 threads.
ci:
	$(MAKE) --no-print-directory -j2 ci-signoff ci-layout

ci-signoff:
	signoff run signoff/koocanusa_ca.toml --only lock,design,bench,mutants,coverage -j 6 --out build/ci/signoff
	$(MAKE) --no-print-directory b-bench
	MUTANTS_WORK=$(CURDIR)/build/ci/mutant_proofs tests/mutants/run.sh

ci-layout: ci-place
	signoff run signoff/koocanusa_ca.toml --early $(RESULTS)/3_3_place_gp.odb -j 8 --out build/ci/early
	KCA_UTILIZATION_STAGE=placement $(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/3_3_place_gp.odb
	python3 scripts/check_b_provisions.py $(RESULTS)/1_2_yosys.v --lanes $(LANES)
	ODB_FILE=$(RESULTS)/3_3_place_gp.odb NETLIST_FILE=$(RESULTS)/3_3_place_gp.v \
	  $(OPENROAD) $(CURDIR)/flow/write_netlist.tcl > $(LOGS)/write_netlist_place.log 2>&1
	python3 scripts/check_b_provisions.py $(RESULTS)/3_3_place_gp.v --lanes $(LANES)
	tests/x_check/run.sh

# ---------------------------------------------------------------------------
# B stepping and hand-off views
# ---------------------------------------------------------------------------

include eco/b.mk
include flow/views.mk
