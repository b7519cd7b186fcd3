read_db $::env(BANK_ODB)
write_def $::env(BANK_DEF)
