# Layout picture of a tile checkpoint, without the supply grid

read_db $::env(ODB)

save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
