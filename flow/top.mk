# ============================================================================
# top.mk : bf_top flow from RTL to the merged GDS
# ============================================================================

TOP          := bf_top
TOP_OUT      ?= $(BUILD)/bf_top
TOP_WORK     ?= $(WORK)/flow_top
TOP_STAMPS   := $(TOP_OUT)/stamps
TOP_LOGS     := $(TOP_OUT)/logs
TOP_REPORTS  := $(TOP_OUT)/reports

# The slices and the PLL are macros, so their RTL is not read here
TOP_RTL      ?= rtl/bf_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC      ?= constraints/bf_top.func.sdc
TOP_SHIFT_SDC ?= constraints/bf_top.shift.sdc

# Slice views from the slice back end (VIEWS_FROM). They must come from a
# stitched slice (scan.odb or later), because an unstitched one has no arc
# to scan_out and the global placement check then fails on those ports.
SLICE_VIEWS  ?= $(BUILD)/bf_slice/views
PLL_VIEWS    ?= views/fracn_pll
TOP_MACRO_LEFS := $(SLICE_VIEWS)/bf_slice.lef $(PLL_VIEWS)/fracn_pll.lef
TOP_MACRO_LIBS := $(SLICE_VIEWS)/bf_slice_ss.lib $(PLL_VIEWS)/fracn_pll_ss.lib

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

# Four threads for every tool of this level
TOP_THREADS         ?= 4

# Synthesis for the core_clk period (941.18 ps), with the slice's
# Kogge-Stone carry map and 450 ps logic target. The carry map alone did
# not keep the energy channel sums from rippling (about 920 ps of MAJ and
# AO221 chains in run t22): the sums are kept as modules in the RTL and
# mapped on their own for delay, to a 200 ps target in the mapper's model
# (see flow/scripts/synth.tcl).
TOP_PERIOD_PS       := 941
TOP_ADDER_MAP       := kogge-stone
TOP_LOGIC_PS        := 450
TOP_CARRY_PS        := 200
TOP_SLVT_MAX_PCT    := 35

# Floorplan. The outline follows the slice's size, see floorplan.tcl. The
# spine holds the top's logic, and the channels and the west margin take
# only a band of cells at the slice pins, PIN_BAND_UM beyond them, during
# placement.
TOP_CHANNEL_UM      := 12
TOP_WEST_MARGIN_UM  := 12
TOP_SOUTH_MARGIN_UM := 12
TOP_SPINE_UM        := 85
TOP_PLL_INSET_UM    := 10
TOP_RING_UM         := 10
TOP_COLUMN_UM       := 30
TOP_ROW_HALO_UM     := 1
TOP_TAP_DISTANCE_UM := 25
TOP_PIN_BAND_UM     := 4

# Routing on M1 to M7, with M8 and M9 for power (the specification's)
TOP_MIN_LAYER       := M1
TOP_MAX_LAYER       := M7

# Global placement. The top's logic fills a few percent of the free core,
# so the density only keeps each unit compact next to its pins.
TOP_PLACE_DENSITY   := 0.60

# Bus stages placed by design before global placement (bus_place.tcl):
# each stage of these chains in a block BUS_BLOCK_UM wide, filled to
# BUS_DENSITY, in the middle of the spine at the channel west of the slices
# that it feeds within BUS_TRACE_DEPTH combinational cells
TOP_BUS_STAGES      := u_scatter.g_bus u_wgt_dist.g_bus
TOP_BUS_TRACE_DEPTH := 3
TOP_BUS_BLOCK_UM    := 24
TOP_BUS_DENSITY     := 0.5
# Return lines placed by design with the bus stages (bus_place.tcl): the
# credit and done delay lines from the slices' east faces to the west end
TOP_RETURN_LINES    := u_scatter.g_credit u_wgt_dist.g_credit u_lyr_in.g_sym_done

# Scan: the top's own flops on scan_in[27:24] and scan_out[27:24]; pairs 0
# to 23 carry the slices' chains through the slice ports. Flops of the
# small cfg_clk and ref_clk trees close their chains, see scan_stitch.tcl.
TOP_SCAN_FIRST_CHAIN := 24
TOP_SCAN_CHAINS      := 4
TOP_SCAN_COLUMN_UM   := 5
TOP_SCAN_MAX_FLOPS   := 2400
TOP_SCAN_LAST_CLOCKS := cfg_clk ref_clk
TOP_SCAN_SYNC_FIRST  := *stage1*

# Each chain returns to the core tree for its last eight flops behind a
# lock-up latch, so that scan_out leaves at the core tree's phase
TOP_SCAN_TAIL_FLOPS  := 8
TOP_SCAN_LOCKUP_CELL := DLLx1_ASAP7_75t_R

# Clock tree. SLVT buffers on M6 wires for the trunk to the far slices,
# which must see the PLL pin within 370 ps at SS.
TOP_CLOCK_WIRE_LAYER := M6
TOP_CTS_ROOT_BUFFER  := BUFx24_ASAP7_75t_SL
TOP_CTS_BUFFERS      := BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL

# Tree: stock (the tree builder over every sink) or trunk (placed inverter
# trunk with taps at the slice pairs, records t07 to t09). The trunk's
# wire RC is set from the extraction (below). The
# trunk reaches the slice pins 50 to 170 ps sooner than the stock tree and
# leaves a sixth of its setup TNS (run t09).
TOP_TREE                    := trunk
TOP_TRUNK_BUFFER            := INVx13_ASAP7_75t_SL
TOP_TRUNK_STEP_UM           := 180
TOP_TRUNK_TAP_OFFSET_UM     := 6
# No non-default rule on the trunk: with one, the global routes' estimate
# cannot follow the extraction (see clock_trunk.tcl)
TOP_TRUNK_NDR_LAYERS        :=
# The trunk's first run north from the PLL keeps this far west of the
# PLL's ring: run t23's ran along the ring's edge, where the router found
# no room on M7 and took M3 for 112 um (3.7 kohm, 23 ps late at its end)
TOP_TRUNK_RING_CLEAR_UM     := 8
TOP_TRUNK_DELAY_BUFFER      := BUFx4_ASAP7_75t_L
TOP_TRUNK_DELAY_STAGES      := 2
# Delay stages of a chain stand this far apart along the spine (um), not
# on one spot (clock_trunk.tcl, trunk_spread)
TOP_TRUNK_DELAY_PITCH_UM    := 3
TOP_TRUNK_BALANCE_ROUNDS    := 3
TOP_TRUNK_GATE_STEP_PS      := 30
TOP_TRUNK_GATE_SPAN_UM      := 80
# The trunk's wire RC for the tree stage's estimate, from the extraction of
# run t23 (sign-off's rules, flow/scripts/trunk_rc.py): over the 22
# two-pin trunk nets of 40 um or more, 13 to 18 ohm/um of pin distance on
# the 46 to 150 um nets (11.87 ohm/um of M6 wire, whatever its width, and
# the via stacks and jogs), against the 5.93 ohm/um assumed before (half of
# M6 for double width). The capacitance is that of M6 and M7 signal wires
# in the same extraction (0.154 and 0.174 fF/um, layer_rc fit), since the
# trunk no longer has double spacing. With the old figures the tree stage
# read the slice pins at 382 to 394 ps and the extraction at 494 to 528 ps
# (runs/t23_top_route.rst, runs/t24_top_route.rst). Units: kohm/um, fF/um.
TOP_TRUNK_WIRE_RC           := 14.0e-3 1.65e-1
TOP_TRUNK_CLUSTER_SIZE      := 20
TOP_TRUNK_CLUSTER_DIAMETER_UM := 60
TOP_SLICE_BUDGET_PS  := 370

# Ports timed against the forwarded clocks, whose registers set the phase at
# which west_clk and east_clk leave
TOP_CORE_PORT_PATTERNS := lyr_* wgt_* lane*_t*

# Shift mode: the register and reference trees take scan_clk through a
# chain of delay cells at their muxes, so that their flops see it when the
# core tree's do (run t23: about 400 and 80 ps against 800 ps at SS)
TOP_SHIFT_TREE_MUXES   := u_core_clock_mux.u_mux u_cfg_clock_mux.u_mux u_ref_clock_mux.u_mux
TOP_SHIFT_DELAY_BUFFER := BUFx2_ASAP7_75t_L
TOP_SHIFT_DELAY_MAX    := 80

# A tree that misses the slice pins' insertion budget is a MISS line in the
# tree stage's report, and the build goes on to GDS and sign-off. 1 stops
# the stage there instead, for a trial of the tree alone.
TOP_CTS_BUDGET_STOP  ?= 0
TOP_SETUP_MARGIN_PS  := 5
TOP_HOLD_MARGIN_PS   := 15

# Routing on the top's layers; the clock keeps to M4 to M7. The stop
# limits are wider than the slice's while the top's known misses stand.
# The top's logic is sparse, and the slices' pins are reached only through
# the 12 um channels, so the layers keep more of their tracks than in the
# slice: a five-iteration trial global route of the clock tree database of
# run t09 left 13,571 overflow with these, against 49,260 with the slice's
# adjustments.
#
# The first pass (run t13) went on over 10,178 overflow and stopped
# detailed routing after eight passes, with the top's logic in the
# channels. With the logic in the spine (runs t14, t15) the global route
# must converge, which keeps the trunk's non-default rule, and setup, hold
# and electrical repair run on its parasitics (see route.tcl). Detailed
# routing stops after 30 passes, and markers
# that still stand go on to the final stage as a listed miss, to be mended
# by ECO on the routed database. Detailed routing runs at twelve threads,
# since its result depends on the thread count.
#
# Clock nets keep to M6 and M7. With M4 to M7 open the router put the trunk
# on M3 to M5 at single width (19 to 20 ohm/um extracted against the
# estimate's 5.93), and the slice pins came 200 ps later than the tree
# stage's estimate (run t15).
TOP_CLOCK_LAYERS     := M6-M7
TOP_GRT_ADJUSTMENTS  := M1 0.80 M2 0.30 M3 0.10 M4 0.10 M5 0.05 M6 0.05 M7 0.05
TOP_ROUTE_STOP_SETUP_PS ?= -30000
TOP_ROUTE_STOP_HOLD_PS  ?= -30000
TOP_GRT_REPAIR       ?= full
TOP_GRT_SETUP_ITERATIONS ?= 1000
TOP_GRT_HOLD_BUFFER  ?= BUFx2_ASAP7_75t_SL
TOP_GRT_HOLD_SETUP_SPARE_PS ?= 20
TOP_GRT_HOLD_ROUNDS  ?= 3
# Delay of one hold buffer at FF and at SS (ps; BUFx2 SLVT on t28's global
# routes: 8.7 to 8.8 and 16.2 to 21.6), by which the mend sizes each
# endpoint's chain, and the longest chain it puts in at once
TOP_GRT_HOLD_STEP_PS ?= 8.8 19.0
TOP_GRT_HOLD_CHAIN_MAX ?= 16
# repair_design on the global routes: slew margin in percent of the limit
# and the longest wire in um, 0 for none. Each repeater that the repair
# puts on a long wire has the global router route the dirty nets again,
# over the whole grid: a limit of 120 um (trial on t24's tree database)
# and a margin of 20% (run t25's first attempt) each held the repair in
# its first iteration for over 10 minutes; t24, without them, repaired
# 338 nets in one pass. The long nets' slews (run t24: 136 pins at SS on nets of
# 160 to 210 um that the estimate kept under the limit) are left to the
# ECO's driver sizing on the extraction.
TOP_GRT_SLEW_MARGIN_PCT ?= 0
TOP_GRT_MAX_WIRE_UM  ?= 0
# Rounds of clock balance on the global routes (clock_balance.tcl), each
# followed by an incremental global route; 0 leaves the tree stage's balance
TOP_GRT_BALANCE_ROUNDS ?= 2
# 1 lets those rounds and the ECO's balance move the register groups'
# stages too; 0 only reports the groups (global_route.tcl: on t25's
# placement their balance cost 47 ps of setup, runs t27 and t28)
TOP_BALANCE_GROUPS   ?= 0
# Layer and width (um) of the strips blocked inside each slice's west and
# east edges (route.tcl; runs t23, t24: a drop from M7 to M6 just inside
# slice 5's edge shorted a net to the slice's VSS strap)
TOP_SLICE_EDGE_KEEPOUT := M7 0.15
TOP_DRT_END_ITER     ?= 30
TOP_GRT_ITERATIONS   ?= 50
TOP_ROUTE_MAX_OVERFLOW ?= 0
TOP_ROUTE_MAX_MARKERS  ?= 1000000
TOP_ROUTE_THREADS    ?= 12
# The global route and its repairs repeat exactly at a fixed thread count;
# the detailed route may run wider than the global route that fed it
TOP_GROUTE_THREADS   ?= $(TOP_ROUTE_THREADS)
TOP_SPINE_BUFFER     := BUFx8_ASAP7_75t_SL

# ECO on the routed top (make top-eco), as the slice's: hold buffers where
# FF hold is under 5 ps and SS setup keeps 20 ps, slew drivers sized up
# against 300 ps, then a new detailed route.
TOP_ECO_HOLD_MARGIN_PS := 5
TOP_ECO_HOLD_BUFFER    := BUFx2_ASAP7_75t_SL
TOP_ECO_MEND_SETUP_PS  := 20
# Shift mode hold mend in the ECO (eco.tcl, shift_ends.tcl) and the
# longest chain it puts in at one endpoint: t30e's worst shift endpoints
# needed about 19 buffers at FF
TOP_ECO_SHIFT_HOLD      := 1
# Register clock pins over this slew at SS get a buffer beside them
# (eco.tcl; sign-off reads 60 ps at TT, which the wire-bound slews of
# t30e matched within 2.5 ps at SS), 0 for none
TOP_ECO_CLOCK_SLEW_PS   := 50
TOP_ECO_SHIFT_CHAIN_MAX := 24
TOP_ECO_SLEW_TARGET_PS := 300
TOP_ECO_BRANCH_UM      := 60
TOP_ECO_DRIVER_SETUP_PS := 25
TOP_ECO_DRIVER_BUFFER  := BUFx4f_ASAP7_75t_SL
TOP_ECO_CLEAR_ALL      ?= 1
# The ECO's first edit balances the clock groups and shift trees on the
# extraction (clock_balance.tcl); 0 leaves them as routed
TOP_ECO_BALANCE        ?= 1
# Port registers get delay stages at their clock pins in the ECO where
# that brings the larger of their SS and FF offsets from the port
# registers' mean down by over TOP_PORT_BALANCE_MIN_PS, at most
# TOP_PORT_STAGE_MAX a register (clock_balance.tcl)
TOP_ECO_PORT_BALANCE   ?= 1
# Clock nets over TOP_CLOCK_LEAF_SPAN_UM that drive buffers and registers
# both get a buffer ahead of each cluster of their registers (0: none),
# in the ECO (clock_balance.tcl)
TOP_CLOCK_LEAF_SPAN_UM    ?= 40
TOP_CLOCK_LEAF_CLUSTER_UM := 20
TOP_CLOCK_LEAF_BUFFER     := BUFx4f_ASAP7_75t_SL
TOP_PORT_BALANCE_MIN_PS := 10
TOP_PORT_STAGE_MAX     := 8
# Flavour swaps on the ECO's routed database (make top-vt, flow/top/vt.tcl):
# cells on setup paths under TOP_VT_SETUP_TARGET_PS at SS go one flavour
# faster where FF hold at their output keeps TOP_VT_HOLD_GUARD_PS, cells on
# hold paths under TOP_VT_HOLD_TARGET_PS at FF one slower where SS setup
# keeps TOP_VT_SETUP_GUARD_PS; SL cells stay under TOP_VT_SLVT_MAX_PCT of
# the top's cells (the specification allows 35%)
TOP_VT_SETUP_TARGET_PS := 10
TOP_VT_HOLD_TARGET_PS  := 5
TOP_VT_HOLD_GUARD_PS   := 10
TOP_VT_SETUP_GUARD_PS  := 20
TOP_VT_ROUNDS          := 4
TOP_VT_PATH_COUNT      := 5000
TOP_VT_SLVT_MAX_PCT    := 30
# The final stage reads the database of TOP_FINAL_FROM: vt, eco, or route
# where the routed top needs no ECO
TOP_FINAL_FROM         ?= vt

TOP_ENV = THREADS=$(TOP_THREADS) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  SRAM_LEFS="$(SRAM_LEFS)" SS_LIBS="$(SS_LIBS)" SRAM_LIBS="$(SRAM_LIBS)" \
  DONT_USE="$(DONT_USE)" SET_RC=$(SET_RC) MAKE_TRACKS=$(MAKE_TRACKS) \
  TAP_CELL=$(TAP_CELL) TIE_LO="$(TIE_LO)" TIE_HI="$(TIE_HI)" \
  TOP_MACRO_LEFS="$(TOP_MACRO_LEFS)" TOP_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
  MIN_ROUTING_LAYER=$(TOP_MIN_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_LAYER) \
  CHANNEL_UM=$(TOP_CHANNEL_UM) WEST_MARGIN_UM=$(TOP_WEST_MARGIN_UM) \
  SOUTH_MARGIN_UM=$(TOP_SOUTH_MARGIN_UM) SPINE_UM=$(TOP_SPINE_UM) \
  PLL_INSET_UM=$(TOP_PLL_INSET_UM) RING_UM=$(TOP_RING_UM) \
  COLUMN_UM=$(TOP_COLUMN_UM) ROW_HALO_UM=$(TOP_ROW_HALO_UM) \
  TAP_DISTANCE_UM=$(TOP_TAP_DISTANCE_UM) PIN_BAND_UM=$(TOP_PIN_BAND_UM) PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
  BUS_STAGES="$(TOP_BUS_STAGES)" BUS_TRACE_DEPTH=$(TOP_BUS_TRACE_DEPTH) BUS_BLOCK_UM=$(TOP_BUS_BLOCK_UM) \
  BUS_DENSITY=$(TOP_BUS_DENSITY) BUS_CHANNEL_UM=$(TOP_CHANNEL_UM) BUS_SLICE_MASTER=bf_slice \
  RETURN_LINES="$(TOP_RETURN_LINES)" \
  SDC=$(TOP_SDC) REPORTS=$(TOP_REPORTS) SCAN_ENABLE_PORT=scan_en

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

TOP_SYNTH_SETTINGS := TOP_PERIOD_PS TOP_ADDER_MAP TOP_LOGIC_PS TOP_CARRY_PS TOP_SLVT_MAX_PCT VT_FLAVOURS DONT_USE \
  KEEP_CELLS SS_LIBS DFF_LIB TOOL_VERSIONS
TOP_FP_SETTINGS    := TOP_CHANNEL_UM TOP_WEST_MARGIN_UM TOP_SOUTH_MARGIN_UM \
  TOP_SPINE_UM TOP_PLL_INSET_UM TOP_RING_UM TOP_COLUMN_UM TOP_ROW_HALO_UM \
  TOP_TAP_DISTANCE_UM TOP_PIN_BAND_UM TOP_MIN_LAYER TOP_MAX_LAYER TECH_LEF CELL_LEFS TAP_CELL
TOP_GPL_SETTINGS   := TOP_PLACE_DENSITY TOP_SDC TOP_RETURN_LINES TOP_BUS_STAGES TOP_BUS_TRACE_DEPTH TOP_BUS_BLOCK_UM TOP_BUS_DENSITY TOP_CHANNEL_UM
TOP_PLACE_SETTINGS := TIE_LO

TOP_FP_SCRIPTS     := flow/top/floorplan.tcl flow/top/pin_place.tcl flow/top/pdn.tcl flow/top/pll_straps.tcl
TOP_COMMON_FILES   := flow/top/load.tcl flow/lib/kit.tcl $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS)

$(eval $(call stamp_rule,$(TOP_STAMPS)/synth,$(TOP_RTL) $(TOP_MACRO_LIBS) flow/scripts/synth.tcl,$(TOP_SYNTH_SETTINGS),))
$(eval $(call stamp_rule,$(TOP_STAMPS)/floorplan,$(TOP_FP_SCRIPTS) $(TOP_COMMON_FILES),$(TOP_FP_SETTINGS),$(TOP_STAMPS)/synth))
$(eval $(call stamp_rule,$(TOP_STAMPS)/gpl,flow/top/global_place.tcl flow/top/bus_place.tcl flow/lib/checks.tcl $(TOP_COMMON_FILES) $(TOP_SDC),$(TOP_GPL_SETTINGS),$(TOP_STAMPS)/floorplan))
$(eval $(call stamp_rule,$(TOP_STAMPS)/place,flow/top/detail_place.tcl flow/lib/scan.tcl flow/lib/checks.tcl flow/lib/corners.tcl $(TOP_COMMON_FILES) $(TOP_SDC),$(TOP_PLACE_SETTINGS),$(TOP_STAMPS)/gpl))

# Back end. Repair and the reports see the slices' and the PLL's views at
# SS and FF.
TOP_SCAN_SETTINGS  := TOP_SCAN_FIRST_CHAIN TOP_SCAN_CHAINS TOP_SCAN_COLUMN_UM TOP_SCAN_MAX_FLOPS \
  TOP_SCAN_LAST_CLOCKS TOP_SCAN_SYNC_FIRST TOP_SCAN_TAIL_FLOPS TOP_SCAN_LOCKUP_CELL
TOP_CTS_SETTINGS   := TOP_TREE TOP_TRUNK_BUFFER TOP_TRUNK_STEP_UM TOP_TRUNK_TAP_OFFSET_UM \
  TOP_TRUNK_NDR_LAYERS TOP_TRUNK_RING_CLEAR_UM TOP_TRUNK_DELAY_BUFFER TOP_TRUNK_DELAY_STAGES TOP_TRUNK_DELAY_PITCH_UM TOP_CTS_BUDGET_STOP TOP_CORE_PORT_PATTERNS \
  TOP_TRUNK_BALANCE_ROUNDS TOP_TRUNK_GATE_STEP_PS TOP_TRUNK_GATE_SPAN_UM TOP_TRUNK_WIRE_RC TOP_TRUNK_CLUSTER_SIZE \
  TOP_TRUNK_CLUSTER_DIAMETER_UM TOP_CLOCK_WIRE_LAYER TOP_CTS_ROOT_BUFFER TOP_CTS_BUFFERS TOP_SLICE_BUDGET_PS \
  TOP_SETUP_MARGIN_PS TOP_HOLD_MARGIN_PS SS_LIBS FF_LIBS SRAM_LIBS
TOP_SHIFT_SETTINGS := $(TOP_CTS_SETTINGS) TOP_SHIFT_TREE_MUXES TOP_SHIFT_DELAY_BUFFER TOP_SHIFT_DELAY_MAX
TOP_GROUTE_SETTINGS := TOP_MIN_LAYER TOP_MAX_LAYER TOP_CLOCK_LAYERS TOP_GRT_ADJUSTMENTS TOP_GRT_REPAIR \
  TOP_SPINE_BUFFER TIE_LO TIE_HI TOP_GRT_ITERATIONS TOP_ROUTE_MAX_OVERFLOW \
  TOP_ROUTE_STOP_SETUP_PS TOP_ROUTE_STOP_HOLD_PS TOP_SETUP_MARGIN_PS TOP_HOLD_MARGIN_PS \
  TOP_GRT_SETUP_ITERATIONS TOP_GRT_HOLD_BUFFER TOP_GRT_HOLD_SETUP_SPARE_PS TOP_GRT_HOLD_ROUNDS TOP_GRT_HOLD_STEP_PS TOP_GRT_HOLD_CHAIN_MAX \
  TOP_GRT_SLEW_MARGIN_PCT TOP_GRT_MAX_WIRE_UM TOP_GRT_BALANCE_ROUNDS TOP_BALANCE_GROUPS TOP_TRUNK_DELAY_BUFFER TOP_TRUNK_DELAY_PITCH_UM \
  TOP_SHIFT_TREE_MUXES TOP_SHIFT_DELAY_BUFFER TOP_SHIFT_DELAY_MAX TOP_SLICE_EDGE_KEEPOUT TOP_GROUTE_THREADS
TOP_ROUTE_SETTINGS := TOP_MIN_LAYER TOP_MAX_LAYER TOP_CLOCK_LAYERS TOP_DRT_END_ITER TOP_ROUTE_MAX_MARKERS \
  TOP_ROUTE_THREADS
TOP_ECO_SETTINGS   := TOP_ECO_CLOCK_SLEW_PS TOP_ECO_SHIFT_HOLD TOP_ECO_SHIFT_CHAIN_MAX TOP_SHIFT_SDC TOP_GRT_HOLD_STEP_PS TOP_GRT_HOLD_CHAIN_MAX TOP_MIN_LAYER TOP_MAX_LAYER TOP_CLOCK_LAYERS TOP_GRT_ADJUSTMENTS TOP_DRT_END_ITER \
  TOP_ECO_HOLD_MARGIN_PS TOP_ECO_HOLD_BUFFER TOP_ECO_MEND_SETUP_PS TOP_ECO_SLEW_TARGET_PS TOP_ECO_BRANCH_UM TOP_ECO_DRIVER_SETUP_PS TOP_ECO_DRIVER_BUFFER \
  TOP_ECO_CLEAR_ALL TOP_ECO_BALANCE TOP_CLOCK_LEAF_SPAN_UM TOP_CLOCK_LEAF_CLUSTER_UM TOP_CLOCK_LEAF_BUFFER TOP_ECO_PORT_BALANCE TOP_PORT_BALANCE_MIN_PS TOP_PORT_STAGE_MAX TOP_BALANCE_GROUPS TOP_TRUNK_DELAY_BUFFER TOP_TRUNK_DELAY_PITCH_UM TOP_SHIFT_TREE_MUXES TOP_SHIFT_DELAY_BUFFER TOP_SHIFT_DELAY_MAX RCX_RULES
TOP_VT_SETTINGS    := TOP_VT_SETUP_TARGET_PS TOP_VT_HOLD_TARGET_PS TOP_VT_HOLD_GUARD_PS TOP_VT_SETUP_GUARD_PS \
  TOP_VT_ROUNDS TOP_VT_PATH_COUNT TOP_VT_SLVT_MAX_PCT RCX_RULES DONT_USE
TOP_FINAL_SETTINGS := FILL_CELLS CELL_GDS RCX_RULES TOP_SLICE_BUDGET_PS TOP_FINAL_FROM
TOP_FF_MACRO_LIBS  := $(SLICE_VIEWS)/bf_slice_ff.lib $(PLL_VIEWS)/fracn_pll_ff.lib
TOP_BACKEND_FILES  := flow/top/load.tcl flow/lib/kit.tcl flow/lib/corners.tcl flow/lib/checks.tcl \
  flow/lib/clock_tree.tcl $(TOP_MACRO_LIBS) $(TOP_FF_MACRO_LIBS) $(TOP_SDC)
TOP_SLICE_GDS      := $(BUILD)/bf_slice/final.gds

$(eval $(call stamp_rule,$(TOP_STAMPS)/scan,flow/slice/scan_stitch.tcl $(TOP_BACKEND_FILES),$(TOP_SCAN_SETTINGS),$(TOP_STAMPS)/place))
$(eval $(call stamp_rule,$(TOP_STAMPS)/tree,flow/top/cts.tcl flow/top/clock_trunk.tcl flow/lib/budget_gate.tcl $(TOP_BACKEND_FILES),$(TOP_CTS_SETTINGS),$(TOP_STAMPS)/scan))
$(eval $(call stamp_rule,$(TOP_STAMPS)/cts,flow/top/shift_hold.tcl $(TOP_SHIFT_SDC) $(TOP_BACKEND_FILES),$(TOP_SHIFT_SETTINGS),$(TOP_STAMPS)/tree))
$(eval $(call stamp_rule,$(TOP_STAMPS)/groute,flow/top/global_route.tcl flow/top/clock_trunk.tcl flow/top/clock_balance.tcl $(TOP_BACKEND_FILES),$(TOP_GROUTE_SETTINGS),$(TOP_STAMPS)/cts))
$(eval $(call stamp_rule,$(TOP_STAMPS)/route,flow/top/route.tcl flow/top/load.tcl flow/lib/kit.tcl,$(TOP_ROUTE_SETTINGS),$(TOP_STAMPS)/groute))
$(eval $(call stamp_rule,$(TOP_STAMPS)/eco,flow/top/eco.tcl flow/lib/extract.tcl flow/lib/eco_route.tcl flow/top/shift_ends.tcl $(TOP_SHIFT_SDC) flow/top/clock_trunk.tcl flow/top/clock_balance.tcl $(TOP_BACKEND_FILES),$(TOP_ECO_SETTINGS),$(TOP_STAMPS)/route))
$(eval $(call stamp_rule,$(TOP_STAMPS)/vt,flow/top/vt.tcl flow/lib/vt_swap.tcl flow/lib/extract.tcl $(TOP_BACKEND_FILES),$(TOP_VT_SETTINGS),$(TOP_STAMPS)/eco))
$(eval $(call stamp_rule,$(TOP_STAMPS)/final,flow/top/final.tcl $(TOP_BACKEND_FILES) $(TOP_SLICE_GDS) flow/scripts/layout_image.py,$(TOP_FINAL_SETTINGS),$(TOP_STAMPS)/$(TOP_FINAL_FROM)))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

TOP_OPENROAD = $(TOP_ENV) $(NICE) $(OPENROAD) -threads $(TOP_THREADS) -no_init -no_splash -exit

# top_run LOG, COMMAND: keeps the whole log, shows its end on failure and
# adds the stage's run time to times.txt
define top_run
@mkdir -p $(dir $(1)) $(TOP_REPORTS)
@echo "$(notdir $(basename $(1))): log in $(1)"
@start=$$(date +%s); ( $(2) ) > $(1) 2>&1 || { tail -40 $(1); echo "FAILED: see $(1)"; exit 1; }; \
  echo "$(notdir $(basename $(1))): $$(( $$(date +%s) - start )) s" | tee -a $(TOP_LOGS)/times.txt
endef

# The shared synthesis script takes each macro's module from its Liberty
# file, which it reads as a black box
TOP_SYNTH_ENV = THREADS=$(TOP_THREADS) SYNTH_TOP=$(TOP) SYNTH_PERIOD_PS=$(TOP_PERIOD_PS) \
  SYNTH_ADDER_MAP=$(TOP_ADDER_MAP) SYNTH_LOGIC_PS=$(TOP_LOGIC_PS) SYNTH_CARRY_PS=$(TOP_CARRY_PS) \
  SYNTH_SLVT_MAX_PCT=$(TOP_SLVT_MAX_PCT) SYNTH_LIBS="$(SS_LIBS)" \
  SYNTH_DFF_LIB=$(DFF_LIB) SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_KEEP_CELLS="$(KEEP_CELLS)" \
  SYNTH_TIE_HI="$(TIE_HI)" SYNTH_TIE_LO="$(TIE_LO)" \
  SYNTH_BUFFER="BUFx2_ASAP7_75t_$(VT_PRIMARY) A Y"

$(TOP_OUT)/synth.v: $(TOP_STAMPS)/synth
	$(call top_run,$(TOP_LOGS)/synth.log,$(TOP_SYNTH_ENV) SYNTH_RTL="$(TOP_RTL)" \
	  SYNTH_NETLIST=$@.tmp SYNTH_REPORT=$(TOP_OUT)/synth_stat.txt \
	  $(NICE) $(YOSYS) -c flow/scripts/synth.tcl)
	@mv -f $@.tmp $@
	@tail -8 $(TOP_OUT)/synth_stat.txt

$(TOP_OUT)/floorplan.odb: $(TOP_STAMPS)/floorplan | $(TOP_OUT)/synth.v
	$(call top_run,$(TOP_LOGS)/1_floorplan.log,NETLIST=$(TOP_OUT)/synth.v \
	  STAGE_OUT=$(TOP_OUT)/stages/1_floorplan.odb $(TOP_OPENROAD) flow/top/floorplan.tcl)
	$(call top_run,$(TOP_LOGS)/2_pin_place.log,STAGE_IN=$(TOP_OUT)/stages/1_floorplan.odb \
	  STAGE_OUT=$(TOP_OUT)/stages/2_pin_place.odb $(TOP_OPENROAD) flow/top/pin_place.tcl)
	$(call top_run,$(TOP_LOGS)/3_pdn.log,STAGE_IN=$(TOP_OUT)/stages/2_pin_place.odb \
	  STAGE_OUT=$@ $(TOP_OPENROAD) flow/top/pdn.tcl)

$(TOP_OUT)/gpl.odb: $(TOP_STAMPS)/gpl | $(TOP_OUT)/floorplan.odb
	$(call top_run,$(TOP_LOGS)/4_global_place.log,STAGE_IN=$(TOP_OUT)/floorplan.odb \
	  STAGE_OUT=$(TOP_OUT)/stages/4_global_place.odb $(TOP_OPENROAD) flow/top/global_place.tcl)
	@cp -f $(TOP_OUT)/stages/4_global_place.odb $@

$(TOP_OUT)/place.odb: $(TOP_STAMPS)/place | $(TOP_OUT)/gpl.odb
	$(call top_run,$(TOP_LOGS)/5_detail_place.log,STAGE_IN=$(TOP_OUT)/gpl.odb \
	  STAGE_OUT=$@ $(TOP_OPENROAD) flow/top/detail_place.tcl)
	@grep -E "^(wns|tns|worst slack)" $(TOP_REPORTS)/place_timing.rpt || true

# Congestion of a global route on the placed design, and its picture
$(TOP_REPORTS)/place_congestion.rpt: $(TOP_OUT)/place.odb flow/top/congestion.tcl
	$(call top_run,$(TOP_LOGS)/6_congestion.log,STAGE_IN=$(TOP_OUT)/place.odb \
	  $(TOP_OPENROAD) flow/top/congestion.tcl)

$(TOP_REPORTS)/place.png: $(TOP_OUT)/place.odb flow/top/image.tcl
	$(call top_run,$(TOP_LOGS)/image.log,STAGE_IN=$(TOP_OUT)/place.odb IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen $(NICE) $(OPENROAD) -no_init -no_splash -exit flow/top/image.tcl)

# ----------------------------------------------------------------------------
# Back-end stages
# ----------------------------------------------------------------------------

# Every back-end stage loads SS and FF, each with its macro views
TOP_CORNER_ENV = $(TOP_ENV) SS_LIBS="$(SS_LIBS) $(TOP_MACRO_LIBS)" FF_LIBS="$(FF_LIBS) $(TOP_FF_MACRO_LIBS)"
TOP_BACKEND = $(TOP_CORNER_ENV) $(NICE) $(OPENROAD) -threads $(TOP_THREADS) -no_init -no_splash -exit

$(TOP_OUT)/scan.odb: $(TOP_STAMPS)/scan | $(TOP_OUT)/place.odb
	$(call top_run,$(TOP_LOGS)/7_scan_stitch.log,STAGE_IN=$(TOP_OUT)/place.odb STAGE_OUT=$@ \
	  SCAN_REPORT=$(TOP_REPORTS)/scan_chains.txt SCAN_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	  SCAN_FIRST_CHAIN=$(TOP_SCAN_FIRST_CHAIN) SCAN_CHAINS=$(TOP_SCAN_CHAINS) \
	  SCAN_COLUMN_UM=$(TOP_SCAN_COLUMN_UM) SCAN_MAX_FLOPS=$(TOP_SCAN_MAX_FLOPS) \
	  SCAN_LAST_CLOCKS="$(TOP_SCAN_LAST_CLOCKS)" SCAN_SYNC_FIRST_STAGE="$(TOP_SCAN_SYNC_FIRST)" \
	  SCAN_TAIL_FLOPS=$(TOP_SCAN_TAIL_FLOPS) SCAN_LOCKUP_CELL=$(TOP_SCAN_LOCKUP_CELL) \
	  $(TOP_OPENROAD) flow/slice/scan_stitch.tcl)
	@grep -E "^(PASS|FAIL|scan_stitch: chain)" $(TOP_LOGS)/7_scan_stitch.log

TOP_TREE_ENV = CLOCK_WIRE_LAYER=$(TOP_CLOCK_WIRE_LAYER) CTS_ROOT_BUFFER=$(TOP_CTS_ROOT_BUFFER) \
  CTS_BUFFERS="$(TOP_CTS_BUFFERS)" SLICE_BUDGET_PS=$(TOP_SLICE_BUDGET_PS) \
  SETUP_MARGIN_PS=$(TOP_SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(TOP_HOLD_MARGIN_PS) TREE=$(TOP_TREE) \
  $(if $(filter trunk,$(TOP_TREE)),CTS_CLUSTER_SIZE=$(TOP_TRUNK_CLUSTER_SIZE) \
    CTS_CLUSTER_DIAMETER_UM=$(TOP_TRUNK_CLUSTER_DIAMETER_UM),CTS_CLUSTER_SIZE= CTS_CLUSTER_DIAMETER_UM=) \
  TRUNK_BUFFER=$(TOP_TRUNK_BUFFER) TRUNK_STEP_UM=$(TOP_TRUNK_STEP_UM) \
  TRUNK_TAP_OFFSET_UM=$(TOP_TRUNK_TAP_OFFSET_UM) TRUNK_NDR_LAYERS="$(TOP_TRUNK_NDR_LAYERS)" TRUNK_RING_CLEAR_UM=$(TOP_TRUNK_RING_CLEAR_UM) \
  TRUNK_DELAY_BUFFER=$(TOP_TRUNK_DELAY_BUFFER) TRUNK_DELAY_STAGES=$(TOP_TRUNK_DELAY_STAGES) TRUNK_DELAY_PITCH_UM=$(TOP_TRUNK_DELAY_PITCH_UM) \
  SLICE_SS_LIB=$(SLICE_VIEWS)/bf_slice_ss.lib SLICE_FF_LIB=$(SLICE_VIEWS)/bf_slice_ff.lib CLOCK_PORT_SLICE=clk \
  CTS_BUDGET_STOP=$(TOP_CTS_BUDGET_STOP) CORE_PORT_PATTERNS="$(TOP_CORE_PORT_PATTERNS)" TRUNK_BALANCE_ROUNDS=$(TOP_TRUNK_BALANCE_ROUNDS) \
  TRUNK_GATE_STEP_PS=$(TOP_TRUNK_GATE_STEP_PS) TRUNK_GATE_SPAN_UM=$(TOP_TRUNK_GATE_SPAN_UM) TRUNK_WIRE_RC="$(TOP_TRUNK_WIRE_RC)" \
  RING_UM=$(TOP_RING_UM) SHIFT_TREE_MUXES="$(TOP_SHIFT_TREE_MUXES)" SHIFT_DELAY_BUFFER=$(TOP_SHIFT_DELAY_BUFFER) \
  SHIFT_DELAY_MAX=$(TOP_SHIFT_DELAY_MAX) SHIFT_CLOCK_PORT=scan_clk

# The tree stage repairs the functional mode, and a second session then
# balances the trees in shift mode and repairs hold there against setup in
# both; each has its own stamp, so that a change to the second does not
# build the trees again
$(TOP_WORK)/cts_func.odb: $(TOP_STAMPS)/tree | $(TOP_OUT)/scan.odb
	$(call top_run,$(TOP_LOGS)/8_cts.log,STAGE_IN=$(TOP_OUT)/scan.odb STAGE_OUT=$@ \
	  REPORT=$(TOP_REPORTS)/cts.rpt $(TOP_TREE_ENV) $(TOP_BACKEND) flow/top/cts.tcl)
	@grep -E "^(tree|cts|block) " $(TOP_REPORTS)/cts.rpt

$(TOP_OUT)/cts.odb: $(TOP_STAMPS)/cts | $(TOP_WORK)/cts_func.odb
	$(call top_run,$(TOP_LOGS)/8_shift_hold.log,STAGE_IN=$(TOP_WORK)/cts_func.odb STAGE_OUT=$@ \
	  REPORT=$(TOP_REPORTS)/shift_hold.rpt SHIFT_SDC=$(TOP_SHIFT_SDC) $(TOP_TREE_ENV) \
	  $(TOP_BACKEND) flow/top/shift_hold.tcl)
	@grep -E "^shift_" $(TOP_REPORTS)/shift_hold.rpt

$(TOP_OUT)/groute.odb: $(TOP_STAMPS)/groute | $(TOP_OUT)/cts.odb
	$(call top_run,$(TOP_LOGS)/9_global_route.log,STAGE_IN=$(TOP_OUT)/cts.odb STAGE_OUT=$@ \
	  REPORT=$(TOP_REPORTS)/groute.rpt ROUTE_WORK=$(TOP_WORK)/route $(TOP_TREE_ENV) \
	  SIGNAL_LAYERS=$(TOP_MIN_LAYER)-$(TOP_MAX_LAYER) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	  GRT_ADJUSTMENTS="$(TOP_GRT_ADJUSTMENTS)" ROUTE_STOP_SETUP_PS=$(TOP_ROUTE_STOP_SETUP_PS) \
	  ROUTE_STOP_HOLD_PS=$(TOP_ROUTE_STOP_HOLD_PS) GRT_REPAIR=$(TOP_GRT_REPAIR) \
	  GRT_SETUP_ITERATIONS=$(TOP_GRT_SETUP_ITERATIONS) HOLD_BUFFER=$(TOP_GRT_HOLD_BUFFER) \
	  HOLD_SETUP_SPARE_PS=$(TOP_GRT_HOLD_SETUP_SPARE_PS) HOLD_ROUNDS=$(TOP_GRT_HOLD_ROUNDS) \
	  HOLD_BUFFER_STEP_PS="$(TOP_GRT_HOLD_STEP_PS)" HOLD_CHAIN_MAX=$(TOP_GRT_HOLD_CHAIN_MAX) \
	  SPINE_BUFFER=$(TOP_SPINE_BUFFER) GRT_ITERATIONS=$(TOP_GRT_ITERATIONS) \
	  ROUTE_MAX_OVERFLOW=$(TOP_ROUTE_MAX_OVERFLOW) \
	  GRT_SLEW_MARGIN_PCT=$(TOP_GRT_SLEW_MARGIN_PCT) GRT_MAX_WIRE_UM=$(TOP_GRT_MAX_WIRE_UM) \
	  GRT_BALANCE_ROUNDS=$(TOP_GRT_BALANCE_ROUNDS) BALANCE_GROUPS=$(TOP_BALANCE_GROUPS) SCAN_MODE_PORT=scan_mode \
	  SLICE_EDGE_KEEPOUT="$(TOP_SLICE_EDGE_KEEPOUT)" \
	  $(subst -threads $(TOP_THREADS),-threads $(TOP_GROUTE_THREADS),$(TOP_BACKEND)) flow/top/global_route.tcl)

# Detailed routing from the global route's database. It needs no timing
# views and takes about 20 GB at twelve threads.
$(TOP_OUT)/route.odb: $(TOP_STAMPS)/route | $(TOP_OUT)/groute.odb
	$(call top_run,$(TOP_LOGS)/10_route.log,STAGE_IN=$(TOP_OUT)/groute.odb STAGE_OUT=$@ \
	  REPORT=$(TOP_REPORTS)/route.rpt ROUTE_WORK=$(TOP_WORK)/route \
	  SIGNAL_LAYERS=$(TOP_MIN_LAYER)-$(TOP_MAX_LAYER) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	  DRT_END_ITER=$(TOP_DRT_END_ITER) ROUTE_MAX_MARKERS=$(TOP_ROUTE_MAX_MARKERS) \
	  $(subst -threads $(TOP_THREADS),-threads $(TOP_ROUTE_THREADS),$(TOP_BACKEND)) flow/top/route.tcl)
	@grep -E "^route " $(TOP_REPORTS)/route.rpt

$(TOP_OUT)/eco.odb: $(TOP_STAMPS)/eco | $(TOP_OUT)/route.odb
	$(call top_run,$(TOP_LOGS)/11_eco.log,STAGE_IN=$(TOP_OUT)/route.odb STAGE_OUT=$@ \
	  REPORT=$(TOP_REPORTS)/eco.rpt ROUTE_WORK=$(TOP_WORK)/eco $(TOP_TREE_ENV) \
	  SIGNAL_LAYERS=$(TOP_MIN_LAYER)-$(TOP_MAX_LAYER) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	  GRT_ADJUSTMENTS="$(TOP_GRT_ADJUSTMENTS)" DRT_END_ITER=$(TOP_DRT_END_ITER) RCX_RULES=$(RCX_RULES) \
	  ECO_HOLD_MARGIN_PS=$(TOP_ECO_HOLD_MARGIN_PS) ECO_HOLD_BUFFER=$(TOP_ECO_HOLD_BUFFER) \
	  HOLD_BUFFER_STEP_PS="$(TOP_GRT_HOLD_STEP_PS)" HOLD_CHAIN_MAX=$(TOP_GRT_HOLD_CHAIN_MAX) \
	  ECO_CLOCK_SLEW_PS=$(TOP_ECO_CLOCK_SLEW_PS) ECO_SHIFT_HOLD=$(TOP_ECO_SHIFT_HOLD) ECO_SHIFT_CHAIN_MAX=$(TOP_ECO_SHIFT_CHAIN_MAX) SHIFT_SDC=$(TOP_SHIFT_SDC) \
	  ECO_MEND_SETUP_PS=$(TOP_ECO_MEND_SETUP_PS) ECO_SLEW_TARGET_PS=$(TOP_ECO_SLEW_TARGET_PS) \
	  ECO_BRANCH_UM=$(TOP_ECO_BRANCH_UM) ECO_DRIVER_SETUP_PS=$(TOP_ECO_DRIVER_SETUP_PS) ECO_DRIVER_BUFFER=$(TOP_ECO_DRIVER_BUFFER) ECO_CLEAR_ALL=$(TOP_ECO_CLEAR_ALL) \
	  ECO_BALANCE=$(TOP_ECO_BALANCE) BALANCE_GROUPS=$(TOP_BALANCE_GROUPS) ECO_PORT_BALANCE=$(TOP_ECO_PORT_BALANCE) \
	  CLOCK_LEAF_SPAN_UM=$(TOP_CLOCK_LEAF_SPAN_UM) CLOCK_LEAF_CLUSTER_UM=$(TOP_CLOCK_LEAF_CLUSTER_UM) CLOCK_LEAF_BUFFER=$(TOP_CLOCK_LEAF_BUFFER) \
	  PORT_BALANCE_MIN_PS=$(TOP_PORT_BALANCE_MIN_PS) PORT_STAGE_MAX=$(TOP_PORT_STAGE_MAX) SCAN_MODE_PORT=scan_mode \
	  $(subst -threads $(TOP_THREADS),-threads $(TOP_ROUTE_THREADS),$(TOP_BACKEND)) flow/top/eco.tcl)
	@grep -E "^eco" $(TOP_REPORTS)/eco.rpt

# Flavour swaps only: no cell moves and no wire changes
$(TOP_OUT)/vt.odb: $(TOP_STAMPS)/vt | $(TOP_OUT)/eco.odb
	$(call top_run,$(TOP_LOGS)/11_vt.log,STAGE_IN=$(TOP_OUT)/eco.odb STAGE_OUT=$@ \
	  REPORT=$(TOP_REPORTS)/vt.rpt ROUTE_WORK=$(TOP_WORK)/vt RCX_RULES=$(RCX_RULES) \
	  VT_SETUP_TARGET_PS=$(TOP_VT_SETUP_TARGET_PS) VT_HOLD_TARGET_PS=$(TOP_VT_HOLD_TARGET_PS) \
	  VT_HOLD_GUARD_PS=$(TOP_VT_HOLD_GUARD_PS) VT_SETUP_GUARD_PS=$(TOP_VT_SETUP_GUARD_PS) \
	  VT_ROUNDS=$(TOP_VT_ROUNDS) VT_PATH_COUNT=$(TOP_VT_PATH_COUNT) VT_SLVT_MAX_PCT=$(TOP_VT_SLVT_MAX_PCT) \
	  $(TOP_BACKEND) flow/top/vt.tcl)
	@grep -E "^vt" $(TOP_REPORTS)/vt.rpt

# The slices' GDS is merged by cell name. The fakeram macros and the PLL
# have no layout, so they are allowed to stay empty.
TOP_LYT := $(TOP_WORK)/klayout/bf_top.lyt

$(TOP_OUT)/final.odb: $(TOP_STAMPS)/final | $(TOP_OUT)/$(TOP_FINAL_FROM).odb
	$(call top_run,$(TOP_LOGS)/12_final.log,STAGE_IN=$(TOP_OUT)/$(TOP_FINAL_FROM).odb \
	  STAGE_OUT=$(TOP_OUT)/final.odb.new DEF_OUT=$(TOP_OUT)/final.def VERILOG_OUT=$(TOP_OUT)/final.v \
	  REPORT=$(TOP_REPORTS)/final.rpt ROUTE_WORK=$(TOP_WORK)/route FILL_CELLS="$(FILL_CELLS)" \
	  RCX_RULES=$(RCX_RULES) $(TOP_TREE_ENV) $(TOP_BACKEND) flow/top/final.tcl)
	@mkdir -p $(dir $(TOP_LYT))
	$(call top_run,$(TOP_LOGS)/13_gds.log,$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(TOP_LYT) \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TOP_MACRO_LEFS) --reference-dir $(TOP_OUT) && \
	  lefs=$$(grep -o '<lef-files>[^<]*' $(TOP_LYT) | sed 's|<lef-files>||') && [ -n "$$lefs" ] && \
	  for lef in $$lefs; do [ -f $(TOP_OUT)/$$lef ] || { echo "no LEF $$lef from $(TOP_OUT)"; exit 1; }; done && \
	  GDS_ALLOW_EMPTY='fake.*|fracn_pll' $(NICE) klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(TOP_OUT)/final.def -rd in_files="$(CELL_GDS) $(TOP_SLICE_GDS)" -rd seal_file="" \
	  -rd out_file=$(TOP_OUT)/final.gds -rd tech_file=$(TOP_LYT) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py)
	@grep -iE "^\[ERROR\]|^warning:.*(via|lef|macro)" $(TOP_LOGS)/13_gds.log; status=$$?; \
	  [ $$status -eq 1 ] || { echo "FAILED: GDS merge, see $(TOP_LOGS)/13_gds.log"; exit 1; }
	$(call top_run,$(TOP_LOGS)/14_image.log,$(NICE) $(PYTHON) flow/scripts/layout_image.py \
	  $(TOP_OUT)/final.def $(TOP_REPORTS)/route.png $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TOP_MACRO_LEFS) && \
	  test $$(stat -c %s $(TOP_REPORTS)/route.png) -lt $(IMAGE_MAX_BYTES))
	@mv -f $(TOP_OUT)/final.odb.new $@

# The register groups' offsets and worst slacks on the global routes
# (group_slack.tcl), a report. The database is no prerequisite, so that the
# target never starts the top's stages.
$(TOP_REPORTS)/group_slack.txt: flow/top/group_slack.tcl FORCE
	@test -f $(TOP_OUT)/groute.odb || { echo "FAILED: no database $(TOP_OUT)/groute.odb"; exit 1; }
	$(call top_run,$(TOP_LOGS)/group_slack.log,STAGE_IN=$(TOP_OUT)/groute.odb REPORT=$@ \
	  $(TOP_TREE_ENV) SCAN_MODE_PORT=scan_mode $(TOP_BACKEND) flow/top/group_slack.tcl)
	@cat $@

# ----------------------------------------------------------------------------
# Power sources
# ----------------------------------------------------------------------------

# The bump feed points in the top's sign-off configuration come from the
# power grid of the floorplan database. The database is not a prerequisite,
# so that these targets never start the top's stages.
TOP_SOURCES_DB    ?= $(TOP_OUT)/floorplan.odb
TOP_SOURCES_TOML  ?= signoff/bf_top.toml
SLICE_SOURCES_TOML ?= signoff/bf_slice.toml
TOP_SOURCES_WORK  := $(WORK)/sources
TOP_SOURCES_OUT   := $(TOP_SOURCES_WORK)/power_sources.toml
SLICE_SOURCES_OUT := $(TOP_SOURCES_WORK)/slice_sources.toml
TOP_SOURCES_BEGIN := \# BEGIN generated power sources
TOP_SOURCES_END   := \# END generated power sources

define top_power_sources
@test -f $(TOP_SOURCES_DB) || { echo "FAILED: no database $(TOP_SOURCES_DB)"; exit 1; }
@mkdir -p $(TOP_SOURCES_WORK)
@rm -f $(TOP_SOURCES_OUT) $(SLICE_SOURCES_OUT)
@STAGE_IN=$(TOP_SOURCES_DB) SOURCES_OUT=$(TOP_SOURCES_OUT) SLICE_SOURCES_OUT=$(SLICE_SOURCES_OUT) \
  $(NICE) $(OPENROAD) -threads 1 \
  -no_init -no_splash -exit flow/top/power_sources.tcl > $(TOP_SOURCES_WORK)/power_sources.log 2>&1 && \
  test -s $(TOP_SOURCES_OUT) && test -s $(SLICE_SOURCES_OUT) || \
  { tail -20 $(TOP_SOURCES_WORK)/power_sources.log; echo "FAILED: see $(TOP_SOURCES_WORK)/power_sources.log"; exit 1; }
@grep "^power_sources:" $(TOP_SOURCES_WORK)/power_sources.log
endef

# splice_sources BLOCK, TOML: the block between the markers is replaced,
# and the result must validate before it is written back
define splice_sources
@awk -v block=$(1) -v begin='$(TOP_SOURCES_BEGIN)' -v end='$(TOP_SOURCES_END)' ' \
  $$$$0 == end { if (!inside) bad = 1; inside = 0; ends++ } \
  !inside { print } \
  $$$$0 == begin { if (begins++) bad = 1; inside = 1; while ((getline line < block) > 0) print line } \
  END { if (bad || begins != 1 || ends != 1) exit 1 }' \
  $(2) > $(TOP_SOURCES_WORK)/spliced.toml || \
  { echo "FAILED: $(2) needs exactly one pair of power sources markers"; exit 1; }
@$(SIGNOFF) validate $(TOP_SOURCES_WORK)/spliced.toml
@cat $(TOP_SOURCES_WORK)/spliced.toml > $(2)
@echo "power sources written into $(2)"
endef

# compare_sources BLOCK, TOML
define compare_sources
@awk -v begin='$(TOP_SOURCES_BEGIN)' -v end='$(TOP_SOURCES_END)' ' \
  $$$$0 == end { if (!inside) bad = 1; inside = 0; ends++ } \
  inside { print } \
  $$$$0 == begin { if (begins++) bad = 1; inside = 1 } \
  END { if (bad || begins != 1 || ends != 1) exit 1 }' \
  $(2) > $(TOP_SOURCES_WORK)/committed.toml || \
  { echo "FAILED: $(2) needs exactly one pair of power sources markers"; exit 1; }
@diff -u $(TOP_SOURCES_WORK)/committed.toml $(1) > $(TOP_SOURCES_WORK)/sources.diff || \
  { head -40 $(TOP_SOURCES_WORK)/sources.diff; \
    echo "CHECK FAIL: power sources in $(2) differ from the generator, run make top-power-sources"; exit 1; }
@echo "PASS: power sources in $(2) match the generator"
endef

top-power-sources:
	$(top_power_sources)
	$(call splice_sources,$(TOP_SOURCES_OUT),$(TOP_SOURCES_TOML))
	$(call splice_sources,$(SLICE_SOURCES_OUT),$(SLICE_SOURCES_TOML))

top-power-sources-check:
	$(top_power_sources)
	$(call compare_sources,$(TOP_SOURCES_OUT),$(TOP_SOURCES_TOML))
	$(call compare_sources,$(SLICE_SOURCES_OUT),$(SLICE_SOURCES_TOML))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-gpl top-place top-congestion top-image top-clean-stamps
.PHONY: top-scan top-cts top-groute top-group-slack top-route top-eco top-vt top-final
.PHONY: top-power-sources top-power-sources-check

top-scan: $(TOP_OUT)/scan.odb
top-cts: $(TOP_OUT)/cts.odb
top-groute: $(TOP_OUT)/groute.odb
top-group-slack: $(TOP_REPORTS)/group_slack.txt
top-route: $(TOP_OUT)/route.odb
top-eco: $(TOP_OUT)/eco.odb
top-vt: $(TOP_OUT)/vt.odb
top-final: $(TOP_OUT)/final.odb

top-synth: $(TOP_OUT)/synth.v
top-floorplan: $(TOP_OUT)/floorplan.odb
top-gpl: $(TOP_OUT)/gpl.odb
top-place: $(TOP_OUT)/place.odb
top-congestion: $(TOP_REPORTS)/place_congestion.rpt
top-image: $(TOP_REPORTS)/place.png

top-clean-stamps:
	rm -rf $(TOP_STAMPS)
