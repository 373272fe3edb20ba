#!/usr/bin/env python3
"""Writes a small two-level netlist for the shift hold proof (checks/shift_hold.tcl), with shift's case
analysis, and one named defect: the configuration pins of u_lane0 are driven by a top scan flop and
reach a synchronizer outside the chains, a scan flop's D, and a blocked clock mux select; the lane's
outputs reach a synchronizer and a scan flop at the top."""

import argparse
import os

DEFECTS = ("none", "scan_input", "enable_free", "storage_to_clock", "storage_to_chain", "port", "not_shift")


def cell(lines, master, name, pins):
    lines.append(" %s \\%s  (%s);" % (master, name, ", ".join(".%s(%s)" % pin for pin in pins)))


def bus(net, width):
    return "{%s}" % ", ".join([net] * width)


def scan_flop(lines, name, clock, data, scan_in, enable, output):
    cell(lines, "SDFHx1_ASAP7_75t_L", name,
         [("CLK", clock), ("D", data), ("SE", enable), ("SI", scan_in), ("QN", output)])


def partition(defect):
    lines = ["module sfd_lane (scan_clk, scan_mode, scan_en, scan_in, scan_out, func_in, cfg_req, cfg_write,",
             "    cfg_addr, cfg_wdata, rate_sel_b, irq_ack, cfg_ack, cfg_rdata, irq_req);"]
    for port in ("scan_clk", "scan_mode", "scan_en", "scan_in", "func_in", "cfg_req", "cfg_write", "rate_sel_b"):
        lines.append(" input %s;" % port)
    lines += [" input [7:0] cfg_addr;", " input [31:0] cfg_wdata;", " input [2:0] irq_ack;", " output scan_out;",
              " output cfg_ack;", " output [31:0] cfg_rdata;", " output [2:0] irq_req;"]
    lines.append(" wire stage1_n, stage2_n, data_n, mode_n, select, select_n, gated, enable, chain;")

    # request synchronizer: a plain first stage, a scan flop second stage
    cell(lines, "DFFHQNx1_ASAP7_75t_L", "u_cfg.u_req_sync.stage1", [("CLK", "scan_clk"), ("D", "cfg_req"), ("QN", "stage1_n")])
    second_in = "stage1_n"
    # the defect that sends the plain stage's value into the chain
    chain_in = "stage1_n" if defect == "storage_to_chain" else "scan_in"
    scan_flop(lines, "u_cfg.u_req_sync.stage2", "scan_clk", second_in, chain_in, "scan_en", "stage2_n")

    # held data, into a scan flop's D; its scan enable is free in one defect, and the configuration pin
    # reaches its scan input in another
    enable = "func_in" if defect == "enable_free" else "scan_en"
    if defect == "scan_input":
        scan_flop(lines, "u_cfg.data", "scan_clk", "stage2_n", "cfg_wdata[0]", enable, "data_n")
    else:
        scan_flop(lines, "u_cfg.data", "scan_clk", "cfg_wdata[0]", "stage2_n", enable, "data_n")
    cell(lines, "BUFx2_ASAP7_75t_L", "u_cfg.chain_end", [("A", "data_n"), ("Y", "scan_out")])

    # rate select, which scan_mode blocks ahead of a plain flop
    cell(lines, "INVx1_ASAP7_75t_R", "u_clocks.u_mode_n", [("A", "scan_mode"), ("Y", "mode_n")])
    cell(lines, "AND2x2_ASAP7_75t_SL", "u_clocks.u_select", [("A", "rate_sel_b"), ("B", "mode_n"), ("Y", "select")])
    cell(lines, "DFFHQNx1_ASAP7_75t_L", "u_clocks.sync_b", [("CLK", "scan_clk"), ("D", "select"), ("QN", "select_n")])

    # a clock gate whose enable a plain flop's value reaches in one defect
    gate_enable = "stage1_n" if defect == "storage_to_clock" else "data_n"
    cell(lines, "ICGx1_ASAP7_75t_R", "u_cfg.u_gate",
         [("CLK", "scan_clk"), ("ENA", gate_enable), ("SE", "scan_en"), ("GCLK", "gated")])
    cell(lines, "DFFHQNx1_ASAP7_75t_L", "u_cfg.gated_reg", [("CLK", "gated"), ("D", "data_n"), ("QN", "enable")])

    # outputs
    cell(lines, "BUFx2_ASAP7_75t_L", "u_cfg.ack_buffer", [("A", "stage2_n"), ("Y", "cfg_ack")])
    cell(lines, "BUFx2_ASAP7_75t_L", "u_cfg.rdata_buffer", [("A", "data_n"), ("Y", "cfg_rdata[0]")])
    cell(lines, "BUFx2_ASAP7_75t_L", "u_irq.req_buffer", [("A", "data_n"), ("Y", "irq_req[0]")])
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def top(defect):
    lines = ["module pewee_sfd (scan_clk, scan_mode, scan_en, scan_in, scan_out, psel, prdata);",
             " input scan_clk, scan_mode, scan_en, scan_in, psel;", " output scan_out;", " output prdata;",
             " wire request_n, chain_n, lane_out, ack, ack_stage1_n, ack_stage2_n, rdata, rdata_n, irq;",
             " wire [31:0] rdata_bus;", " wire [2:0] irq_bus;"]
    scan_flop(lines, "u_apb.request", "scan_clk", "psel", "scan_in", "scan_en", "request_n")
    # the chain goes on into the lane on a net of its own, so that the lane's pins are not one net
    cell(lines, "BUFx2_ASAP7_75t_L", "u_apb.chain_buffer", [("A", "request_n"), ("Y", "chain_n")])
    pins = [("scan_clk", "scan_clk"), ("scan_mode", "scan_mode"), ("scan_en", "scan_en"), ("scan_in", "chain_n"),
            ("scan_out", "lane_out"), ("func_in", "psel"), ("cfg_req", "request_n"), ("cfg_write", "request_n"),
            ("cfg_addr", bus("request_n", 8)), ("cfg_wdata", bus("request_n", 32)),
            ("rate_sel_b", "request_n"), ("irq_ack", bus("request_n", 3)), ("cfg_ack", "ack"), ("cfg_rdata", "rdata_bus"), ("irq_req", "irq_bus")]
    lines.append(" sfd_lane u_lane0 (%s);" % ", ".join(".%s(%s)" % pin for pin in pins))
    # acknowledge synchronizer and read data register at the top
    cell(lines, "DFFHQNx1_ASAP7_75t_L", "u_apb.u_ack_sync.stage1", [("CLK", "scan_clk"), ("D", "ack"), ("QN", "ack_stage1_n")])
    scan_flop(lines, "u_apb.u_ack_sync.stage2", "scan_clk", "ack_stage1_n", "lane_out", "scan_en", "ack_stage2_n")
    scan_flop(lines, "u_apb.rdata", "scan_clk", "rdata_bus[0]", "ack_stage2_n", "scan_en", "rdata_n")
    cell(lines, "BUFx2_ASAP7_75t_L", "u_apb.chain_end", [("A", "rdata_n"), ("Y", "scan_out")])
    # read data straight to the port in one defect
    source = "rdata_bus[0]" if defect == "port" else "rdata_n"
    cell(lines, "BUFx2_ASAP7_75t_L", "u_apb.prdata_buffer", [("A", source), ("Y", "prdata")])
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def constraints(defect):
    enable = 0 if defect == "not_shift" else 1
    return ("create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]\n"
            "set_case_analysis 1 [get_ports scan_mode]\n"
            "set_case_analysis %d [get_ports scan_en]\n" % enable)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--defect", choices=DEFECTS, required=True)
    parser.add_argument("--out", required=True, help="folder for pewee_sfd.v, sfd_lane.v and shift.sdc")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, text in (("pewee_sfd.v", top(args.defect)), ("sfd_lane.v", partition(args.defect)),
                       ("shift.sdc", constraints(args.defect))):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
