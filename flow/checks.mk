# ============================================================================
# checks.mk : project checks beside the sign-off command
# ============================================================================

STA           ?= sta
CHECK_THREADS ?= 2
CHECKS_WORK   ?= $(WORK)/checks
CHECK_OPENROAD = $(NICE) $(OPENROAD) -threads $(CHECK_THREADS) -no_init -no_splash -exit
CHECK_STA      = $(NICE) $(STA) -threads $(CHECK_THREADS) -no_init -no_splash -exit

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Databases from the flow, netlists and parasitics from the sign-off runs
CHECK_SLICE_ODB     ?= $(BUILD)/bf_slice/final.odb
CHECK_TOP_ODB       ?= $(BUILD)/bf_top/final.odb
CHECK_SLICE_SYNTH   ?= $(BUILD)/bf_slice/synth.v
CHECK_TOP_SYNTH     ?= $(BUILD)/bf_top/synth.v
CHECK_SLICE_FINAL   ?= $(BUILD)/signoff/bf_slice/layout/final.v
CHECK_TOP_FINAL     ?= $(BUILD)/signoff/bf_top/layout/final.v
CHECK_SLICE_SPEF    ?= $(BUILD)/signoff/bf_slice/parasitics/CORNER.spef
CHECK_TOP_SPEF      ?= $(BUILD)/signoff/bf_top/parasitics/CORNER.spef
CHECK_SLICE_CHAINS  ?= $(BUILD)/bf_slice/reports/scan_chains.txt
CHECK_TOP_CHAINS    ?= $(BUILD)/bf_top/reports/scan_chains.txt

SIM_MODELS := models/fakeram_256x128.sv models/fakeregfile_128x64.sv \
  views/fracn_pll/fracn_pll_model.sv

# ----------------------------------------------------------------------------
# Targets (the specification's figures)
# ----------------------------------------------------------------------------

# check_log NAME, COMMAND: whole output kept, exit status of the check
define check_log
@mkdir -p $(CHECKS_WORK)
@echo "$(1): log in $(CHECKS_WORK)/$(1).log"
@( $(2) ) < /dev/null 2>&1 | tee $(CHECKS_WORK)/$(1).log | grep -v "^\[INFO" | tail -30
endef

OWN_CHECKS := check-slvt-share check-utilization check-clock-insertion check-flat-timing \
  check-pll-ring check-four-state-synth check-four-state-final check-scan-shift-slice \
  check-scan-shift-top check-handoff-views check-port-paths check-status-count

.PHONY: own-checks own-checks-faults check-budget-gate budget-gate-faults $(OWN_CHECKS)

# SLVT at most 35% of the standard cells at each level
check-slvt-share:
	$(call check_log,slvt_share,$(PYTHON) scripts/checks/slvt_share.py --max-pct 35 \
	  bf_slice=$(CHECK_SLICE_ODB) bf_top=$(CHECK_TOP_ODB))

# Slice at 52% +- 3 points, channels between slices at most 12 um
check-utilization:
	$(call check_log,utilization,SLICE_ODB=$(CHECK_SLICE_ODB) TOP_ODB=$(CHECK_TOP_ODB) \
	  UTIL_TARGET_PCT=52 UTIL_TOLERANCE_PCT=3 CHANNEL_MAX_UM=12 \
	  $(CHECK_OPENROAD) scripts/checks/utilization.tcl)

# 595 ps flat from u_pll/CLK_OUT, 370 ps to the slice pins, 225 ps inside, at SS
check-clock-insertion:
	$(call check_log,clock_insertion,TOP_NETLIST=$(CHECK_TOP_FINAL) \
	  SLICE_NETLIST=$(CHECK_SLICE_FINAL) CORNER=SS \
	  TOP_SPEF=$(subst CORNER,SS,$(CHECK_TOP_SPEF)) SLICE_SPEF=$(subst CORNER,SS,$(CHECK_SLICE_SPEF)) \
	  SDC=constraints/bf_top.func.sdc FLAT_MAX_PS=595 TOP_MAX_PS=370 SLICE_MAX_PS=225 \
	  $(CHECK_STA) scripts/checks/clock_insertion.tcl)

# Setup and hold across both levels, func and shift, SS and FF
check-flat-timing:
	$(call check_log,flat_timing,TOP_NETLIST=$(CHECK_TOP_FINAL) SLICE_NETLIST=$(CHECK_SLICE_FINAL) \
	  TOP_SPEF=$(CHECK_TOP_SPEF) SLICE_SPEF=$(CHECK_SLICE_SPEF) \
	  FUNC_SDC=constraints/bf_top.func.sdc SHIFT_SDC=constraints/bf_top.shift.sdc \
	  MODES="func shift" CORNERS="SS FF" THREADS=$(CHECK_THREADS) LOG_DIR=$(CHECKS_WORK)/flat_timing \
	  $(CHECK_STA) scripts/checks/flat_timing.tcl)

# The 10 um ring round the PLL free of cells, other nets' routes and
# digital straps, each PLL pin net in its corridor
check-pll-ring:
	$(call check_log,pll_ring,TOP_ODB=$(CHECK_TOP_ODB) PLL_INST=u_pll RING_UM=10 PIN_REACH_UM=0.1 \
	  ANALOG_NETS="VDDA VSSA" \
	  $(CHECK_OPENROAD) scripts/checks/pll_ring.tcl)

# No control output unknown after the resets, the slice alone and the
# whole block, synthesized and final netlists
FOUR_STATE = $(NICE) $(PYTHON) scripts/checks/four_state_sim.py $(addprefix --model ,$(SIM_MODELS))

check-four-state-synth:
	$(call check_log,four_state_slice_synth,$(FOUR_STATE) --top bf_slice \
	  --netlist $(CHECK_SLICE_SYNTH) --work $(CHECKS_WORK)/four_state/slice_synth)
	$(call check_log,four_state_top_synth,$(FOUR_STATE) --top bf_top \
	  --netlist $(CHECK_TOP_SYNTH) --netlist $(CHECK_SLICE_SYNTH) --work $(CHECKS_WORK)/four_state/top_synth)

check-four-state-final:
	$(call check_log,four_state_slice_final,$(FOUR_STATE) --top bf_slice \
	  --netlist $(CHECK_SLICE_FINAL) --work $(CHECKS_WORK)/four_state/slice_final)
	$(call check_log,four_state_top_final,$(FOUR_STATE) --top bf_top \
	  --netlist $(CHECK_TOP_FINAL) --netlist $(CHECK_SLICE_FINAL) --work $(CHECKS_WORK)/four_state/top_final)

# Every chain, final netlists. The top's report lists its own chains 24 to
# 27, and slice s carries top chains 3s to 3s+2 on its own three.
SCAN_SHIFT = $(NICE) $(PYTHON) scripts/checks/scan_shift.py $(addprefix --model ,$(SIM_MODELS))
SLICE_FIRST_CHAINS := $(foreach slice,0 1 2 3 4 5 6 7,u_slice$(slice)=$(shell echo $$((3 * $(slice)))))

check-scan-shift-slice:
	$(call check_log,scan_shift_slice,$(SCAN_SHIFT) --netlist $(CHECK_SLICE_FINAL) --top bf_slice \
	  --chains $(CHECK_SLICE_CHAINS) --expect-chains 3 --clock clk --hold scan_en=1 --hold rst_n=1 \
	  --work $(CHECKS_WORK)/scan_slice)

check-scan-shift-top:
	$(call check_log,scan_shift_top,$(SCAN_SHIFT) --netlist $(CHECK_TOP_FINAL) \
	  --netlist $(CHECK_SLICE_FINAL) --top bf_top --chains $(CHECK_TOP_CHAINS) \
	  --block-chains $(CHECK_SLICE_CHAINS) $(addprefix --block ,$(SLICE_FIRST_CHAINS)) \
	  --expect-chains 28 --clock scan_clk --hold scan_mode=1 --hold scan_en=1 \
	  --hold rst_n=1 --hold cfg_rst_n=1 --work $(CHECKS_WORK)/scan_top)

# Hand-off views: the abstract, the models and the netlist agree on pins,
# and each corner's model times a sample of port arcs within 5 ps of the
# final netlist with its parasitics and the slices' models
handoff_check = LEF=$(HANDOFF_OUT)/bf_top.lef NETLIST=$(HANDOFF_OUT)/bf_top.v \
  LIBS="SS:$(1) TT:$(2) FF:$(3)" SPEF=$(HANDOFF_OUT)/bf_top_CORNER.spef \
  SLICE_LIB=$(HANDOFF_SLICE_VIEWS)/bf_slice_CORNER.lib TIMING_CORNERS="SS TT FF" TOLERANCE_PS=5 \
  WORK=$(CHECKS_WORK)/handoff_views/$(4) $(CHECK_STA) scripts/checks/handoff_views.tcl
HANDOFF_MODELS := $(HANDOFF_OUT)/bf_top_ss.lib $(HANDOFF_OUT)/bf_top_tt.lib $(HANDOFF_OUT)/bf_top_ff.lib

check-handoff-views:
	$(call check_log,handoff_views,$(call handoff_check,$(word 1,$(HANDOFF_MODELS)),$(word 2,$(HANDOFF_MODELS)),$(word 3,$(HANDOFF_MODELS)),built))

# No input port reaches an output or a clock gate enable through logic
# alone, and the stream readies leave flops (the top's synthesised netlist)
PORT_PATHS_LIBS := $(SS_LIBS) $(SLICE_VIEWS)/bf_slice_ss.lib $(PLL_VIEWS)/fracn_pll_ss.lib
port_paths = $(PYTHON) scripts/checks/port_paths.py --netlist $(1) --top bf_top \
  $(foreach lib,$(PORT_PATHS_LIBS),--liberty $(lib)) \
  --clock ref_clk --clock cfg_clk --clock scan_clk \
  --skip-output west_clk --skip-output east_clk --registered '*_tready'
check-port-paths:
	$(call check_log,port_paths,$(call port_paths,$(CHECK_TOP_SYNTH)))

# lyr_in's two-byte status counters equal plain 16-bit counters (a proof
# by property-directed reachability from the RTL)
check-status-count:
	$(call check_log,status_count,scripts/checks/status_count_proof.sh $(CHECKS_WORK)/status_count)

# Every check runs, and the target fails if any of them failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# The tree stage's verdict on the slice pins' insertion budget, under the
# settings that make signoff builds with: a miss is listed and the build
# goes on. Its fault is the stage set to stop there.
check-budget-gate:
	$(call check_log,budget_gate,CTS_BUDGET_STOP=$(TOP_CTS_BUDGET_STOP) \
	  $(CHECK_OPENROAD) scripts/checks/budget_gate.tcl)

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each check must fail on its own bad input. The databases are corrupted in
# copies, and the small designs are written into the work folder.
FAULTS_WORK := $(CHECKS_WORK)/faults

# expect_fail NAME, COMMAND
define expect_fail
@mkdir -p $(FAULTS_WORK); \
if ( $(2) ) < /dev/null > $(FAULTS_WORK)/$(1).log 2>&1; then \
  echo "fault $(1): NOT CAUGHT"; exit 1; \
elif grep -q "^CHECK FAIL" $(FAULTS_WORK)/$(1).log; then \
  echo "fault $(1): caught ($$(grep -m1 '^CHECK FAIL' $(FAULTS_WORK)/$(1).log))"; \
else \
  echo "fault $(1): exit without a CHECK FAIL line"; tail -5 $(FAULTS_WORK)/$(1).log; exit 1; \
fi
endef

FAULT_TOP_ODB ?= $(BUILD)/bf_top/floorplan.odb

budget-gate-faults:
	$(call expect_fail,budget_gate_stop,$(MAKE) --no-print-directory check-budget-gate TOP_CTS_BUDGET_STOP=1)

# The hand-off check on a model with lane7_tdata one bit narrow (TT), and
# on one with the setup of lyr_tdata[0] 20 ps larger (SS)
HANDOFF_NARROW_BUS    := $(FAULTS_WORK)/handoff_narrow_bus.lib
HANDOFF_SHIFTED_SETUP := $(FAULTS_WORK)/handoff_shifted_setup.lib

own-checks-faults:
	$(call expect_fail,slvt_share_over_limit,$(PYTHON) scripts/checks/slvt_share.py \
	  bf_slice=tests/faults/slvt_share_over_limit.v)
	@FAULT_IN=$(FAULT_TOP_ODB) FAULT_OUT=$(FAULTS_WORK)/utilization_wide_channel.odb \
	  $(CHECK_OPENROAD) tests/faults/utilization_wide_channel.tcl < /dev/null > /dev/null
	$(call expect_fail,utilization_wide_channel,TOP_ODB=$(FAULTS_WORK)/utilization_wide_channel.odb \
	  $(CHECK_OPENROAD) scripts/checks/utilization.tcl)
	@$(PYTHON) tests/faults/small_levels.py $(FAULTS_WORK)/resistive_clock --fault resistive_clock
	$(call expect_fail,clock_insertion_resistive_clock,$(foreach f,TOP_NETLIST:bf_top.v \
	  SLICE_NETLIST:bf_slice.v TOP_SPEF:bf_top.spef SLICE_SPEF:bf_slice.spef SDC:bf_top.func.sdc,\
	  $(word 1,$(subst :, ,$(f)))=$(FAULTS_WORK)/resistive_clock/$(word 2,$(subst :, ,$(f)))) \
	  $(CHECK_STA) scripts/checks/clock_insertion.tcl)
	@$(PYTHON) tests/faults/small_levels.py $(FAULTS_WORK)/slow_crossing --fault slow_crossing
	$(call expect_fail,flat_timing_slow_crossing,$(foreach f,TOP_NETLIST:bf_top.v \
	  SLICE_NETLIST:bf_slice.v TOP_SPEF:bf_top.spef SLICE_SPEF:bf_slice.spef \
	  FUNC_SDC:bf_top.func.sdc SHIFT_SDC:bf_top.shift.sdc,\
	  $(word 1,$(subst :, ,$(f)))=$(FAULTS_WORK)/slow_crossing/$(word 2,$(subst :, ,$(f)))) \
	  THREADS=$(CHECK_THREADS) $(CHECK_STA) scripts/checks/flat_timing.tcl)
	@mkdir -p $(FAULTS_WORK) && sed 's/\["M9", 14.658, 25.0\]/["M9", 14.658, 26.0]/' signoff/bf_top.toml \
	  > $(FAULTS_WORK)/power_sources_moved_point.toml
	$(call expect_fail,power_sources_moved_point,$(MAKE) --no-print-directory top-power-sources-check \
	  TOP_SOURCES_DB=$(FAULT_TOP_ODB) TOP_SOURCES_TOML=$(FAULTS_WORK)/power_sources_moved_point.toml)
	$(call expect_fail,four_state_unreset_ready,$(PYTHON) scripts/checks/four_state_sim.py \
	  --netlist tests/faults/four_state_unreset_ready.v --work $(FAULTS_WORK)/four_state_unreset_ready)
	$(call expect_fail,four_state_unreset_valid,$(PYTHON) scripts/checks/four_state_sim.py --top bf_slice \
	  --netlist tests/faults/four_state_unreset_valid.v --work $(FAULTS_WORK)/four_state_unreset_valid)
	@for fault in none wire cell strap corridor; do \
	  FAULT=$$fault FAULT_IN=$(FAULT_TOP_ODB) FAULT_OUT=$(FAULTS_WORK)/pll_ring_$$fault.odb \
	    $(CHECK_OPENROAD) tests/faults/pll_ring_intrusion.tcl < /dev/null > /dev/null || exit 1; \
	done
	@TOP_ODB=$(FAULTS_WORK)/pll_ring_none.odb $(CHECK_OPENROAD) scripts/checks/pll_ring.tcl \
	  < /dev/null > $(FAULTS_WORK)/pll_ring_none.log 2>&1 && grep -q "^CHECK PASS" $(FAULTS_WORK)/pll_ring_none.log || \
	  { echo "fault pll_ring_none: the copy without a fault does not pass"; tail -5 $(FAULTS_WORK)/pll_ring_none.log; exit 1; }
	$(call expect_fail,pll_ring_wire,TOP_ODB=$(FAULTS_WORK)/pll_ring_wire.odb \
	  $(CHECK_OPENROAD) scripts/checks/pll_ring.tcl)
	$(call expect_fail,pll_ring_cell,TOP_ODB=$(FAULTS_WORK)/pll_ring_cell.odb \
	  $(CHECK_OPENROAD) scripts/checks/pll_ring.tcl)
	$(call expect_fail,pll_ring_strap,TOP_ODB=$(FAULTS_WORK)/pll_ring_strap.odb \
	  $(CHECK_OPENROAD) scripts/checks/pll_ring.tcl)
	$(call expect_fail,pll_ring_corridor,TOP_ODB=$(FAULTS_WORK)/pll_ring_corridor.odb \
	  $(CHECK_OPENROAD) scripts/checks/pll_ring.tcl)
	@$(PYTHON) tests/faults/small_scan.py $(FAULTS_WORK)/wrong_parity --fault wrong_parity
	$(call expect_fail,scan_shift_wrong_parity,$(PYTHON) scripts/checks/scan_shift.py \
	  --netlist $(FAULTS_WORK)/wrong_parity/bf_slice.v --top bf_slice \
	  --chains $(FAULTS_WORK)/wrong_parity/scan_chains.txt --expect-chains 2 --clock clk \
	  --hold scan_en=1 --work $(FAULTS_WORK)/wrong_parity/sim)
	@$(PYTHON) tests/faults/small_scan.py $(FAULTS_WORK)/broken_link --fault broken_link --top
	$(call expect_fail,scan_shift_broken_link,$(PYTHON) scripts/checks/scan_shift.py \
	  --netlist $(FAULTS_WORK)/broken_link/bf_top.v --netlist $(FAULTS_WORK)/broken_link/bf_slice.v \
	  --top bf_top --chains $(FAULTS_WORK)/broken_link/top_scan_chains.txt \
	  --block-chains $(FAULTS_WORK)/broken_link/scan_chains.txt --block u_slice0=0 --block u_slice1=2 \
	  --expect-chains 5 --clock scan_clk --hold scan_en=1 --work $(FAULTS_WORK)/broken_link/sim)
	@mkdir -p $(FAULTS_WORK) && $(PYTHON) tests/faults/handoff_model.py $(word 2,$(HANDOFF_MODELS)) \
	  $(HANDOFF_NARROW_BUS) --fault narrow_bus
	$(call expect_fail,handoff_views_narrow_bus,$(call handoff_check,$(word 1,$(HANDOFF_MODELS)),$(HANDOFF_NARROW_BUS),$(word 3,$(HANDOFF_MODELS)),narrow_bus))
	@$(PYTHON) tests/faults/handoff_model.py $(word 1,$(HANDOFF_MODELS)) $(HANDOFF_SHIFTED_SETUP) --fault shifted_setup
	$(call expect_fail,port_paths_feedthrough,$(call port_paths,tests/faults/port_paths_feedthrough.v))
	$(call expect_fail,status_count_flag_idle,scripts/checks/status_count_proof.sh \
	  $(FAULTS_WORK)/status_count_flag_idle flag_idle)
	$(call expect_fail,handoff_views_shifted_setup,$(call handoff_check,$(HANDOFF_SHIFTED_SETUP),$(word 2,$(HANDOFF_MODELS)),$(word 3,$(HANDOFF_MODELS)),shifted_setup))
