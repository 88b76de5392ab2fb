# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and channels: rails on M1 and M2, straps on M5 and M6 as in the partitions. The M9
# straps are the supply pins, fed from the bumps above: fed only where the straps meet the
# die's edge, the engine's middle dropped 4.5%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over the whole tile, then M8 and M9, which carry only supply; the north pins keep clear of
# the M7 pairs as flow/floorplan.toml gives them. Sign-off's drop analysis draws a partition's
# current at the point of each of its M6 pins nearest its centre, so the straps are dense enough
# for the engine's whole current to reach that point within the top's share. Signals use about
# 6% of M7.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
# M8 pairs at 10.5 um from 2.0 um fit under the north edge of both revisions; 2.0 um is M8's and
# M9's widest strap.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.5 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 take explicit cut pitches: the default arrays break the via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins join the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {nmt_bank nmt_msg_engine} \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
