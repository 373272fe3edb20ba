# a bank macro that reaches up into the partition above it
set top_margin 2.16
set macro_masters {fakeram_256x128}
set block_masters {sfd_lane}
set pin_groups {{south all {*}}}
set scan_domains {{core {core_clk} 1}}
set max_routing_layer M7
