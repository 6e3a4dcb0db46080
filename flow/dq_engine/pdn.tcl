# Engine grid: M1/M2 rails, M5 and M6 straps, supply pins on M6

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The ring macros' supply pins are M4 rails; the M5 straps cross them.
define_pdn_grid -name rings -macro -cells fakeregfile_64x64 -orient {R0 MY} \
  -halo "$::env(DQ_MACRO_HALO) $::env(DQ_MACRO_HALO) $::env(DQ_MACRO_HALO) $::env(DQ_MACRO_HALO)" \
  -voltage_domains CORE
add_pdn_connect -grid rings -layers {M4 M5}
