# ============================================================================
# image.tcl
# Picture of the placed top
# ============================================================================

read_db $::env(TOP_DB)/7_place.odb

# Cell outlines only; the straps would cover everything. Below about
# 0.2 um a pixel the viewer skips standard cells.
save_image -resolution 0.15 \
  -display_option {Layers/* false} \
  -display_option {Instances/* true} \
  $::env(TOP_REPORTS)/placed.png
