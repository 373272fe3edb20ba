#!/usr/bin/env python3
"""Writes a small two-level netlist with the design's clock structure (test muxes, glitch-free lane clock
mux, partitions u_lane0 to u_lane3) and one named defect, for the bad cases of the flat checks."""

import argparse
import os

DEFECTS = ("none", "slow_crossing", "long_lane_tree", "late_register", "rx_clock_tied")


def cell(lines, master, name, pins):
    lines.append(" %s \\%s  (%s);" % (master, name, ", ".join(".%s(%s)" % pin for pin in pins)))


def buffer_chain(lines, prefix, source, count):
    for index in range(count):
        target = "%s_%d" % (prefix, index)
        lines.append(" wire %s;" % target)
        cell(lines, "BUFx2_ASAP7_75t_L", target + "_buffer", [("A", source), ("Y", target)])
        source = target
    return source


def test_mux(lines, name, clock, output):
    lines.append(" wire %s_scan_n;" % name)
    cell(lines, "INVx1_ASAP7_75t_R", "u_clocks.%s.u_inv" % name, [("A", "scan_mode"), ("Y", name + "_scan_n")])
    cell(lines, "AO22x2_ASAP7_75t_SL", "u_clocks.%s.u_mux" % name,
         [("A1", clock), ("A2", name + "_scan_n"), ("B1", "scan_clk"), ("B2", "scan_mode"), ("Y", output)])


def partition(defect):
    lines = ["module sfd_lane (core_clk, rate_a, rate_b, rx_wclk, scan_clk, scan_mode, scan_en, core_rst_n,",
             "    lane_rst_n, cfg_req, cfg_write, cfg_addr, cfg_wdata, rate_sel_b, irq_ack, exp_valid, rec_valid);"]
    for port in ("core_clk", "rate_a", "rate_b", "rx_wclk", "scan_clk", "scan_mode", "scan_en", "core_rst_n",
                 "lane_rst_n", "cfg_req", "cfg_write", "rate_sel_b", "exp_valid"):
        lines.append(" input %s;" % port)
    lines += [" input [7:0] cfg_addr;", " input [31:0] cfg_wdata;", " input [2:0] irq_ack;", " output rec_valid;"]
    lines.append(" wire core_clock, rx_clock, rate_a_clock, rate_b_clock, lane_clock;")
    lines.append(" wire select_a_n, select_a, enable_a_n, enable_a, select_b, enable_b_n, enable_b;")
    lines.append(" wire gated_a, gated_b, lane_q0, lane_q1, rx_q, core_q;")

    # test muxes, one input of the rx mux tied off in the defect that loses its clock
    test_mux(lines, "u_tmux_core", "core_clk", "core_clock")
    test_mux(lines, "u_tmux_rx", "1'b0" if defect == "rx_clock_tied" else "rx_wclk", "rx_clock")
    test_mux(lines, "u_tmux_rate_a", "rate_a", "rate_a_clock")
    test_mux(lines, "u_tmux_rate_b", "rate_b", "rate_b_clock")

    # glitch-free mux
    cell(lines, "DFFHQNx1_ASAP7_75t_L", "u_clocks.u_rate_mux.sync_a$_DFF_P_",
         [("CLK", "rate_a_clock"), ("D", "rate_sel_b"), ("QN", "select_a_n")])
    cell(lines, "DFFLQNx1_ASAP7_75t_L", "u_clocks.u_rate_mux.enable_a$_DFF_N_",
         [("CLK", "rate_a_clock"), ("D", "select_a_n"), ("QN", "enable_a_n")])
    cell(lines, "INVx1_ASAP7_75t_R", "u_clocks.u_rate_mux.u_enable_a", [("A", "enable_a_n"), ("Y", "enable_a")])
    cell(lines, "INVx1_ASAP7_75t_R", "u_clocks.u_rate_mux.u_select_b", [("A", "select_a_n"), ("Y", "select_b")])
    cell(lines, "DFFHQNx1_ASAP7_75t_L", "u_clocks.u_rate_mux.sync_b$_DFF_P_",
         [("CLK", "rate_b_clock"), ("D", "select_b"), ("QN", "enable_b_n")])
    cell(lines, "DFFLQNx1_ASAP7_75t_L", "u_clocks.u_rate_mux.enable_b$_DFF_N_",
         [("CLK", "rate_b_clock"), ("D", "enable_b_n"), ("QN", "enable_b")])
    cell(lines, "AND2x2_ASAP7_75t_SL", "u_clocks.u_rate_mux.u_gate_a",
         [("A", "rate_a_clock"), ("B", "enable_a"), ("Y", "gated_a")])
    cell(lines, "AND2x2_ASAP7_75t_SL", "u_clocks.u_rate_mux.u_gate_b",
         [("A", "rate_b_clock"), ("B", "enable_b"), ("Y", "gated_b")])
    cell(lines, "OR2x2_ASAP7_75t_SL", "u_clocks.u_rate_mux.u_merge", [("A", "gated_a"), ("B", "gated_b"), ("Y", "lane_clock")])

    # lane, rx and core registers
    tree = buffer_chain(lines, "lane_tree", "lane_clock", 40 if defect == "long_lane_tree" else 1)
    late = buffer_chain(lines, "late_branch", tree, 8 if defect == "late_register" else 0)
    cell(lines, "DFFHQNx1_ASAP7_75t_L", "lane_reg0", [("CLK", tree), ("D", "lane_q1"), ("QN", "lane_q0")])
    cell(lines, "DFFHQNx1_ASAP7_75t_L", "lane_reg1", [("CLK", late), ("D", "lane_q0"), ("QN", "lane_q1")])
    cell(lines, "DFFHQNx1_ASAP7_75t_L", "rx_reg", [("CLK", "rx_clock"), ("D", "rx_q"), ("QN", "rx_q")])
    cell(lines, "DFFHQNx1_ASAP7_75t_L", "core_reg", [("CLK", "core_clock"), ("D", "exp_valid"), ("QN", "core_q")])
    cell(lines, "BUFx2_ASAP7_75t_L", "rec_buffer", [("A", "core_q"), ("Y", "rec_valid")])
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def top(defect):
    ports = [("input", "core_clk"), ("input", "rate_a"), ("input", "rate_b"), ("input", "pclk"),
             ("input", "scan_clk"), ("input", "core_rst_n"), ("input", "lane_rst_n"), ("input", "presetn"),
             ("input", "scan_mode"), ("input", "scan_en"), ("input [39:0]", "scan_in"), ("output [39:0]", "scan_out"),
             ("input", "pat_valid"), ("output [3:0]", "pat_ready"), ("input [1:0]", "pat_lane"),
             ("input [511:0]", "pat_data"), ("output", "fail_valid"), ("input", "fail_ready"),
             ("output [127:0]", "fail_data"), ("input", "psel"), ("input", "penable"), ("input", "pwrite"),
             ("input [11:0]", "paddr"), ("input [31:0]", "pwdata"), ("output [31:0]", "prdata"),
             ("output", "pready"), ("output", "pslverr"), ("output", "irq")]
    for lane in range(4):
        ports += [("input", "rx_wclk%d" % lane), ("input [63:0]", "rx%d_data" % lane), ("input", "rx%d_valid" % lane)]
    lines = ["module pewee_sfd (%s);" % ", ".join(name for _, name in ports)]
    lines += [" %s %s;" % port for port in ports]
    lines.append(" wire core_clock, apb_clock, feed_q, feed, select_q, record_q;")
    lines += [" wire record_%d;" % lane for lane in range(4)]

    test_mux(lines, "u_tmux_core", "core_clk", "core_clock")
    test_mux(lines, "u_tmux_pclk", "pclk", "apb_clock")
    # input delay buffers, so that the port paths keep their hold margin
    pattern = buffer_chain(lines, "pattern_input", "pat_valid", 4)
    select = buffer_chain(lines, "select_input", "psel", 4)
    cell(lines, "DFFHQNx1_ASAP7_75t_L", "feed_reg", [("CLK", "core_clock"), ("D", pattern), ("QN", "feed_q")])
    feed = buffer_chain(lines, "feed_wire", "feed_q", 60 if defect == "slow_crossing" else 1)
    cell(lines, "DFFHQNx1_ASAP7_75t_L", "select_reg", [("CLK", "apb_clock"), ("D", select), ("QN", "select_q")])
    cell(lines, "DFFHQNx1_ASAP7_75t_L", "record_reg", [("CLK", "core_clock"), ("D", "record_0"), ("QN", "record_q")])
    for lane in range(4):
        pins = [("core_clk", "core_clk"), ("rate_a", "rate_a"), ("rate_b", "rate_b"), ("rx_wclk", "rx_wclk%d" % lane),
                ("scan_clk", "scan_clk"), ("scan_mode", "scan_mode"), ("scan_en", "scan_en"),
                ("core_rst_n", "core_rst_n"), ("lane_rst_n", "lane_rst_n"), ("cfg_req", "select_q"),
                ("cfg_write", "select_q"), ("cfg_addr", "8'b0"), ("cfg_wdata", "32'b0"), ("rate_sel_b", "select_q"),
                ("irq_ack", "3'b0"), ("exp_valid", feed), ("rec_valid", "record_%d" % lane)]
        lines.append(" sfd_lane u_lane%d (%s);" % (lane, ", ".join(".%s(%s)" % pin for pin in pins)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--defect", choices=DEFECTS, required=True)
    parser.add_argument("--out", required=True, help="folder for pewee_sfd.v and sfd_lane.v")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "pewee_sfd.v"), "w") as handle:
        handle.write(top(args.defect))
    with open(os.path.join(args.out, "sfd_lane.v"), "w") as handle:
        handle.write(partition(args.defect))


if __name__ == "__main__":
    main()
