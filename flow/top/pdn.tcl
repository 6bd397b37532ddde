# ============================================================================
# pdn.tcl : bf_top power grid, digital mesh and PLL supply
# ============================================================================

source flow/top/load.tcl

load_top_stage $::env(STAGE_IN)

set pll [lindex [find_macros fracn_pll *] 0]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD  -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS  -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern ^[$pll getName]$ -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern ^[$pll getName]$ -pin_pattern {^VSSA$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDA VSSA}

# ----------------------------------------------------------------------------
# Digital grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, M5 straps over the top's own rows, and an M8/M9 mesh
# that takes the bumps. The M5 straps stand at the slice's 5.4 um pitch,
# two pairs in each channel: at 10.8 um the first routed top read its worst
# static drop (42.6% on VDD) in the channels, where one pair fed the cells. Cuts above M5 stand at least 0.114 um apart, which
# meets the V6 and V8 spacing that pdngen's default arrays break.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -nets {VDD VSS} -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -nets {VDD VSS} -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -nets {VDD VSS} -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.5
add_pdn_stripe -grid core -layer M8 -nets {VDD VSS} -width 1.6   -spacing 3.4   -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -nets {VDD VSS} -width 1.6   -spacing 3.4   -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices join the M9 mesh from their M6 straps
define_pdn_grid -name slices -macro -cells bf_slice -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# PLL supply
# ----------------------------------------------------------------------------

# VDDA and VSSA come from their own M9 straps over the PLL. The 10 um halo
# keeps the digital mesh out of the ring. At a 10 um pitch the first
# routed top read 1.03% of VDDA drop in sign-off, with the whole current
# on the two straps under the pad and then along the PLL's M6 pin bars, so
# the straps stand at 5 um, three of each net under a pad.
define_pdn_grid -name pll -macro -cells [[$pll getMaster] getName] -voltage_domains CORE \
  -halo {10 10 10 10} -grid_over_boundary
add_pdn_stripe -grid pll -layer M9 -nets {VDDA VSSA} -width 1.6 -spacing 0.9 -pitch 5.0  -offset 2.0
add_pdn_connect -grid pll -layers {M6 M9} -cut_pitch 0.114

pdngen

# Block pins on the analog M9 straps, which pdngen gives only to the core grid
set block [ord::get_db_block]
set m9    [[ord::get_db_tech] findLayer M9]
foreach name {VDDA VSSA} {
  set net   [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

# The analog supply must be in one piece on its own; the digital grid is
# checked once the cells are placed
foreach name {VDDA VSSA} {
  check_power_grid -net $name
}

write_stage $::env(STAGE_OUT)
