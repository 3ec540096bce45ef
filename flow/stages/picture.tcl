read_db $::env(IN_DB)

# Cells and macros only, so the power mesh does not hide the placement.
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(OUT_PNG)
