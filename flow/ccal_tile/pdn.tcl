# Tile stage: power grid

read_db $::env(IN_DB)

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M7 straps are the tile's supply pins, where the top's M8 mesh lands.
define_pdn_grid -name tile -voltage_domains CORE -pins M7

# Rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
# M5 straps are 0.216 um wide for more V4 and V5 cuts, which carry most of the drop: at 0.12 um the
# tile read 0.71% over the self-test window, against its 0.7% share.
add_pdn_stripe -grid tile -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The top's static analysis takes each tile's current in at one place of these straps, so their metal
# sets most of the top's drop. The derivative has about three times the release's M7 for its larger
# current, as three times as many straps of the release's width: one strap of 1.6 um a pitch broke the
# deck's 640 nm maximum M7 width (M7.W.2).
lassign $::env(TILE_M7_STRAP) m7_width m7_spacing m7_pitch
add_pdn_stripe -grid tile -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.7

# Vias
# V6 cuts are pitched at 78 nm because pdngen's default array leaves 34 nm between cuts, under the deck's 45 nm.
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DB)
