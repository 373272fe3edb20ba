# the east macro of the pair is turned by 90 degrees, so its pins no longer face the channel
set macro_masters {fakeram_256x128}
set block_masters {}
set pin_groups {{south all {*}}}
set scan_domains {{core {core_clk} 1}}
set macro_pairs {{u_bank0.* u_bank1.*}}
set macro_halo_x 1.08
set macro_halo_y 1.08
set max_routing_layer M7
