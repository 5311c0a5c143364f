# ============================================================================
# eco.mk   Timing ECO of the routed base and its checks
# ============================================================================
# Included by the top Makefile after backend.mk, whose route settings, views
# and stage.sh it shares. The base is read from ECO_BASE and never rebuilt
# from here, because its route settings belong to the caller (the signoff
# target carries a congested route on). ECO_BUILD takes every output.
# A second round starts from the first one's folder, with the parasitics of
# its sign-off run: ECO_BASE=build/eco ECO_SPEF_DIR=OUT/parasitics.

ECO_BUILD    ?= build/eco
ECO_BASE     ?= $(FLOW_BUILD)/final
ECO_SPEF_DIR ?= build/signoff/vcat_rx/parasitics

# Both modes source the common file from their own folder, where it stands
# as a link to the base's, so all three are copied side by side.
ECO_SDC_FILES = eco/constraints/vcat_rx_eco_func.sdc eco/constraints/vcat_rx_eco_shift.sdc \
  eco/constraints/vcat_rx_common.sdc

.PHONY: eco eco_views eco_count clock_cells eco_macro_drc

# ----------------------------------------------------------------------------
# Pin move, repair, incremental route and views
# ----------------------------------------------------------------------------
# stage.sh keeps its status line in FLOW_BUILD, which is pointed at the ECO
# folder for that alone, so that the base's folder is only read.
eco:
	@FLOW_BUILD=$(ECO_BUILD) $(STAGE) eco $(ECO_BUILD) \
	  $(ECO_BASE)/vcat_rx.odb flow/setup.tcl flow/extract.tcl eco/eco.tcl flow/gds_merge.py \
	  $(ECO_SDC_FILES) eco/constraints/vcat_rx_eco_flow.sdc -- \
	  sh -c 'env FLOW_BUILD=$(FLOW_BUILD) ECO_BASE=$(ECO_BASE) ECO_DIR=$(ECO_BUILD) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
	      $(DROUTE_SETTINGS) $(RUN_OPENROAD) eco/eco.tcl \
	    && $(KLAYOUT_PYTHON) flow/gds_merge.py --def $(ECO_BUILD)/vcat_rx.def --top vcat_rx \
	      --tech $(PLATFORM_DIR)/sky130hd.lyt --lef $(LEF_FILES) --gds $(GDS_FILES) --out $(ECO_BUILD)/vcat_rx.gds \
	    && cp $(ECO_SDC_FILES) $(ECO_BUILD)/'
	@cat $(ECO_BUILD)/eco.txt

# ----------------------------------------------------------------------------
# Hand-off views of the ECO revision
# ----------------------------------------------------------------------------
# The base's view script on the ECO database, with the ECO's func SDC: one
# session a corner for the timing views, then the abstract, the netlist,
# the parasitics, the GDS and the constraints side by side in views/.
eco_views: eco
	@FLOW_BUILD=$(ECO_BUILD) $(STAGE) eco_views $(ECO_BUILD)/views \
	  $(ECO_BUILD)/vcat_rx.odb $(addprefix $(ECO_BUILD)/,$(CORNER_SPEF)) flow/views.tcl $(ECO_SDC_FILES) -- \
	  sh -c 'for corner in slow typ fast; do \
	      env FLOW_BUILD=$(FLOW_BUILD) VIEW_CORNER=$$corner VIEW_SOURCE=$(ECO_BUILD) VIEW_OUT=$(ECO_BUILD)/views \
	        FUNC_SDC=eco/constraints/vcat_rx_eco_func.sdc $(RUN_OPENROAD) flow/views.tcl || exit 1; \
	    done \
	    && cp $(ECO_BUILD)/vcat_rx.v $(addprefix $(ECO_BUILD)/,$(CORNER_SPEF)) $(ECO_BUILD)/vcat_rx.gds \
	      $(ECO_SDC_FILES) $(ECO_BUILD)/views/'
	@ls $(ECO_BUILD)/views

# ----------------------------------------------------------------------------
# Change count and clock cells against the base
# ----------------------------------------------------------------------------
# Both compare with the routed base itself, whatever round ECO_BASE names.
eco_count: eco
	$(PYTHON) scripts/eco_count.py $(FLOW_BUILD)/final/vcat_rx.odb $(ECO_BUILD)/vcat_rx.odb \
	  --report $(ECO_BUILD)/eco_count.txt

clock_cells: eco
	$(PYTHON) scripts/clock_cells.py $(FLOW_BUILD)/final/vcat_rx.odb $(ECO_BUILD)/vcat_rx.odb --report $(ECO_BUILD)

# The kit's back-end rules inside each SRAM of the ECO's GDS (macro_drc in
# backend.mk)
eco_macro_drc: eco
	$(KLAYOUT_PYTHON) scripts/macro_drc.py --gds $(ECO_BUILD)/vcat_rx.gds --def $(ECO_BUILD)/vcat_rx.def --top vcat_rx \
	  --out $(ECO_BUILD)/macro_drc --jobs $(MACRO_DRC_JOBS) --threads 1
