source [file join [file dirname [info script]] geometry.tcl]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# strap sizes. The M5 straps serve only the top's own cells, and each one
# stacks vias from the M2 rails that block the spine's horizontal tracks, so
# they stand at twice the platform's pitch. They are 0.312 um wide because the
# pass-through columns draw their current through the one strap in each 8 um
# gap: at 0.12 um, 17 of the gap's 24 mV of drop lay in the strap between two
# M6 pairs (record R08).
set m5_width 0.312
set m5_spacing 0.072
set m5_pitch 10.8
set m6_width 0.288
set m6_spacing 0.096
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch 10.8
set m6_pair [expr {2 * $m6_width + $m6_spacing}]

# Sign-off draws each tile's current from the middle of its M5 supply pins, and
# a 0.216 um M5 strap has about 2.1 ohm/um, so one M6 pair crosses every tile at
# its middle height. The pitch is a fifth of the distance between the two tile
# rows' middles, about 22.1 um, so that a pair crosses the middle of both rows.
# The M7 straps stand at 10.8 um, since the middle pair carries most of each
# tile's current to them.
set core_height [expr {$core_uy - $core_ly}]
set south_middle [expr {$south_tile_y + $tile_height / 2.0 - $core_ly}]
set north_middle [expr {$north_tile_y + $tile_height / 2.0 - $core_ly}]
set m6_pitch [expr {0.064 * round(($north_middle - $south_middle) / 5.0 / 0.064)}]
set m6_offset [expr {fmod($south_middle - $m6_pair / 2.0, $m6_pitch)}]

# The north and south strips lie beyond the reach of the periodic M6 straps, so
# each gets a pair of its own: their short M5 stubs have nothing else to land on.
set strip_offset [expr {($edge_strip - $m6_pair) / 2.0}]
set strip_pitch [expr {$core_height - 2 * $strip_offset - $m6_pair}]
set last_pair [expr {$m6_offset + floor(($core_height - $m6_offset - $m6_pair) / $m6_pitch) * $m6_pitch}]
if {$m6_offset < $edge_strip + $m6_spacing || $last_pair + $m6_pair > $core_height - $edge_strip - $m6_spacing} {
  error "periodic M6 straps run into the strips' own pairs"
}

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strip_pitch -offset $strip_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own M6-M7 cut arrays break the via spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# tiles bring their own grid up to M5
define_pdn_grid -macro -cells ddc_tile -name tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M5 M6}

# SRAMs have rails on M4 only
define_pdn_grid -macro -cells fakeram_256x128 -name sram -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing $m5_spacing -pitch 4.32 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
