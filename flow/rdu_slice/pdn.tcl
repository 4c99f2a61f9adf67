# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps over the whole slice and M6 straps as the slice's supply pins
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# one pair of M6 straps in the lower two thirds of every 8.64 um, clear of the top's band
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch $band_pitch -offset 2.4

# SRAM supply stripes are M4. Over the SRAMs, M5 straps stand five times as
# dense as over the logic, clear of the signal pins on the SRAM's west edge,
# and carry the SRAM's current to the M6 straps: with the core straps alone
# (one pair over each SRAM) the drop at the SRAMs was 0.59 % (signoff ir)
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo $sram_halo
add_pdn_stripe -grid sram -layer M5 -width [dict get $sram_m5_strap width] -spacing [dict get $sram_m5_strap spacing] \
  -pitch [dict get $sram_m5_strap pitch] -offset [dict get $sram_m5_strap offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
