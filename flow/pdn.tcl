source flow/supply.tcl
set_voltage_domain -power VDD -ground VSS

# core grid
# the mesh is fed at its M9 straps, which become the block's supply pins.
# with 0.12 um M5 straps and the mesh at a 21.6 um pitch the static drop
# reached 3.4% at the rows and 5.0% at the table banks, so the M5 straps
# take the 0.312 um width and the mesh a 10.8 um pitch
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.32
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# cut pitches
# default via arrays from M5 up break the cut spacing of V6 and V8, so the
# stacks to the mesh use the pitches that the rules allow. a stack from an
# M5 strap to the M8 mesh keeps seven rows of cuts, since a stack as tall as
# the M8 strap left M6 pads over the 0.64 um limit of their height
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_columns 3 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# M5 straps over each macro join its M4 supply pins and reach the M8 mesh
define_pdn_grid -name macros -macro -cells {fakeram7_64x256 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.312 -spacing 0.6 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_columns 3 -max_rows 7

pdngen

# mesh resistance
# the platform leaves M8 and M9 without resistance, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
