# Power grid

# Supply connections of cells and macros (pads.tcl joins the pad ring)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes, with the LEF limits at 60% and a peak of about 150 mA a rail
# taken 1.25 times (190 mA):
# - ring, 10 um on TopMetal1 and TopMetal2: 90 mA a side (9 mA/um), against
#   about 32 mA from each of the six pads of a rail
# - TopMetal1 and TopMetal2 straps, 4 um every 75.6 um: 36 mA each, against
#   7 mA with the load spread over the 27 straps of a 2 mm core
# - Metal1 rails, 0.44 um: 0.26 mA (0.6 mA/um), against about 40 uA of
#   cells within half a strap pitch; each rail-to-strap stack has about 9
#   cuts of 0.24 mA on every via layer
# - Metal5 over the macros, 2 um every 20 um: each crossing with a 2.8 um
#   Metal4 supply pin holds 8 Via4 cuts (1.9 mA), and a macro draws under
#   10 mA over some 300 crossings a rail
# The two rings stand 5 um apart: TopMetal2 lines wider than 5 um that run
# side by side for more than 50 um need 5 um of space (the kit's
# recommended rule TM2.bR), and the ring's sides are 10 um wide and as long
# as the core. The inner ring stands 2 um off the core, so the outer one
# keeps its place 17 um off it.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 2.0 \
  -connect_to_pads
# The Metal1 rails end at the core's edge and take their current only from
# the TopMetal1 straps. Joined to the ring, each rail end between the ring
# and the first strap ran in parallel with them and carried 1.7 times its
# EM limit (the first run to GDS, make em).
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Macros: their supply pins run upright on Metal4, so Metal5 straps cross
# them and TopMetal1 picks the straps up
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && $master ni $sram_masters} {
    lappend sram_masters $master
  }
}
define_pdn_grid -macro -name sram_grid -cells $sram_masters -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 4.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# macros and pads on a supply that reaches the ring (cells are checked once placed)
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
