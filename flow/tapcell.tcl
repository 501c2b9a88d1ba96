# ===========================================================================
# tapcell.tcl -- row cuts and keep-outs around the SRAMs
# ===========================================================================

# The kit needs no tap cells. Rows are cut back from every macro, so no cell
# sits against a macro edge and the macro pins keep their access.
cut_rows -halo_width_x $::env(KCA_HALO_SIDES) -halo_width_y $::env(KCA_HALO_PINS)
