# ============================================================================
# backend.mk   Clock tree, repair, routing and GDS stages
# ============================================================================
# Included by the top Makefile after flow.mk, whose settings and stage.sh it
# shares.

ROUTE_THREADS  ?= 4
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
export ROUTE_THREADS

# A route with overflow stops at groute unless ROUTE_OVERFLOW_ALLOWED is 1,
# which carries it on to a GDS with bounded rip-up rounds, so that the
# sign-off run can list every miss of a layout that cannot route clean.
ROUTE_OVERFLOW_ALLOWED ?= 0
GROUTE_ITERATIONS      ?= 50
DROUTE_END_ITER        ?= 64
GROUTE_SETTINGS = ROUTE_OVERFLOW_ALLOWED=$(ROUTE_OVERFLOW_ALLOWED) GROUTE_ITERATIONS=$(GROUTE_ITERATIONS)
DROUTE_SETTINGS = ROUTE_OVERFLOW_ALLOWED=$(ROUTE_OVERFLOW_ALLOWED) DROUTE_END_ITER=$(DROUTE_END_ITER) \
  ROUTE_THREADS=$(ROUTE_THREADS)

PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
SRAM_GDS_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
GDS_FILES    = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds \
  $(SRAM_GDS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
  $(SRAM_GDS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.gds
LEF_FILES    = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(sort $(wildcard $(FLOW_BUILD)/macros/*.lef))

.PHONY: cts clock_estimate repair route_trial groute droute finish clock_report macro_drc views

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
cts: place
	@$(STAGE) cts $(FLOW_BUILD)/cts \
	  $(FLOW_BUILD)/place/vcat_rx.odb flow/setup.tcl flow/cts.tcl flow/clock_trunk.tcl $(SDC_FILES) -- \
	  $(RUN_OPENROAD) flow/cts.tcl

# An estimate of insertion delay and skew on the tree as built, ahead of
# routing. The figures against the limits come from clock_report below.
clock_estimate: cts
	@bash -o pipefail -c 'CLOCK_DB=$(FLOW_BUILD)/cts/vcat_rx.odb CLOCK_PARASITICS=estimated \
	  $(RUN_OPENROAD) scripts/clock_report.tcl \
	  | grep -E "^(PASS|FAIL|INFO)|clock_report" | tee $(FLOW_BUILD)/cts/clock_report.txt'

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
repair: cts
	@$(STAGE) repair $(FLOW_BUILD)/repair \
	  $(FLOW_BUILD)/cts/vcat_rx.odb flow/setup.tcl flow/repair.tcl $(SDC_FILES) -- \
	  $(RUN_OPENROAD) flow/repair.tcl
	@cat $(FLOW_BUILD)/repair/timing.txt

# ----------------------------------------------------------------------------
# Bounded global route for the congestion map
# ----------------------------------------------------------------------------
# Three rip-up rounds on the repaired database, where the clock nets are
# already buffered, with a picture of the overflowing tiles and their
# overflow by unit and by floorplan region
route_trial: repair
	@$(STAGE) route_trial $(FLOW_BUILD)/route_trial \
	  $(FLOW_BUILD)/repair/vcat_rx.odb flow/setup.tcl flow/route_trial.tcl flow/congestion_image.py \
	  flow/overflow_units.tcl flow/overflow_regions.py -- \
	  sh -c '$(RUN_OPENROAD) flow/route_trial.tcl && $(KLAYOUT_PYTHON) flow/congestion_image.py \
	    --def $(FLOW_BUILD)/place/vcat_rx.def --lef $(sort $(wildcard $(FLOW_BUILD)/macros/*.lef)) \
	    --report $(FLOW_BUILD)/route_trial/congestion.rpt --out $(FLOW_BUILD)/route_trial/congestion.png && \
	    OVERFLOW_DB=$(FLOW_BUILD)/repair/vcat_rx.odb OVERFLOW_REPORT=$(FLOW_BUILD)/route_trial/congestion.rpt \
	    OVERFLOW_TABLE=$(FLOW_BUILD)/route_trial/overflow_units.txt \
	    OVERFLOW_FAMILIES=$(FLOW_BUILD)/route_trial/overflow_families.txt $(RUN_OPENROAD) flow/overflow_units.tcl && \
	    python3 flow/overflow_regions.py --def $(FLOW_BUILD)/place/vcat_rx.def \
	    --lef $(sort $(wildcard $(FLOW_BUILD)/macros/*.lef)) --report $(FLOW_BUILD)/route_trial/congestion.rpt \
	    --out $(FLOW_BUILD)/route_trial/overflow_regions.txt'
	@cat $(FLOW_BUILD)/route_trial/route_trial.txt $(FLOW_BUILD)/route_trial/overflow_units.txt \
	  $(FLOW_BUILD)/route_trial/overflow_families.txt

# ----------------------------------------------------------------------------
# Global route and antenna repair
# ----------------------------------------------------------------------------
groute: repair
	@$(STAGE) groute $(FLOW_BUILD)/groute \
	  $(FLOW_BUILD)/repair/vcat_rx.odb flow/setup.tcl flow/groute.tcl flow/congestion_image.py -- \
	  sh -c 'env $(GROUTE_SETTINGS) $(RUN_OPENROAD) flow/groute.tcl && $(KLAYOUT_PYTHON) flow/congestion_image.py \
	    --def $(FLOW_BUILD)/place/vcat_rx.def --lef $(sort $(wildcard $(FLOW_BUILD)/macros/*.lef)) \
	    --report $(FLOW_BUILD)/groute/congestion.rpt --out $(FLOW_BUILD)/groute/congestion.png'

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
droute: groute
	@$(STAGE) droute $(FLOW_BUILD)/droute \
	  $(FLOW_BUILD)/groute/vcat_rx.odb flow/setup.tcl flow/droute.tcl -- \
	  env $(DROUTE_SETTINGS) $(RUN_OPENROAD) flow/droute.tcl
	@cat $(FLOW_BUILD)/droute/route.txt

# ----------------------------------------------------------------------------
# Fill, final views and GDS
# ----------------------------------------------------------------------------
finish: droute
	@$(STAGE) finish $(FLOW_BUILD)/final \
	  $(FLOW_BUILD)/droute/vcat_rx.odb flow/setup.tcl flow/finish.tcl flow/extract.tcl flow/gds_merge.py flow/unit_image.py \
	  $(SDC_FILES) $(GDS_FILES) -- \
	  sh -c '$(RUN_OPENROAD) flow/finish.tcl && $(KLAYOUT_PYTHON) flow/gds_merge.py \
	    --def $(FLOW_BUILD)/final/vcat_rx.def --top vcat_rx --tech $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(LEF_FILES) --gds $(GDS_FILES) --out $(FLOW_BUILD)/final/vcat_rx.gds \
	    && $(KLAYOUT_PYTHON) flow/unit_image.py $(FLOW_BUILD)/final'
	@cat $(FLOW_BUILD)/final/checks.txt $(FLOW_BUILD)/final/timing.txt

# Insertion delay and skew against the specification's limits, on the
# routed database with its extracted slow-corner parasitics
clock_report: finish
	@bash -o pipefail -c 'CLOCK_DB=$(FLOW_BUILD)/final/vcat_rx.odb $(RUN_OPENROAD) scripts/clock_report.tcl \
	  | grep -E "^(PASS|FAIL|INFO)|clock_report" | tee $(FLOW_BUILD)/final/clock_report.txt'

# The kit's back-end rules inside each SRAM of the GDS, which the sign-off
# DRC takes as black boxes: every marker that the macro alone does not have
# is a router wire or via over the macro's own metal (scripts/macro_drc.py)
MACRO_DRC_JOBS ?= 4

macro_drc: finish
	$(KLAYOUT_PYTHON) scripts/macro_drc.py --gds $(FLOW_BUILD)/final/vcat_rx.gds --def $(FLOW_BUILD)/final/vcat_rx.def --top vcat_rx \
	  --out $(FLOW_BUILD)/final/macro_drc --jobs $(MACRO_DRC_JOBS) --threads 1

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# One session a corner for the timing views, then the abstract, the netlist,
# the parasitics, the GDS and the constraints side by side in views/
CORNER_SPEF = vcat_rx_ss_100C_1v60.spef vcat_rx_tt_025C_1v80.spef vcat_rx_ff_n40C_1v95.spef

views: finish
	@$(STAGE) views $(FLOW_BUILD)/views \
	  $(FLOW_BUILD)/final/vcat_rx.odb $(addprefix $(FLOW_BUILD)/final/,$(CORNER_SPEF)) flow/views.tcl $(SDC_FILES) -- \
	  sh -c 'VIEW_CORNER=slow $(RUN_OPENROAD) flow/views.tcl && VIEW_CORNER=typ $(RUN_OPENROAD) flow/views.tcl \
	    && VIEW_CORNER=fast $(RUN_OPENROAD) flow/views.tcl \
	    && cp $(FLOW_BUILD)/final/vcat_rx.v $(addprefix $(FLOW_BUILD)/final/,$(CORNER_SPEF)) $(FLOW_BUILD)/final/vcat_rx.gds \
	      $(SDC_FILES) $(FLOW_BUILD)/views/'
	@ls $(FLOW_BUILD)/views
