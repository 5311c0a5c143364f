# ============================================================================
# Makefile   Build, check and sign-off targets of vcat_rx
# ============================================================================

SIGNOFF_CONFIG ?= signoff/vcat_rx.toml
THREADS        ?= 8
PYTHON         ?= python3

NUM_CORES := $(THREADS)
export NUM_CORES

include flow/flow.mk
include flow/backend.mk
include eco/eco.mk

.PHONY: check function test-model early check_targets model reset_xcheck scan_shift signoff

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Every step runs even when an earlier one fails, and the last line counts
# them, so one landing shows every miss at once. The flow stops after global
# placement and scan stitching, which is where the constraint, macro, supply
# and floorplan checks can first be made.
check:
	@scripts/run_checks.sh \
	  "function" "$(MAKE) --no-print-directory function" \
	  "model"    "$(MAKE) --no-print-directory test-model" \
  "xcheck"   "$(MAKE) --no-print-directory reset_xcheck" \
	  "place"    "$(MAKE) --no-print-directory global_place" \
	  "early"    "$(MAKE) --no-print-directory early" \
	  "targets"  "$(MAKE) --no-print-directory check_targets"

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

test-model:
	$(PYTHON) -m pytest -q tests

early: global_place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/global/vcat_rx.odb -j $(THREADS) --out build/signoff/early

check_targets: global_place
	CHECK_DB=$(FLOW_BUILD)/global/vcat_rx.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl

reset_xcheck:
	$(PYTHON) scripts/reset_xcheck.py --build build/reset_xcheck

# ----------------------------------------------------------------------------
# Scan shift simulation of a stitched netlist
# ----------------------------------------------------------------------------
SCAN_NETLIST ?= $(FLOW_BUILD)/place/vcat_rx.v
SCAN_CHAINS  ?= $(FLOW_BUILD)/place/scan_chains.txt

scan_shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS) --build build/scan_shift

# ----------------------------------------------------------------------------
# Whole sign-off, outside CI
# ----------------------------------------------------------------------------
# Rebuilds every stage whose inputs changed, down to the GDS, then runs the
# project's own checks (the kit's rules inside the SRAMs among them) and the
# whole sign-off run of the base, then the timing ECO on the routed base
# with its change count, clock-cell comparison, SRAM rule check and sign-off
# run, and writes the summary that the README's table is taken
# from. The ECO reads the base run's parasitics. Every step runs even when
# an earlier one fails.
SIGNOFF_OUT ?= build/signoff/vcat_rx

# A whole run for the record renews runs/signoff.csv for both revisions:
# make signoff SIGNOFF_ARGS=--record, then commit the file.
SIGNOFF_ARGS ?=

# The global route still overflows, so a whole run carries it on after ten
# rip-up rounds, where the overflow was least (runs/route_corner.rst), and
# stops the detailed route after its second pass, on 14 threads, to reach a
# GDS for the sign-off run in about three hours.
SIGNOFF_ROUTE ?= ROUTE_OVERFLOW_ALLOWED=1 GROUTE_ITERATIONS=10 DROUTE_END_ITER=1 ROUTE_THREADS=14

signoff:
	@mkdir -p $(SIGNOFF_OUT); status=0; scripts/run_checks.sh \
	  "finish"  "$(MAKE) --no-print-directory finish $(SIGNOFF_ROUTE)" \
	  "views"   "$(MAKE) --no-print-directory views $(SIGNOFF_ROUTE)" \
	  "clocks"  "$(MAKE) --no-print-directory clock_report $(SIGNOFF_ROUTE)" \
	  "macro_drc" "$(MAKE) --no-print-directory macro_drc $(SIGNOFF_ROUTE)" \
	  "targets" "CHECK_DB=$(FLOW_BUILD)/final/vcat_rx.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl" \
	  "scan"    "$(MAKE) --no-print-directory scan_shift SCAN_NETLIST=$(FLOW_BUILD)/final/vcat_rx.v" \
	  "xcheck"  "$(MAKE) --no-print-directory reset_xcheck" \
	  "signoff" "signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(THREADS) --out $(SIGNOFF_OUT)" \
	  "eco"         "$(MAKE) --no-print-directory eco $(SIGNOFF_ROUTE)" \
	  "eco_views"   "$(MAKE) --no-print-directory eco_views $(SIGNOFF_ROUTE)" \
	  "eco_count"   "$(MAKE) --no-print-directory eco_count $(SIGNOFF_ROUTE)" \
	  "clock_cells" "$(MAKE) --no-print-directory clock_cells $(SIGNOFF_ROUTE)" \
	  "eco_macro_drc" "$(MAKE) --no-print-directory eco_macro_drc $(SIGNOFF_ROUTE)" \
	  "eco_signoff" "signoff run signoff/vcat_rx_eco.toml $(SIGNOFF_ARGS) -j $(THREADS) --out build/signoff/vcat_rx_eco" \
	  > build/signoff/steps.log 2>&1 || status=1; cat build/signoff/steps.log; \
	  $(PYTHON) scripts/signoff_summary.py --report $(SIGNOFF_OUT)/report.json \
	    --log build/signoff/steps.log --out build/signoff/summary.txt || status=1; \
	  exit $$status

# ----------------------------------------------------------------------------
# Model checking, outside CI
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C model murphi

# ----------------------------------------------------------------------------
# Quick global placement for integration checks
# ----------------------------------------------------------------------------
.PHONY: global_place

global_place: floorplan
	@$(STAGE) global_place $(FLOW_BUILD)/global \
	  $(FLOW_BUILD)/floorplan/vcat_rx.odb flow/setup.tcl flow/global_place.tcl flow/seeds.tcl flow/seeds/release_2_0_registers.txt \
	  flow/scan_stitch.tcl $(SDC_FILES) -- \
	  $(RUN_OPENROAD) flow/global_place.tcl
