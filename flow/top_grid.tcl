# CELL GRID
# The strips and channels have their own M1 and M2 rails and M5 and M6 straps, which stop at the
# partitions. M7 straps cross the strips every 17.28 um, since M7 is also the top's only vertical
# signal layer over the west strip's broadcast buses. M8 straps run along the partitions' M6 supply
# pins, which all lie on one 17.28 um pitch (the lanes' pitch of 69.12 um is four of it), with the
# VSS strap over the pin pair, so that a pin's current rises to M8 where it leaves the pin. The M9
# straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 17.28 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 17.28 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays between M6 and M7 and between M8 and M9 break the cut spacing of the kit's
# rules, so the cuts are spread to pitches that pass.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# Each partition's M6 supply pins take vias from M7 straps every 2.16 um, which rise to the M8
# straps above the pins. A lane draws 95% of its current through the two pins over its bank row.
# With M7 every 17.28 um such a pin carried its current up to 8.6 um to a crossing, and each
# crossing's current ran up to 10 um along M7 to M8, so the top's own check read 11.8% of drop at
# the lanes' pins. With M8 over the pins and M7 every 4.32 um it read 1.69% on VDD, most of it still
# along the pins between crossings.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ewu_lane ewu_collector} \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.128 -pitch 2.16 -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}
