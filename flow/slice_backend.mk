# ============================================================================
# slice_backend.mk : bf_slice flow from scan chains to the views
# ============================================================================

BACKEND_WORK ?= $(WORK)/backend

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Repair sees SS for setup and FF for hold; the views add TT
FF_LIBS      := $(subst _SS_,_FF_,$(SS_LIBS))
TT_LIBS      := $(subst _SS_,_TT_,$(SS_LIBS))
RCX_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

# Scan: one chain for each scan_in and scan_out pair of the RTL, walked in
# columns of 5 um from the west edge to the east edge
SCAN_CHAINS           := 3
SCAN_COLUMN_UM        := 5
SCAN_SYNC_FIRST_STAGE := *stage1*

# Clock tree from the west-edge clock pin on M5. SLVT buffers take about
# 45 ps off the insertion of LVT ones (mean 240 against 286 ps at SS on
# the placed slice); they are about 700 cells, under 2% of the slice.
# An empty cluster size keeps the tree builder's own clustering.
CLOCK_PORT            := clk
CLOCK_WIRE_LAYER      := M5
CTS_ROOT_BUFFER       := BUFx12f_ASAP7_75t_SL
CTS_BUFFERS           := BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
CTS_CLUSTER_SIZE      :=
CTS_CLUSTER_DIAMETER_UM :=
INSERTION_BUDGET_PS   := 225

# Every port but the clock meets one buffer at its pin, which drives the
# 60 to 100 um between the edge and the port registers. The SLVT cell takes
# about half the 48 to 86 ps of the RVT one at SS.
PORT_BUFFER           := BUFx4f_ASAP7_75t_SL

# Repair margins. Setup keeps 10 ps because sign-off read r07 18.6 ps
# worse than the flow's final report. Hold keeps 15 ps because flat timing
# reads hold inside a block 4 to 6 ps worse than the block alone. Slew and
# capacitance aim 20% under the Liberty limits, because sign-off read r07
# up to 20% over them on nets that repair had passed.
SETUP_MARGIN_PS       := 10
HOLD_MARGIN_PS        := 15
SLEW_MARGIN_PCT       := 20
HOLD_MEND_BUFFER      := BUFx2_ASAP7_75t_R
HOLD_MEND_SETUP_PS    := 40

# The ECO on the routed slice (make slice-eco) mends hold on extracted
# parasitics up to 5 ps to spare with an SLVT buffer where setup at SS
# keeps 50 ps, and sizes up the drivers of
# pins over 300 ps of slew (the kit's limit is 320 ps), since the new route
# moves both by a few ps (run r10). A hold buffer on a net that forks,
# whose endpoint lies over 60 um from the driver, stands beside the driver
# (runs r12 and r13). On a net with one load whose setup keeps 25 ps, a
# BUFx4f stands at the driver instead, so that the flop keeps the wire's
# slow edge at D and its low hold time (run r14). The buffer took 37.3 ps
# at SS on grid_data_q[17] in run r15, whose setup it left 0.9 ps short
# from 20 ps or more, so setup must keep the buffer's delay and the 10 ps
# margin. The final stage reads its database.
ECO_HOLD_MARGIN_PS    := 5
ECO_HOLD_BUFFER       := BUFx2_ASAP7_75t_SL
ECO_MEND_SETUP_PS     := 50
ECO_SLEW_TARGET_PS    := 300
ECO_BRANCH_UM         := 60
ECO_DRIVER_SETUP_PS   := 25
ECO_DRIVER_BUFFER     := BUFx4f_ASAP7_75t_SL
# A hold endpoint without setup room for a buffer has the tree buffer ahead
# of its leaf sized up where that buffer's loads see an edge slower than
# 60 ps at FF (the specification's clock pin slew at TT), so that its branch
# is less wire-bound (run r15: 103 ps behind a BUFx8, see eco.tcl)
ECO_CLOCK_SLEW_PS     := 60
# Setup: endpoints under 10 ps at SS whose D sees an edge over 60 ps get
# their driver sized up one step, and lose a hold buffer of the global
# route where their hold keeps 25 ps without it (run r16:
# grid_data_q[68], -1.5 ps behind a hold buffer, with 44 ps of hold)
ECO_SETUP_MARGIN_PS   := 10
ECO_SETUP_SLEW_PS     := 60
ECO_UNHOLD_MARGIN_PS  := 25
ECO_CLOCK_BUFFER      := BUFx12f_ASAP7_75t_SL
# 1 clears every signal wire ahead of the ECO's detailed route; 0 keeps the
# wires of untouched nets
ECO_CLEAR_ALL         ?= 1
SLICE_FINAL_FROM      ?= eco

# Routing on the specification's M1 to M6; the clock stays on M4 to M6
SIGNAL_LAYERS         := M1-M6
CLOCK_LAYERS          := M4-M6
GRT_ADJUSTMENTS       := M1 0.80 M2 0.45 M3 0.30 M4 0.20 M5 0.15 M6 0.15
ROUTE_STOP_SETUP_PS   := -150
ROUTE_STOP_HOLD_PS    := -20
DRT_END_ITER          := 64

# Each flavour needs fillers of its own implant
FILL_CELLS            := $(foreach vt,$(VT_FLAVOURS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
CELL_GDS              := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
IMAGE_MAX_BYTES       := 204800

# Views from the final database, or from place.odb while the slice is not
# routed yet (VIEWS_FROM=place), or from cts.odb
VIEWS_FROM            ?= final
VIEW_CORNERS          := SS TT FF

export FF_LIBS TT_LIBS RCX_RULES
export SCAN_CHAINS SCAN_COLUMN_UM SCAN_SYNC_FIRST_STAGE
export CLOCK_PORT CLOCK_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS INSERTION_BUDGET_PS PORT_BUFFER
export CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER_UM
export SETUP_MARGIN_PS HOLD_MARGIN_PS SLEW_MARGIN_PCT HOLD_MEND_BUFFER HOLD_MEND_SETUP_PS ECO_HOLD_MARGIN_PS \
  ECO_HOLD_BUFFER ECO_MEND_SETUP_PS ECO_SLEW_TARGET_PS ECO_BRANCH_UM ECO_DRIVER_SETUP_PS ECO_DRIVER_BUFFER \
  ECO_CLOCK_SLEW_PS ECO_CLOCK_BUFFER ECO_SETUP_MARGIN_PS ECO_SETUP_SLEW_PS ECO_UNHOLD_MARGIN_PS ECO_CLEAR_ALL
export SIGNAL_LAYERS CLOCK_LAYERS GRT_ADJUSTMENTS ROUTE_STOP_SETUP_PS ROUTE_STOP_HOLD_PS DRT_END_ITER
export FILL_CELLS

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

SLICE_SCAN_SETTINGS  := SCAN_CHAINS SCAN_COLUMN_UM SCAN_SYNC_FIRST_STAGE SCAN_ENABLE_PORT
CLOCK_TREE_SETTINGS  := CLOCK_PORT CLOCK_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS \
  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER_UM
SLICE_CTS_SETTINGS   := $(CLOCK_TREE_SETTINGS) PORT_BUFFER \
  SETUP_MARGIN_PS HOLD_MARGIN_PS SS_LIBS FF_LIBS SRAM_LIBS
SLICE_GROUTE_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS GRT_ADJUSTMENTS ROUTE_STOP_SETUP_PS \
  ROUTE_STOP_HOLD_PS SETUP_MARGIN_PS HOLD_MARGIN_PS SLEW_MARGIN_PCT HOLD_MEND_BUFFER HOLD_MEND_SETUP_PS
SLICE_ROUTE_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS DRT_END_ITER
SLICE_ECO_SETTINGS   := SIGNAL_LAYERS CLOCK_LAYERS DRT_END_ITER SLEW_MARGIN_PCT ECO_HOLD_MARGIN_PS \
  ECO_HOLD_BUFFER ECO_MEND_SETUP_PS ECO_SLEW_TARGET_PS ECO_BRANCH_UM ECO_DRIVER_SETUP_PS ECO_DRIVER_BUFFER ECO_CLOCK_SLEW_PS ECO_CLOCK_BUFFER ECO_SETUP_MARGIN_PS ECO_SETUP_SLEW_PS ECO_UNHOLD_MARGIN_PS ECO_CLEAR_ALL RCX_RULES SS_LIBS FF_LIBS SRAM_LIBS
SLICE_FINAL_SETTINGS := FILL_CELLS CELL_GDS RCX_RULES
SLICE_VIEWS_SETTINGS := VIEWS_FROM VIEW_CORNERS TT_LIBS RCX_RULES $(CLOCK_TREE_SETTINGS)

BACKEND_LIBS := flow/lib/kit.tcl flow/lib/corners.tcl flow/lib/checks.tcl flow/lib/clock_tree.tcl \
  flow/slice/ports.tcl

# The functional SDC sources the port budgets from its own folder
BACKEND_SDC  := $(SLICE_SDC) $(wildcard $(dir $(SLICE_SDC))bf_slice.budgets.sdc)

$(eval $(call stamp_rule,$(SLICE_STAMPS)/scan,flow/slice/scan_stitch.tcl $(BACKEND_LIBS) $(BACKEND_SDC),$(SLICE_SCAN_SETTINGS),$(SLICE_STAMPS)/place))
$(eval $(call stamp_rule,$(SLICE_STAMPS)/cts,flow/slice/cts.tcl $(BACKEND_LIBS) $(BACKEND_SDC),$(SLICE_CTS_SETTINGS),$(SLICE_STAMPS)/scan))
$(eval $(call stamp_rule,$(SLICE_STAMPS)/groute,flow/slice/global_route.tcl $(BACKEND_LIBS) $(BACKEND_SDC),$(SLICE_GROUTE_SETTINGS),$(SLICE_STAMPS)/cts))
$(eval $(call stamp_rule,$(SLICE_STAMPS)/route,flow/slice/route.tcl flow/lib/kit.tcl,$(SLICE_ROUTE_SETTINGS),$(SLICE_STAMPS)/groute))
$(eval $(call stamp_rule,$(SLICE_STAMPS)/eco,flow/slice/eco.tcl flow/lib/extract.tcl flow/lib/eco_route.tcl $(BACKEND_LIBS) $(BACKEND_SDC),$(SLICE_ECO_SETTINGS),$(SLICE_STAMPS)/route))
$(eval $(call stamp_rule,$(SLICE_STAMPS)/final,flow/slice/final.tcl $(BACKEND_LIBS) $(BACKEND_SDC) flow/scripts/layout_image.py,$(SLICE_FINAL_SETTINGS),$(SLICE_STAMPS)/$(SLICE_FINAL_FROM)))
$(eval $(call stamp_rule,$(SLICE_STAMPS)/views,flow/slice/views.tcl $(BACKEND_LIBS) $(BACKEND_SDC),$(SLICE_VIEWS_SETTINGS),$(SLICE_STAMPS)/$(VIEWS_FROM)))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(SLICE_OUT)/scan.odb: $(SLICE_STAMPS)/scan | $(SLICE_OUT)/place.odb
	$(call run_log,$(SLICE_LOGS)/7_scan_stitch.log,STAGE_IN=$(SLICE_OUT)/place.odb \
	  STAGE_OUT=$@ SDC=$(SLICE_SDC) SCAN_REPORT=$(SLICE_REPORTS)/scan_chains.txt \
	  $(SLICE_OPENROAD) flow/slice/scan_stitch.tcl)
	@grep -E "^(PASS|FAIL|scan_stitch: chain)" $(SLICE_LOGS)/7_scan_stitch.log

$(SLICE_OUT)/cts.odb: $(SLICE_STAMPS)/cts | $(SLICE_OUT)/scan.odb
	$(call run_log,$(SLICE_LOGS)/8_cts.log,STAGE_IN=$(SLICE_OUT)/scan.odb \
	  STAGE_OUT=$@ SDC=$(SLICE_SDC) REPORT=$(BACKEND_WORK)/reports/cts.rpt \
	  $(SLICE_OPENROAD) flow/slice/cts.tcl)

$(SLICE_OUT)/groute.odb: $(SLICE_STAMPS)/groute | $(SLICE_OUT)/cts.odb
	$(call run_log,$(SLICE_LOGS)/9_global_route.log,STAGE_IN=$(SLICE_OUT)/cts.odb \
	  STAGE_OUT=$@ SDC=$(SLICE_SDC) REPORT=$(BACKEND_WORK)/reports/groute.rpt \
	  ROUTE_WORK=$(BACKEND_WORK)/route $(SLICE_OPENROAD) flow/slice/global_route.tcl)

# Detailed routing takes about 20 GB, so ROUTE_THREADS can give it fewer
# threads than the other stages
ROUTE_THREADS ?= $(THREADS)

$(SLICE_OUT)/route.odb: $(SLICE_STAMPS)/route | $(SLICE_OUT)/groute.odb
	$(call run_log,$(SLICE_LOGS)/9_route.log,STAGE_IN=$(SLICE_OUT)/groute.odb \
	  STAGE_OUT=$@ REPORT=$(BACKEND_WORK)/reports/route.rpt ROUTE_WORK=$(BACKEND_WORK)/route \
	  $(NICE) $(OPENROAD) -threads $(ROUTE_THREADS) -no_init -no_splash -exit flow/slice/route.tcl)

# Slew and hold repair on the routed database, timed on its own extraction
$(SLICE_OUT)/eco.odb: $(SLICE_STAMPS)/eco | $(SLICE_OUT)/route.odb
	$(call run_log,$(SLICE_LOGS)/10_eco.log,STAGE_IN=$(SLICE_OUT)/route.odb \
	  STAGE_OUT=$@ SDC=$(SLICE_SDC) REPORT=$(BACKEND_WORK)/reports/eco.rpt \
	  ROUTE_WORK=$(BACKEND_WORK)/route \
	  $(NICE) $(OPENROAD) -threads $(ROUTE_THREADS) -no_init -no_splash -exit flow/slice/eco.tcl)
	@grep -E "^eco" $(BACKEND_WORK)/reports/eco.rpt

# The GDS is streamed against a technology file whose LEF paths count from
# the DEF's folder; from anywhere else KLayout drops the vias with a warning.
SLICE_LYT := $(BACKEND_WORK)/klayout/bf_slice.lyt

$(SLICE_OUT)/final.odb: $(SLICE_STAMPS)/final | $(SLICE_OUT)/$(SLICE_FINAL_FROM).odb
	$(call run_log,$(SLICE_LOGS)/10_final.log,STAGE_IN=$(SLICE_OUT)/$(SLICE_FINAL_FROM).odb \
	  STAGE_OUT=$(SLICE_OUT)/final.odb.new DEF_OUT=$(SLICE_OUT)/final.def \
	  VERILOG_OUT=$(SLICE_OUT)/final.v SDC=$(SLICE_SDC) \
	  REPORT=$(BACKEND_WORK)/reports/final.rpt ROUTE_WORK=$(BACKEND_WORK)/route \
	  $(SLICE_OPENROAD) flow/slice/final.tcl)
	@mkdir -p $(dir $(SLICE_LYT))
	$(call run_log,$(SLICE_LOGS)/11_gds.log,$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(SLICE_LYT) \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) --reference-dir $(SLICE_OUT) && \
	  lefs=$$(grep -o '<lef-files>[^<]*' $(SLICE_LYT) | sed 's|<lef-files>||') && [ -n "$$lefs" ] && \
	  for lef in $$lefs; do [ -f $(SLICE_OUT)/$$lef ] || { echo "no LEF $$lef from $(SLICE_OUT)"; exit 1; }; done && \
	  GDS_ALLOW_EMPTY='fake.*' $(NICE) klayout -zz -rd design_name=$(SLICE) \
	  -rd in_def=$(SLICE_OUT)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(SLICE_OUT)/final.gds -rd tech_file=$(SLICE_LYT) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py)
	@grep -iE "^\[ERROR\]|^warning:.*(via|lef|macro)" $(SLICE_LOGS)/11_gds.log; status=$$?; \
	  [ $$status -eq 1 ] || { echo "FAILED: GDS merge, see $(SLICE_LOGS)/11_gds.log"; exit 1; }
	$(call run_log,$(SLICE_LOGS)/12_image.log,$(NICE) $(PYTHON) flow/scripts/layout_image.py \
	  $(SLICE_OUT)/final.def $(SLICE_REPORTS)/route.png $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) && \
	  test $$(stat -c %s $(SLICE_REPORTS)/route.png) -lt $(IMAGE_MAX_BYTES))
	@mv -f $(SLICE_OUT)/final.odb.new $@

# Abstract and timing views, each corner in a session of its own. Views
# from place.odb or scan.odb have an ideal clock; CI takes them from
# scan.odb, whose chains give the scan ports their arcs.
SLICE_VIEWS_OUT := $(SLICE_OUT)/views
VIEW_TREE       := $(if $(filter place scan,$(VIEWS_FROM)),0,1)
VIEW_ROUTED     := $(if $(filter final,$(VIEWS_FROM)),1,0)

$(SLICE_VIEWS_OUT)/bf_slice.lef: $(SLICE_STAMPS)/views | $(SLICE_OUT)/$(VIEWS_FROM).odb
	@mkdir -p $(SLICE_VIEWS_OUT)
	@for corner in $(VIEW_CORNERS); do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  log=$(SLICE_LOGS)/13_views_$$lower.log; \
	  echo "views $$corner: log in $$log"; \
	  STAGE_IN=$(SLICE_OUT)/$(VIEWS_FROM).odb SDC=$(SLICE_SDC) VIEW_CORNER=$$corner \
	    VIEW_SDC=$(BACKEND_WORK)/views/$$lower.sdc VIEW_TREE=$(VIEW_TREE) VIEW_ROUTED=$(VIEW_ROUTED) \
	    LIB_OUT=$(SLICE_VIEWS_OUT)/bf_slice_$$lower.lib \
	    LEF_OUT=$$( [ $$corner = SS ] && echo $(SLICE_VIEWS_OUT)/bf_slice.lef.new ) \
	    $(SLICE_OPENROAD) flow/slice/views.tcl > $$log 2>&1 || { tail -30 $$log; echo "FAILED: see $$log"; exit 1; }; \
	  grep "^views:" $$log; \
	done
	@mv -f $@.new $@
	@echo "views from $(VIEWS_FROM).odb in $(SLICE_VIEWS_OUT)"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: slice-scan slice-cts slice-groute slice-route slice-eco slice-final slice-views slice-backend-faults

slice-scan: $(SLICE_OUT)/scan.odb
slice-cts: $(SLICE_OUT)/cts.odb
slice-groute: $(SLICE_OUT)/groute.odb
slice-route: $(SLICE_OUT)/route.odb
slice-eco: $(SLICE_OUT)/eco.odb
slice-final: $(SLICE_OUT)/final.odb
slice-views: $(SLICE_VIEWS_OUT)/bf_slice.lef

# The chain trace must fail on a chain with one link taken out
slice-backend-faults: $(SLICE_OUT)/place.odb
	@mkdir -p $(BACKEND_WORK)/faults
	@if STAGE_IN=$(SLICE_OUT)/place.odb STAGE_OUT=$(BACKEND_WORK)/faults/scan.odb SDC=$(SLICE_SDC) \
	   SCAN_REPORT=$(BACKEND_WORK)/faults/scan_chains.txt FAULT=broken_link \
	   $(SLICE_OPENROAD) flow/slice/scan_stitch.tcl > $(BACKEND_WORK)/faults/broken_link.log 2>&1; then \
	  echo "fault broken_link: NOT CAUGHT"; exit 1; \
	elif grep -q '^FAIL .*chains traced' $(BACKEND_WORK)/faults/broken_link.log; then \
	  echo "fault broken_link: caught ($$(grep -m1 '^FAIL' $(BACKEND_WORK)/faults/broken_link.log))"; \
	else \
	  echo "fault broken_link: the stage failed before the trace"; exit 1; \
	fi
