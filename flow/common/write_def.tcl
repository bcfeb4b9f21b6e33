# DEF of a database, for pictures: ODB in, DEF out
read_db $::env(ODB)
write_def $::env(DEF)
