# Top grid: M1/M2 rails, M5 and M6 straps in the shared column, M7 straps over
# everything, an M6/M7 ring, supply pins on M7. M8 and M9 belong to the chip.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Vias between M6 and M7 at the generated pitch break the kit's V6 spacing.
set v6_pitch {0.078 0.078}

# standard cells
# The engines block M1 to M6, so the straps over them and those of the shared
# column would be two islands. The M6/M7 ring in the margin joins them.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_ring -grid core -layers {M6 M7} -widths {0.544 0.544} -spacings {0.096 0.096} \
  -core_offset {0.2 0.2}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_pitch

# engines: their M6 supply pins meet the M7 straps
define_pdn_grid -name engines -macro -cells dq_engine -orient R0 -voltage_domains CORE
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch $v6_pitch

# context buffers: M4 supply rails crossed by the M5 straps
define_pdn_grid -name buffers -macro -cells fakeram_256x64 -orient {R0 MY} \
  -halo "$::env(DQ_MACRO_HALO) $::env(DQ_MACRO_HALO) $::env(DQ_MACRO_HALO) $::env(DQ_MACRO_HALO)" \
  -voltage_domains CORE
add_pdn_connect -grid buffers -layers {M4 M5}
