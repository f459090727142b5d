# Placed database to DEF, for sign-off's early run, the floorplan check and the picture
read_db $::env(ODB)
write_def $::env(DEF)
