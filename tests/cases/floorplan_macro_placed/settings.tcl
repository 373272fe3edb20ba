# a register file that the placer may still move
set core_margin 2.16
set macro_masters {fakeregfile_64x64 fakeregfile_32x46}
set block_masters {}
set pin_groups {{south all {*}}}
set scan_domains {{core {core_clk} 1}}
set max_routing_layer M5
