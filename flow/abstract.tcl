# BLOCK ABSTRACT
# Every layer in use is blocked over the whole block, M8 and M9 too. The top joins the supply at
# the block's M9 straps, which are its VDD and VSS pins, and routes no wire across it.
set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
