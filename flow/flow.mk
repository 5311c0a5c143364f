# ============================================================================
# flow.mk   Synthesis, floorplan and placement
# ============================================================================
# Included by the top Makefile and run from the repository root. Each stage
# keeps its database under build/flow/ and reruns only when the content of
# its inputs changed (flow/stage.sh).

FLOW_BUILD    ?= build/flow
NUM_CORES     ?= 8
PLACE_DENSITY ?= 0.6
OPENROAD      ?= openroad
YOSYS         ?= yosys

# The package comes first, then every other source in name order.
RTL_FILES ?= rtl/vcat_pkg.sv $(sort $(filter-out rtl/vcat_pkg.sv,$(wildcard rtl/*.sv)))

FLOW_SDC ?= flow/constraints/vcat_rx_flow.sdc
FUNC_SDC ?= flow/constraints/vcat_rx_func.sdc
SDC_FILES = $(wildcard flow/constraints/*.sdc)

# Kit cells the flow never uses: probe and low-power cells, and the enable
# flip-flops, whose scan twin costs 0.39 ns a path at the slow corner.
DONT_USE_CELLS ?= sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

export FLOW_BUILD NUM_CORES PLACE_DENSITY RTL_FILES FLOW_SDC FUNC_SDC DONT_USE_CELLS
export TMPDIR := /tmp

MACRO_VIEWS = $(wildcard $(FLOW_BUILD)/macros/*.lef $(FLOW_BUILD)/macros/*.lib)
STAGE = flow/stage.sh
RUN_OPENROAD = $(OPENROAD) -no_init -exit

.PHONY: synth floorplan place check_floorplan

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth:
	@$(STAGE) synth $(FLOW_BUILD)/synth $(RTL_FILES) flow/synth.tcl flow/macro_views.py -- \
	  sh -c 'python3 flow/macro_views.py $(FLOW_BUILD)/macros && $(YOSYS) -c flow/synth.tcl'
	@grep -E "cells$$|Chip area" $(FLOW_BUILD)/synth/stat.txt

# ----------------------------------------------------------------------------
# Floorplan: outline, macros, pins, taps, grid and scan cells
# ----------------------------------------------------------------------------
floorplan: synth
	@$(STAGE) floorplan $(FLOW_BUILD)/floorplan \
	  $(FLOW_BUILD)/synth/vcat_rx.v $(FLOW_BUILD)/synth/stat.json $(MACRO_VIEWS) \
	  flow/outline.py flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	  flow/pdn.tcl flow/scan_swap.tcl flow/floorplan_report.tcl -- \
	  sh -c 'python3 flow/outline.py $(FLOW_BUILD) && $(RUN_OPENROAD) flow/floorplan.tcl'
	@cat $(FLOW_BUILD)/floorplan/floorplan.txt

# ----------------------------------------------------------------------------
# Placement, scan stitching and placed timing
# ----------------------------------------------------------------------------
place: floorplan
	@$(STAGE) place $(FLOW_BUILD)/place \
	  $(FLOW_BUILD)/floorplan/vcat_rx.odb flow/setup.tcl flow/place.tcl flow/seeds.tcl flow/seeds/release_2_0_registers.txt flow/scan_stitch.tcl \
	  flow/place_report.tcl flow/layout_image.py flow/unit_image.py flow/wire_report.py flow/def_units.py \
	  $(SDC_FILES) -- \
	  sh -c '$(RUN_OPENROAD) flow/place.tcl && $(RUN_OPENROAD) flow/place_report.tcl \
	    && python3 flow/layout_image.py $(FLOW_BUILD)/place && python3 flow/unit_image.py $(FLOW_BUILD)/place \
	    && python3 flow/wire_report.py $(FLOW_BUILD)/place/vcat_rx.def $(FLOW_BUILD)/place/wires.txt'
	@cat $(FLOW_BUILD)/place/place.txt

check_floorplan: place
	CHECK_DB=$(FLOW_BUILD)/place/vcat_rx.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl
