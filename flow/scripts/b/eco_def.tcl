# DEF of an ECO database (ECO_DB), for the scratch router

read_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
