# Release 1.3: the edited DEF read into a fresh database

set pdk $::env(PDK_ROOT)/sky130A
read_lef $pdk/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(VIEW_DIR)/sky130_fd_sc_hd.lef
read_lef $::env(VIEW_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(DEF_IN)
write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
