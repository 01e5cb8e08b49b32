source flow/load.tcl

source $::env(PIN_PLACES)

write_db $::env(DB_OUT)
