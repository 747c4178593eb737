# rails in the spine, channels and ends, straps over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer strap} [list M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}

# pdngen's default via arrays from V6 up stand closer than the cut spacing rules allow
# One cut column a stack keeps its M3 to M6 pads narrow. A stack as wide as the M7 strap left M3 pads
# that the router could not pass in the spine (20 shorts and spacing misses).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 1
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slice supply pins to the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $partitions
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# the kit gives M8 and M9 no resistance, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
