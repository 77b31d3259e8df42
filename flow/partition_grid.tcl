# CELL GRID
# Rails on M1 and M2 along the rows, M5 straps every 4.32 um and M6 straps every 17.28 um. M6 is the
# only horizontal layer over the macros, so its straps are kept sparse: at 8.64 um the lane's
# global route missed by up to 86 ps on wires that detoured around the full M6 over the banks. The
# supply pins are the M6 straps, where the top connects from above.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 17.28 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' supply pins are M4 bars across their width. M5 straps every 1.08 um cross them and
# take vias down, and the M6 straps of the cell grid feed them from above. With the cell grid's M5
# straps alone, two to a bank, each bank's pins sat 12 mV (1.7%) below the supply.
#
# The last row below a bank ends on the placement halo, and its VSS rail lies on the edge of the
# grid's halo, where the core straps stop one rail short. In the collector that rail runs 33 um under
# each east bank to the east port buffers with no via, and held the level's worst drop (1.02%). A
# half-row halo above and below the banks gives the rail its vias. The lane's drop peaks at the
# banks' own pins, so its routed layout keeps the full halo.
set bank_halo_y [expr {$level eq "collector" ? 0.27 : 0.54}]
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
  -halo [list 0.54 $bank_halo_y 0.54 $bank_halo_y] -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
