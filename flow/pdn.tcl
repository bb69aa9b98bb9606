# Power grid: M1 and M2 rails under an M8 and M9 mesh

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M3 to M7 carry no straps and stay free for signals. Each M9 period holds a VDD and a
# VSS strap, and it is shorter than the tag pin channels, so that every short row
# between macros still lies under both nets. The stock via arrays above M5 stand too
# close for the spacing rules of V6 and V8, so each stack gets a wider cut pitch.
# A stack as wide as the strap left 0.72 um landings on M3 to M7 at every rail, which
# took a quarter of the vertical tracks and broke the 0.64 um width limit of M7. Two
# cuts a layer keep the landings at 0.15 um, and a rail draws only microamperes.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The offset counts from the core's west edge, 1.08 um inside the die, and puts the
# straps, which are the supply pins, where the first core's 1.0 um had them.
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 1.0 -pitch 5.4 -offset 2.08

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# macros
# The fakeram supply pins are horizontal M4 bars across the whole macro, joined by a
# via stack wherever an M9 strap crosses one. An M8 strap lies along the bars and
# takes the stacks of the bars beneath it, so M8 runs only over the tag macros, which
# have bars to spare. Over the rows an M8 strap would lie along a rail and block
# every stack from that rail to M9, which leaves the rail unconnected (PDN-0179).
# Four cuts a layer keep the landings under the width limits of M5 (0.48 um) and M7.
define_pdn_grid -name tags -voltage_domains CORE -macro -cells {fakeram_256x128} \
  -halo {1.08 1.08 1.08 1.08}

add_pdn_stripe -grid tags -layer M8 -width 0.8 -spacing 1.0 -pitch 10.8 -offset 2.0

add_pdn_connect -grid tags -layers {M4 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid tags -layers {M8 M9} -cut_pitch 0.114

# The small macros draw as much as a tag macro from far fewer bars, so every bar
# keeps its stack under every M9 strap of its net.
define_pdn_grid -name small -voltage_domains CORE -macro \
  -cells {fakeram7_256x32 fakeram7_64x28 fakeram7_64x256} \
  -halo {1.08 1.08 1.08 1.08}

add_pdn_connect -grid small -layers {M4 M9} -cut_pitch 0.114 -max_columns 4
