# MACRO KEEP-OUTS
# Rows are cut around every macro, so no cell lands in its halo.
cut_rows -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)
