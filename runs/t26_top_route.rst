=====================================================================
Run t26: t25 routed on the split route stages, its sign-off and ECO
=====================================================================

Run t26 takes run t25's tree database (r17's slice views, flow of
commit 3fbad7f up to the tree stage) through the route stage split in
two (commit bd29164: ``global_route.tcl`` writes ``groute.odb`` with the
guides, ``route.tcl`` routes in detail from it), then the final stage
from the detailed route. t25's own detailed route had been stopped with
its session. Threads: twelve for both route stages, eight for the final
stage. Beside the final stage, the ECO (``make top-eco``) ran on the
routed database as run t26e.

Global route stage
==================

At twelve threads the stage repeats t25's figures to the tenth of a ps
(``runs/t25_top_route.rst``)::

   repaired SS  setup  wns   -107.8 ps  tns    -6846.1 ps
   repaired SS  hold   wns    -21.9 ps  tns     -839.2 ps
   repaired FF  setup  wns     43.8 ps  tns        0.0 ps
   repaired FF  hold   wns   -136.2 ps  tns   -12203.3 ps
   repaired cells 65655  cell area 9294.0 um2

It took 6,991 s, of which setup repair about 40 and the hold mend about
70 minutes.

Detailed route
==============

0 markers after 18 iterations (2,200 s). The M7 strips blocked inside
each slice's west and east edges took away t23's and t24's one marker,
the drop onto slice 5's VSS strap; sign-off's lvs on this layout is
below.

Final stage (extraction)
========================

::

   final    SS  setup  wns   -217.9 ps  tns   -24321.8 ps
   final    SS  hold   wns    -23.5 ps  tns     -204.7 ps
   final    FF  setup  wns     66.6 ps  tns        0.0 ps
   final    FF  hold   wns    -87.5 ps  tns    -8455.7 ps
   final    insertion at 8 block pins  min 548.4  mean 570.0  max 587.9 ps  spread 39.5 ps  budget 370 ps  FAIL
   final    insertion at 8570 flops  min 784.5  mean 834.2  max 896.7 ps  spread 112.2 ps

The global routes read the slice pins 6.4% late in the mean (606.2
against 570.0 ps) and the flops' spread 141.4 ps against 112.2 ps
extracted (t24: 215 ps extracted).

Sign-off's partial run
======================

``signoff run signoff/bf_top.toml -j 4 --only
parasitics,slack,clocks,electrical,crossings``, signoff 1.6d, on a
checkout whose sign-off configuration and constraints equal commit
9272bb4, with ``build/bf_top`` holding t26 and ``build/bf_slice`` r17::

   PASS  crossings    12 of 12 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        21 of 30 items passed
         setup/func/SS  -217.9 ps  u_scatter.g_bus[4] stage flop q[26] to u_slice7/grid_data[26]; 363 of 20117 endpoints
         setup/func/TT    -3.3 ps  one endpoint (u_scatter bus stage 3 to u_slice6/grid_addr[7])
         setup/shift/SS  -21.8 ps  rst_n to u_pll_ctl.u_core_reset_sync.stage1
         hold/func/FF    -87.4 ps  u_reg_port.u_config_shadow.q[134] to u_reg_port.gain_q[6][0]/SI; 411 of 19912
         hold/func/TT    -46.7 ps  the same path; 123 endpoints
         hold/func/SS    -23.5 ps  u_lyr_in sym_done return stage to a lane 7 skid flop's SI; 49 endpoints
         hold/shift/FF  -178.4 ps  u_reg_port.u_config_shadow.q[68] to u_reg_port.u_config_core.q[68]/D; 704 endpoints
         hold/shift/TT  -122.9 ps  the same path; 442 endpoints
         hold/shift/SS  -202.1 ps  u_reg_port.u_status_shadow.q[96] to u_reg_port.u_mirror.q[96]/D; 300 endpoints
   OPEN  clocks       8 of 13 items passed
         port_skew/func/SS/core_clk   60.0 ps against 47.1 ps, 54 of 616 port registers over
         port_skew/func/TT/core_clk   57.5 ps, 1 over
         port_skew/func/FF/core_clk   78.6 ps, 157 over (lane 7's first stage early)
         slew/func/TT and shift/TT    788 ps against 60 ps at u_pll_ctl.u_cfg_reset_sync.stage1/CLK, 13 of 9247 pins
   OPEN  electrical   7 of 13 items passed
         slew/func/SS  188 pins over 320 ps, the worst 811 ps at clkbuf_leaf_11_cfg_tree_clk_regs/A (TT 118, FF 103)

Sign-off's lvs (``--only lvs``, beside the partial run): every item of
the layout against the netlist passes; the run failed only on the
pending row ``bf_top:lvs`` (t24's short), which nothing fails under any
more. With the row removed, lvs again: ``PASS lvs 7 of 7 items passed``
(1,025 s; ``runs/t26_top_signoff.txt``).

Against t24's partial run: output hold on the lane ports, which t24
missed by 33.6 ps, passes (the hold mend delays the ports at their
drivers); the port registers' skew fell from 88.7 to 60.0 ps at SS and
from 148.0 to 78.6 ps at FF; setup (-214.0 ps) and hold at FF
(-85.1 ps) are where t24's were. The worst slews are now on the
cfg_clk tree (a leaf buffer's input at 811 ps and the cfg reset
synchroniser's clock pin), not on the long data nets.

Shift hold at FF is -178.4 ps extracted, where the shift session's
balance and the route stage's balance on the global routes left the
register tree within 6.3 ps of the core tree: between the global
routes and the extraction the register tree (cfg_clk's) comes out
that much earlier. The functional hold at FF is the same path family
in cfg_clk alone: ``u_config_shadow`` launches behind its clock gate
at 319.5 ps and ``gain_q`` captures at 508.0 ps at FF (sign-off's
``hold.rpt``), and six hold buffers on the path (three of the tree
stage, three of the mend's three rounds) add about 60 ps of the 190 ps
needed (t28's global routes show the same path, ``runs/t27_top_route.rst``).

ECO (run t26e)
==============

``make top-eco`` on t26's routed database, with the ECO's script as
committed then except that the register groups' balance was read from
``BALANCE_GROUPS`` (set to 0, as the flow now has it; the shift trees'
balance ran), 2,833 s at twelve threads::

   eco_in   SS setup -217.9  SS hold -23.5  FF setup +72.6  FF hold -87.5 ps
   eco      468 slew drivers sized up
   eco      445 hold buffers at endpoints (141 endpoints left, setup too small)
   eco      913 cells new or changed, 1365 nets rerouted
   eco      65451 further signal wires cleared for the detailed route (ECO_CLEAR_ALL 1)
   eco      drc markers 0
   eco_out  SS setup -194.4  SS hold -36.2  FF setup +75.3  FF hold -70.6 ps
   eco_out  cells 66100  cell area 9340.9 um2

On the extraction the register groups were all early against the
slice flops' mean (4 to 27 ps in the mean of the corners, not moved),
and the shift trees within 22.3 ps of the core tree (no cell moved).
The ECO's own detailed route again ended with 0 markers. Its database
has not been through the final stage or sign-off.

A weakness of the ECO's report: its list of slew and capacitance
violators (``report_check_types -violators`` read through ``tee``) is
empty in ``eco.rpt`` both before and after, while the same command in
its slew step found 468 drivers to size and sign-off finds 188 pins;
the list is not to be read as none.

The project's PLL ring check passes on t26 (0 offenders among
1,080,468 wire and via shapes on 66,816 nets).

Sign-off's ir (``--only drc,ir``, 2,639 s): VDD 1.48% and VSS 1.28%
against 1%, both worst at ``clkbuf_3_4__f_clock_trunk_037_net``
(194.6, 134.7 um), a buffer of the tree below the west tap's clock gate
group (1,523 flops behind 79 gates) in the channel beside it; t24's
worst point (17 delay stages stacked at a tap) is not the worst here.

Sign-off's drc, in the same run, was stopped by hand at the session's
time limit after 70 of its 864 windows, at about two windows a minute;
it gave no verdict. The 70 reports cover the band of the spine
(y 237 to 298 um, the die's whole width) and hold 41,382 markers:
V4.M5.AUX.2 12,066, V5.M6.AUX.2 7,787, V2.M3.AUX.2 5,863,
V7.M8.AUX.2 5,323 (a via not exactly as wide as the metal across it),
LIG.S.4-5 3,896, M4.S.5 1,064, M6.W.2 430 and fewer of others (counted
from the reports' items, ``runs/t26_top_signoff.txt``). Their places
have not yet been compared with the power grid or the routes. The
slice's drc passes in r17's sign-off.

The project's flat timing and clock insertion checks on t26 are in
``runs/t26_own_checks.txt``. Not run on t26: the whole sign-off run.
