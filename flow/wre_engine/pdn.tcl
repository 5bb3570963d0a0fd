# Engine top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails of the hub and the channels, up to M7
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0

# Straps on M8 and M9 over the whole die. M9 has 0.4 ohm a square, so the
# straps stand at a quarter of the 43.2 um bump pitch, to spread each bump's
# current over more metal.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.0 -extend_to_boundary

# Vias between the layers. The cut pitches keep V6 and V8 arrays at the
# spacing that the design rules ask, which the default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: M7 drops onto their M6 supply pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells wre_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# Memories: their M4 pins run across M5 and M6 straps of their own at a fifth
# of the core pitch, up to the M7 straps. Through the core straps alone, the
# 64x28 memory met one M6 strap a rail and dropped 18.6 mV.
set memories {fakeram_256x64 fakeram7_128x64 fakeram7_64x28}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.078 0.078}
