set_thread_count 4
set corner $::env(HANDOFF_CORNER)
if {$corner ni {slow typical fast}} { error "corner $corner is none of slow, typical and fast" }
set process [dict get {slow SS typical TT fast FF} $corner]
read_db $::env(HANDOFF_DB)

# LIBRARIES OF THE CORNER
# The banks and SRAMs have a typical view alone, which serves every corner. A partition has a view
# for each corner, and the top reads the one of its own corner.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach library $::env(HANDOFF_MACRO_LIBS) {
  if {![file isfile $library]} { error "missing library $library" }
  read_liberty $library
}
