# Chip grid, and the channel's rails up to it

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set chip_strap_pitch [expr {2 * ($chip_strap_width + $chip_strap_spacing)}]
define_pdn_grid -name chip -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid chip -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid chip -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid chip -layer M5 -width $channel_strap_width -spacing 0.072 -pitch $channel_strap_pitch -offset 0.3
add_pdn_stripe -grid chip -layer M8 -width $chip_strap_width -spacing $chip_strap_spacing -pitch $chip_strap_pitch -offset $m8_offset
add_pdn_stripe -grid chip -layer M9 -width $chip_strap_width -spacing $chip_strap_spacing -pitch $chip_strap_pitch -offset $m9_offset
add_pdn_connect -grid chip -layers {M1 M2}
add_pdn_connect -grid chip -layers {M2 M5}

# The stack from M5 to M8 takes the block's V6 cut pitch, since the default
# arrays break the V6 spacing rule. At most seven rows of cuts keep its M6
# pads under the 0.64 um that M6 allows across its direction.
add_pdn_connect -grid chip -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

# Default V8 arrays break the cut spacing in the GDS, hence the wider pitch.
add_pdn_connect -grid chip -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name blocks -voltage_domains CORE -macro -cells $block_master -halo {0 0 0 0}
add_pdn_connect -grid blocks -layers {M7 M8}

pdngen
