name,figure,value
pewee_sfd,bench_lane_rate_pct,100
pewee_sfd,cell_area_um2,10251.8
pewee_sfd,core_area_um2,127040
pewee_sfd,die_area_um2,131220
pewee_sfd,excepted_endpoints,1878
pewee_sfd,exceptions,34
pewee_sfd,hold_slack_ns,0.009206
pewee_sfd,max_delays_ns,11.9558
pewee_sfd,period_ns,0.6779
pewee_sfd,power_mw,315.376
pewee_sfd,setup_slack_ns,0.00327
pewee_sfd,synth_cells,32036
pewee_sfd,timed_endpoints,68081
pewee_sfd,wire_length_um,1.53488e+06
sfd_lane,cell_area_um2,4999.48
sfd_lane,core_area_um2,9429.21
sfd_lane,die_area_um2,10475.9
sfd_lane,excepted_endpoints,5178
sfd_lane,exceptions,41
sfd_lane,hold_slack_ns,0.008861
sfd_lane,max_delays_ns,13.9279
sfd_lane,period_ns,0.6779
sfd_lane,power_mw,49.8262
sfd_lane,setup_slack_ns,0.056996
sfd_lane,synth_cells,25780
sfd_lane,timed_endpoints,41858
sfd_lane,wire_length_um,250922
