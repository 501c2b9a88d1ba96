# ===========================================================================
# place_buffers.tcl -- buffer choice for placement repair
# ===========================================================================

# repair_design builds the fanout trees of every net above the Liberty
# fanout limit of 8 from sg13g2_buf_1 unless told otherwise, and chains of
# those cost about 0.5 ns a stage at the slow corner. It is barred in this
# stage only, which removes most of the placement TNS (placement run
# record, section 2). Synthesis keeps it.
set_dont_use sg13g2_buf_1
