read_db $::env(CHECKPOINT)
write_verilog $::env(OUTPUT)
