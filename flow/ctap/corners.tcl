# from the clock tree on, both corners: slow with maximum RC for setup, fast with minimum RC for hold
set corners {slow fast}
set corner_lib(fast) $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
