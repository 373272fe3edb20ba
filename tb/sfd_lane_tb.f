model/sfd_model_pkg.sv
tb/sfd_lane_tb.sv
