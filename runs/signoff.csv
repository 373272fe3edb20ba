name,figure,value
sfd_lane,cell_area_um2,4969.7
sfd_lane,core_area_um2,9429.21
sfd_lane,die_area_um2,10475.9
sfd_lane,excepted_endpoints,5146
sfd_lane,exceptions,37
sfd_lane,hold_slack_ns,0.00961
sfd_lane,max_delays_ns,14.1558
sfd_lane,period_ns,0.6779
sfd_lane,power_mw,49.7293
sfd_lane,setup_slack_ns,0.047241
sfd_lane,synth_cells,25625
sfd_lane,timed_endpoints,41881
sfd_lane,wire_length_um,240128
