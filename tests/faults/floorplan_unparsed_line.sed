# ============================================================================
# floorplan_unparsed_line.sed  Component line without its point brackets
# ============================================================================

/^END COMPONENTS/i\    - stray_cell TAPCELL_ASAP7_75t_R + PLACED 1 2 N ;
