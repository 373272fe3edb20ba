# chain 0 holds a flop of each domain
set macro_masters {}
set block_masters {}
set pin_groups {{south all {*}}}
set scan_domains {{lane {rate_a rate_b} 1} {core {core_clk} 1}}
set scan_exclude {*.stage1$* *.stage2$*}
set scan_port_base 0
set scan_enable_port scan_en
set scan_enable_fanout 32
set max_routing_layer M5
