# Tile DEF of release 1.1

read_db $::env(TILE_DB)
write_def $::env(TILE_DEF)
