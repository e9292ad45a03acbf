# The memories' views are typical only, so their cells take twice the derate.
# Each partition's own constraints set it, and a flat session reads only the
# top's, so it is repeated here for every partition's memories.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x64}]
