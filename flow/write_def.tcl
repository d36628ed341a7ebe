# DEF of a stage for the layout picture
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
