read_db $::env(DB_IN)

# Each layer in use is closed over the whole block. flow/abstract_lef.py then
# takes the closure off the supply layer, which holds the straps alone.
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
