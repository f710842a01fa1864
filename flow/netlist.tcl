read_db $env(DATABASE)
write_verilog -remove_cells [list TAPCELL* FILLER*] $env(OUT)
