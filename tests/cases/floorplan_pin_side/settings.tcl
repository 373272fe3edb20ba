# a SerDes pin on the south edge and a clock away from the middle
set macro_masters {}
set block_masters {}
set pin_groups {
  {north all       {rx_wclk rx_valid rx_data*}}
  {south clock_gap {core_clk}}
}
set scan_domains {{core {core_clk} 1}}
set max_routing_layer M5
