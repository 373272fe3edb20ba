# a register file flush with a core edge that is off the M4 track grid, so its pins miss the tracks
set macro_masters {fakeregfile_64x64}
set block_masters {}
set pin_groups {{south all {*}}}
set scan_domains {{core {core_clk} 1}}
set max_routing_layer M5
