read_db $::env(TILE_IMAGE_ODB)
write_def $::env(TILE_IMAGE_DEF)
