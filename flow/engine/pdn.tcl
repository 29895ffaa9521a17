# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Lay rails, spine straps on M5 and M6, M7 over everything, and the M8 and M9
# mesh, whose M9 straps are the supply pins
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
# Keep the last M6 pair at least a pitch's fifth below the north edge, where
# the Y+ pins on M7 need M6 to reach them. With the plain offset of 0.513 the
# last pair lay under those pins and the router shorted six of them to VDD.
set die_height [expr {double([[[ord::get_db_block] getDieArea] yMax]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set m6_pair [expr {2 * $m6_width + 0.096}]
set m6_offset 0.513
while {fmod($die_height - $m6_offset + $m6_width / 2, $m6_pitch) < $m6_pair + $m6_pitch / 5} {
  set m6_offset [expr {$m6_offset + 0.54}]
}
puts [format "power grid: M6 straps from %.3f um" $m6_offset]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Spread the V6 and V8 cuts to the spacing that the rules ask for
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The partitions take their supply from M7 on their M6 pins
define_pdn_grid -name partitions -macro -cells $block_master \
  -halo [list $block_halo $block_halo $block_halo $block_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# The queue memories' supply bars run on M4, under the spine's M5 straps
define_pdn_grid -name memories -macro -cells fakeregfile_128x64 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
