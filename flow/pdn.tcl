# supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# core grid
# The met5 straps are the block's supply pins and run on over the macros.
# Every met4 strap drops a stack of vias onto each rail it crosses, which
# closes four met2 tracks and a met3 track in every row, so the straps stand
# far apart. With a strap of each net every 217.12 um the worst point of a
# rail is 109 um from its feed and drops about 0.2 mV at 110 nA per um of
# rail, against 36 mV for the specification's 2%.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
# A level's description may set its own strap pitch.
set met4_pitch [expr {[info exists strap_pitch] ? $strap_pitch : 217.12}]
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch $met4_pitch -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# sram rings
# The macro's vccd1 and vssd1 rings are met4 on its left and right edges;
# each met5 strap that crosses a macro drops vias onto both rings.
define_pdn_grid -name sram -macro -cells $sram_name -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
