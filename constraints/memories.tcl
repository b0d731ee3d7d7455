# MACRO DERATE
# The register file has a typical view only, so its delays carry 10% in place
# of the cells' 5%. Its setup and hold checks carry 10% too, each lengthened
# (setup 55 ps, hold 55 ps in place of 50).
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
