# ===========================================================================
# b.mk -- B stepping sources, synthesis and metal-only ECO
# ===========================================================================

# Folders from the project root. B_SOURCE holds A's routed database.
B_DIR           ?= build/b
B_WORK          ?= build/flow
B_SOURCE        ?= $(B_WORK)/results/ihp-sg13g2/koocanusa_ca/base
B_SIGNOFF       ?= build/signoff_b
B_CORES         ?= $(NUM_CORES)

B_HOME          := $(abspath $(B_WORK))
B_RESULTS       := $(B_HOME)/results/ihp-sg13g2/koocanusa_ca/b
B_SYNTH_RESULTS := $(B_HOME)/results/ihp-sg13g2/koocanusa_ca/b_synth
B_NETLIST       := $(B_SYNTH_RESULTS)/1_2_yosys.v

ORFS_B = $(MAKE) -j1 --no-print-directory -C $(B_HOME) -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(B_HOME) \
         LANES=$(LANES) NUM_CORES=$(B_CORES) MATCH_CELL_FOOTPRINT=0

# Read when the recipe runs, after b-rtl has written design.json
B_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
          $(B_DIR)/design.json)

.PHONY: b-rtl b-bench b-synth b-eco b-signoff b-scan-shift

# ---------------------------------------------------------------------------
# Sources and bench
# ---------------------------------------------------------------------------

# A's files with eco/b_stepping.patch, cases from the B model
b-rtl:
	python3 eco/apply.py $(B_DIR)

b-bench: b-rtl
	signoff run signoff/koocanusa_ca_b.toml -D bdir=$(B_DIR) --only lock,design,bench -j 4 \
	  --out build/ci/signoff_b

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# A's synthesis script and settings on B's RTL, as a variant of its own
b-synth: b-rtl
	rm -rf $(B_SYNTH_RESULTS) $(B_HOME)/logs/ihp-sg13g2/koocanusa_ca/b_synth \
	  $(B_HOME)/objects/ihp-sg13g2/koocanusa_ca/b_synth
	mkdir -p $(B_HOME)
	$(ORFS_B) FLOW_VARIANT=b_synth VERILOG_FILES="$(addprefix $(CURDIR)/,$(B_RTL))" $(B_NETLIST)
	test -s $(B_NETLIST)

# ---------------------------------------------------------------------------
# Metal-only ECO
# ---------------------------------------------------------------------------

# A's routed database is reconnected through its spare cells and routed
# again, then written as 6_1_fill of the B variant, which the flow's final
# report and GDS steps take from there.
b-eco:
	rm -rf $(B_RESULTS) $(B_HOME)/logs/ihp-sg13g2/koocanusa_ca/b \
	  $(B_HOME)/reports/ihp-sg13g2/koocanusa_ca/b $(B_HOME)/objects/ihp-sg13g2/koocanusa_ca/b
	mkdir -p $(B_HOME)
	KCA_ECO_SOURCE=$(abspath $(B_SOURCE)) KCA_B_NETLIST=$(B_NETLIST) \
	  $(ORFS_B) FLOW_VARIANT=b run RUN_SCRIPT=$(CURDIR)/flow/eco_b.tcl RUN_LOG_NAME_STEM=6_0_eco_b
	test -f $(B_RESULTS)/6_1_fill.odb
	cp $(B_RESULTS)/6_1_fill.sdc $(B_RESULTS)/6_final.sdc
	$(ORFS_B) FLOW_VARIANT=b do-6_report do-gds

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# The frozen check excepts the spare flop that the ECO renamed, as its log
# names it.
B_ECO_LOG := $(B_HOME)/logs/ihp-sg13g2/koocanusa_ca/b/6_0_eco_b.log

b-signoff:
	spare=$$(sed -n 's/^eco_b: .* is \(spare_[0-9]*_flop\)$$/\1/p' $(B_ECO_LOG)); \
	test -n "$$spare" || { echo "b-signoff: no renamed spare flop in $(B_ECO_LOG)"; exit 1; }; \
	signoff run signoff/koocanusa_ca_b.toml -D bdir=$(B_DIR) -D flow=$(B_WORK) -D source=$(B_SOURCE) \
	  -D spare=$$spare \
	  -j $(B_CORES) --out $(B_SIGNOFF) --record

b-scan-shift:
	tests/scan_shift/run.sh $(B_RESULTS)/6_final.odb
