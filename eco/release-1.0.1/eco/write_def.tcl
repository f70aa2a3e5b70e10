# a database as DEF, for eco/shield_tracks.py
read_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
