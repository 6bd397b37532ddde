# ============================================================================
# slice.mk : bf_slice flow from RTL to detailed placement
# ============================================================================

SLICE        := bf_slice
SLICE_OUT    ?= $(BUILD)/bf_slice
SLICE_WORK   ?= $(WORK)/flow_slice
SLICE_STAMPS := $(SLICE_OUT)/stamps
SLICE_LOGS   := $(SLICE_OUT)/logs
SLICE_REPORTS:= $(SLICE_OUT)/reports

SLICE_RTL    ?= rtl/bf_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))

SLICE_SDC    ?= constraints/bf_slice.func.sdc

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

# Synthesis: ABC maps for the core_clk period (941.18 ps). Kogge-Stone
# carry trees keep the 32-bit sums of the MAC and the energy store inside
# one stage. ABC sizes gates for 450 ps of logic in its own model, which
# leaves the specification's stage budget (600 ps after placement) for
# wires, derates and the clock-to-output of scan flops.
SYNTH_PERIOD_PS     := 941
SYNTH_ADDER_MAP     := kogge-stone
SYNTH_LOGIC_PS      ?= 450
SLVT_MAX_PCT        := 35

# Floorplan. The outline follows the netlist: the core area is
# (1.2 x synthesized cell area + macro area) / 0.52, where 1.2 covers scan
# flops, the clock tree and timing repair. The height is two SRAM tiers of
# 84 um with the logic band between them. The plan's 4,700 um2 of cells
# gave about 152 x 206 um; the first netlist (5,305 um2 with 11,517 um2 of
# macros) gives a core of 166.3 x 206.8 um. SLICE_WIDTH freezes the width
# once the top needs a fixed outline.
SLICE_UTIL_PCT      := 52
SLICE_UTIL_TOL_PCT  := 4
SLICE_CELL_MARGIN   := 1.20
SLICE_BAND_UM       := 38
SLICE_CORE_MARGIN_UM:= 0.54
SLICE_COLUMNS       := 21 43 21
SLICE_WIDTH         ?=
MACRO_HALO_UM       := 2.0
ROW_MIN_UM          := 14
TAP_DISTANCE_UM     := 25

# Pins on M4 at every fourth track, so that 178 inputs fit in the band.
# The clock pin stands amid the outputs on the east face with this many
# free slots either side.
PIN_LAYER           := M4
PIN_PITCH_TRACKS    := 4
CLOCK_PIN_GAP_SLOTS := 3

# Routing layers (the specification's M1 to M6 for the slice)
MIN_ROUTING_LAYER   := M2
MAX_ROUTING_LAYER   := M6

# Global placement. The logic fills about a third of the free core, so a
# density above that keeps the columns compact next to the SRAM pins.
PLACE_DENSITY       := 0.60
GPL_TIMING_DRIVEN   := 1
GPL_ROUTABILITY     := 1

# Scan swap
SCAN_ENABLE_PORT    := scan_en

export TECH_LEF CELL_LEFS SRAM_LEFS SS_LIBS SRAM_LIBS SRAM_MACROS DONT_USE
export SET_RC MAKE_TRACKS TAP_CELL TIE_LO THREADS
export SLICE_UTIL_PCT SLICE_UTIL_TOL_PCT SLICE_CELL_MARGIN SLICE_BAND_UM
export SLICE_CORE_MARGIN_UM SLICE_COLUMNS SLICE_WIDTH MACRO_HALO_UM ROW_MIN_UM TAP_DISTANCE_UM
export PIN_LAYER PIN_PITCH_TRACKS CLOCK_PIN_GAP_SLOTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY SCAN_ENABLE_PORT

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

SLICE_SYNTH_SETTINGS := SYNTH_PERIOD_PS SYNTH_ADDER_MAP SYNTH_LOGIC_PS SLVT_MAX_PCT \
  VT_FLAVOURS DONT_USE KEEP_CELLS SS_LIBS DFF_LIB SRAM_LIBS TOOL_VERSIONS
SLICE_FP_SETTINGS    := SLICE_UTIL_PCT SLICE_CELL_MARGIN SLICE_BAND_UM SLICE_CORE_MARGIN_UM \
  SLICE_COLUMNS SLICE_WIDTH MACRO_HALO_UM ROW_MIN_UM TAP_DISTANCE_UM \
  PIN_LAYER PIN_PITCH_TRACKS CLOCK_PORT CLOCK_PIN_GAP_SLOTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  TECH_LEF CELL_LEFS SRAM_LEFS TAP_CELL
SLICE_GPL_SETTINGS   := PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY SLICE_SDC
SLICE_PLACE_SETTINGS := SCAN_ENABLE_PORT TIE_LO

SLICE_FP_SCRIPTS     := flow/slice/floorplan.tcl flow/slice/macro_place.tcl \
  flow/slice/pin_place.tcl flow/slice/pdn.tcl

$(eval $(call stamp_rule,$(SLICE_STAMPS)/synth,$(SLICE_RTL) flow/scripts/synth.tcl,$(SLICE_SYNTH_SETTINGS),))
$(eval $(call stamp_rule,$(SLICE_STAMPS)/floorplan,$(SLICE_FP_SCRIPTS) flow/lib/kit.tcl flow/lib/checks.tcl,$(SLICE_FP_SETTINGS),$(SLICE_STAMPS)/synth))
$(eval $(call stamp_rule,$(SLICE_STAMPS)/gpl,flow/slice/global_place.tcl flow/slice/check_gpl.tcl flow/lib/kit.tcl flow/lib/checks.tcl $(SLICE_SDC) constraints/bf_slice.budgets.sdc,$(SLICE_GPL_SETTINGS),$(SLICE_STAMPS)/floorplan))
$(eval $(call stamp_rule,$(SLICE_STAMPS)/place,flow/slice/detail_place.tcl flow/lib/kit.tcl flow/lib/scan.tcl flow/lib/checks.tcl,$(SLICE_PLACE_SETTINGS),$(SLICE_STAMPS)/gpl))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

SLICE_OPENROAD = $(NICE) $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit

# run_log LOG, COMMAND: keeps the whole log and shows its end on failure
define run_log
@mkdir -p $(dir $(1))
@echo "$(notdir $(basename $(1))): log in $(1)"
@start=$$(date +%s); ( $(2) ) > $(1) 2>&1 || { tail -40 $(1); echo "FAILED: see $(1)"; exit 1; }; \
  echo "$(notdir $(basename $(1))): $$(( $$(date +%s) - start )) s" | tee -a $(SLICE_LOGS)/times.txt
endef

SLICE_SYNTH_ENV = SYNTH_TOP=$(SLICE) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) \
  SYNTH_ADDER_MAP=$(SYNTH_ADDER_MAP) SYNTH_LOGIC_PS=$(SYNTH_LOGIC_PS) \
  SYNTH_SLVT_MAX_PCT=$(SLVT_MAX_PCT) SYNTH_LIBS="$(SS_LIBS)" \
  SYNTH_DFF_LIB=$(DFF_LIB) SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_KEEP_CELLS="$(KEEP_CELLS)" \
  SYNTH_TIE_HI="$(TIE_HI)" SYNTH_TIE_LO="$(TIE_LO)" \
  SYNTH_BUFFER="BUFx2_ASAP7_75t_$(VT_PRIMARY) A Y"

$(SLICE_OUT)/synth.v: $(SLICE_STAMPS)/synth
	$(call run_log,$(SLICE_LOGS)/synth.log,$(SLICE_SYNTH_ENV) SYNTH_RTL="$(SLICE_RTL)" \
	  SYNTH_NETLIST=$@.tmp SYNTH_REPORT=$(SLICE_OUT)/synth_stat.txt \
	  $(NICE) $(YOSYS) -c flow/scripts/synth.tcl)
	@mv -f $@.tmp $@
	@tail -8 $(SLICE_OUT)/synth_stat.txt

$(SLICE_OUT)/floorplan.odb: $(SLICE_STAMPS)/floorplan | $(SLICE_OUT)/synth.v
	$(call run_log,$(SLICE_LOGS)/1_floorplan.log,SLICE_NETLIST=$(SLICE_OUT)/synth.v \
	  STAGE_OUT=$(SLICE_OUT)/stages/1_floorplan.odb $(SLICE_OPENROAD) flow/slice/floorplan.tcl)
	$(call run_log,$(SLICE_LOGS)/2_macro_place.log,STAGE_IN=$(SLICE_OUT)/stages/1_floorplan.odb \
	  STAGE_OUT=$(SLICE_OUT)/stages/2_macro_place.odb $(SLICE_OPENROAD) flow/slice/macro_place.tcl)
	$(call run_log,$(SLICE_LOGS)/3_pin_place.log,STAGE_IN=$(SLICE_OUT)/stages/2_macro_place.odb \
	  STAGE_OUT=$(SLICE_OUT)/stages/3_pin_place.odb $(SLICE_OPENROAD) flow/slice/pin_place.tcl)
	$(call run_log,$(SLICE_LOGS)/4_pdn.log,STAGE_IN=$(SLICE_OUT)/stages/3_pin_place.odb \
	  STAGE_OUT=$@ $(SLICE_OPENROAD) flow/slice/pdn.tcl)

$(SLICE_OUT)/gpl.odb: $(SLICE_STAMPS)/gpl | $(SLICE_OUT)/floorplan.odb
	$(call run_log,$(SLICE_LOGS)/5_global_place.log,STAGE_IN=$(SLICE_OUT)/floorplan.odb \
	  STAGE_OUT=$(SLICE_OUT)/stages/5_global_place.odb SDC=$(SLICE_SDC) \
	  $(SLICE_OPENROAD) flow/slice/global_place.tcl)
	$(call run_log,$(SLICE_LOGS)/5_check.log,STAGE_IN=$(SLICE_OUT)/stages/5_global_place.odb \
	  SDC=$(SLICE_SDC) REPORT=$(SLICE_REPORTS)/gpl_checks.rpt \
	  $(SLICE_OPENROAD) flow/slice/check_gpl.tcl)
	@cp -f $(SLICE_OUT)/stages/5_global_place.odb $@

$(SLICE_OUT)/place.odb: $(SLICE_STAMPS)/place | $(SLICE_OUT)/gpl.odb
	$(call run_log,$(SLICE_LOGS)/6_detail_place.log,STAGE_IN=$(SLICE_OUT)/gpl.odb \
	  STAGE_OUT=$@ DEF_OUT=$(SLICE_OUT)/place.def SDC=$(SLICE_SDC) \
	  REPORT=$(SLICE_REPORTS)/place_timing.rpt $(SLICE_OPENROAD) flow/slice/detail_place.tcl)
	@grep -E "^(wns|tns|worst slack)" $(SLICE_REPORTS)/place_timing.rpt || true

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-check
.PHONY: slice-lanes slice-image slice-faults slice-clean-stamps

slice-synth: $(SLICE_OUT)/synth.v
slice-floorplan: $(SLICE_OUT)/floorplan.odb
slice-gpl: $(SLICE_OUT)/gpl.odb
slice-place: $(SLICE_OUT)/place.odb

slice-check: $(SLICE_OUT)/place.odb
	$(call run_log,$(SLICE_LOGS)/check_floorplan.log,STAGE_IN=$(SLICE_OUT)/place.odb \
	  SYNTH_STAT=$(SLICE_OUT)/synth_stat.txt $(SLICE_OPENROAD) scripts/check_floorplan.tcl)
	@grep -E "^(PASS|FAIL)" $(SLICE_LOGS)/check_floorplan.log

# Second count with the other lane option, from a copy of the package in scratch
SLICE_LANES_NOW   := $(shell sed -nE 's/.*SLICE_LANES[[:space:]]*=[[:space:]]*([0-9]+);.*/\1/p' rtl/bf_pkg.sv)
SLICE_LANES_OTHER := $(if $(filter 3,$(SLICE_LANES_NOW)),4,3)
SLICE_LANES_PKG   := $(SLICE_WORK)/lanes$(SLICE_LANES_OTHER)/bf_pkg.sv
slice-lanes: $(SLICE_OUT)/synth.v
	@mkdir -p $(dir $(SLICE_LANES_PKG))
	@sed -E 's/(SLICE_LANES[[:space:]]*=[[:space:]]*)[0-9]+/\1$(SLICE_LANES_OTHER)/' rtl/bf_pkg.sv > $(SLICE_LANES_PKG)
	@grep -q 'SLICE_LANES *= *$(SLICE_LANES_OTHER);' $(SLICE_LANES_PKG)
	$(call run_log,$(dir $(SLICE_LANES_PKG))synth.log,$(SLICE_SYNTH_ENV) \
	  SYNTH_RTL="$(SLICE_LANES_PKG) $(filter-out rtl/bf_pkg.sv,$(SLICE_RTL))" \
	  SYNTH_NETLIST=$(dir $(SLICE_LANES_PKG))synth.v SYNTH_REPORT=$(dir $(SLICE_LANES_PKG))synth_stat.txt \
	  $(NICE) $(YOSYS) -c flow/scripts/synth.tcl)
	@echo "LANES=$(SLICE_LANES_NOW): $$(grep 'standard cells' $(SLICE_OUT)/synth_stat.txt)"
	@echo "LANES=$(SLICE_LANES_OTHER): $$(grep 'standard cells' $(dir $(SLICE_LANES_PKG))synth_stat.txt)"

slice-image: $(SLICE_OUT)/place.odb
	$(call run_log,$(SLICE_LOGS)/image.log,$(NICE) $(PYTHON) flow/scripts/layout_image.py \
	  $(SLICE_OUT)/place.def $(SLICE_REPORTS)/place.png $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS))

# Each flow check must fail on its own planted fault, made in memory or in
# a scratch copy of the SDC. A crash does not count as caught.
SLICE_FAULTS := unmatched_constraint unconstrained_endpoint illegal_macro open_supply
slice-faults: $(SLICE_OUT)/place.odb
	@for fault in $(SLICE_FAULTS); do \
	  log=$(SLICE_WORK)/faults/$$fault.log; mkdir -p $(SLICE_WORK)/faults; \
	  STAGE_IN=$(SLICE_OUT)/gpl.odb SDC=$(SLICE_SDC) FAULT=$$fault \
	    REPORT=$(SLICE_WORK)/faults/$$fault.rpt $(SLICE_OPENROAD) flow/slice/check_gpl.tcl > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q '^FAIL' $$log; then \
	    echo "fault $$fault: caught, $$(grep -m1 '^FAIL' $$log)"; \
	  else \
	    echo "fault $$fault: NOT CAUGHT, see $$log"; status=1; \
	  fi; \
	done; exit $${status:-0}
	@for fault in pin_side macro_orientation scan_flop; do \
	  log=$(SLICE_WORK)/faults/check_$$fault.log; \
	  STAGE_IN=$(SLICE_OUT)/place.odb SYNTH_STAT=$(SLICE_OUT)/synth_stat.txt FAULT=$$fault \
	    $(SLICE_OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q '^FAIL' $$log; then \
	    echo "check_floorplan fault $$fault: caught, $$(grep -m1 '^FAIL' $$log)"; \
	  else \
	    echo "check_floorplan fault $$fault: NOT CAUGHT, see $$log"; status=1; \
	  fi; \
	done; exit $${status:-0}

slice-clean-stamps:
	rm -rf $(SLICE_STAMPS)
