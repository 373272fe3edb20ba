model/sfd_model_pkg.sv
tb/pewee_sfd_tb.sv
