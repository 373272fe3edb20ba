module sfd_lane_renamed (core_clk);
 input core_clk;
endmodule
