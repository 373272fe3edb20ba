include = "signoff/pewee_sfd.limits.toml"
design = "designs/pewee_sfd.json"
patience = 3

[files]
synth = "build/pewee_sfd/synth/synth.v"
def = "build/pewee_sfd/final.def"
gds = "build/pewee_sfd/final.gds"

# modes, main mode first

[[mode]]
name = "func_a"
sdc = ["constraints/pewee_sfd/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/pewee_sfd/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pewee_sfd/shift.sdc"]

# drivers and loads at every port

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# stream handshakes, budgets from the specification (Port budgets, Top level)

[[timing.port]]
name = ["pat_ready"]
output_ns = [0.0, 0.340]
modes = ["func_a", "func_b"]

[[timing.port]]
name = ["fail_ready"]
input_ns = [0.0, 0.250]
modes = ["func_a", "func_b"]

# while shifting, the functional ports move with scan_clk

[[timing.port]]
name = ["scan_in", "scan_en", "rx*_data", "rx*_valid", "pat_valid", "pat_lane", "pat_data", "fail_ready", "psel", "penable", "pwrite", "paddr", "pwdata"]
input_ns = [0.0, 5.0]
modes = ["shift"]

[[timing.port]]
name = ["scan_out", "pat_ready", "fail_valid", "fail_data", "prdata", "pready", "pslverr", "irq"]
output_ns = [0.0, 5.0]
modes = ["shift"]

# the hardened lane partition, four copies; views from its routed database

[[macro]]
name = "sfd_lane"
lef = "build/sfd_lane/views/sfd_lane.lef"
gds = "build/sfd_lane/final.gds"
lib = { slow = "build/sfd_lane/views/sfd_lane_ss.lib", fast = "build/sfd_lane/views/sfd_lane_ff.lib", typical = "build/sfd_lane/views/sfd_lane_tt.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/macros/fakeram7_64x28.v"]

# scan

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched by location after global placement"

# clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n", "presetn"]
to = ["u_clocks.*"]
reason = "two-flop reset synchronizers of the top, asserted at once and released on the second edge: core_rst_n and lane_rst_n into core_clk, and all three resets into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.flush"]
reason = "the top's copies of the lanes' CTRL.FLUSH bits into the lane feeds' two-flop synchronizers. Each is a level that changes only when its lane acknowledges a write to CTRL"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.cfg_ack"]
reason = "configuration acknowledge of the four-phase handshake, a lane clock flop, into a two-flop synchronizer in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.irq_req"]
reason = "interrupt requests, lane clock flops held high until the returned acknowledge is seen, into two-flop synchronizers in pclk"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.cfg_rdata"]
reason = "lane read data, loaded at the lane edge that raises cfg_ack and held while cfg_ack is high. prdata takes it only once the cfg_ack synchronizer shows the acknowledge, at the edge that drops cfg_req"

# pins whose synchronizers sit inside the partition, where the partition's own crossing entries cover them

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n"]
reason = "raw resets into the partitions. Each partition releases them through two-flop reset synchronizers, core_rst_n in core_clk and the lane clock, lane_rst_n in core_clk, the lane clock and rx_wclk"

[[crossing]]
scheme = "other"
from = ["u_apb.cfg_req"]
reason = "configuration request of the four-phase handshake, a pclk flop raised one cycle after address and data are loaded and dropped when the acknowledge is seen. The partition synchronizes it with two flops in the lane clock"

[[crossing]]
scheme = "other"
from = ["u_apb.cfg_write", "u_apb.cfg_addr", "u_apb.cfg_wdata"]
reason = "access direction, address and write data, shared by the four lanes. They are loaded one pclk cycle before the addressed lane's cfg_req rises and change again only when the next access starts, after the acknowledge was seen. A lane reads them only in the one lane cycle in which its synchronized request is high and cfg_ack still low"

[[crossing]]
scheme = "other"
from = ["u_irq.g_source[*].u_req_sync.stage2"]
to = ["u_lane*.irq_ack"]
reason = "interrupt acknowledges, the last stage of each pclk request synchronizer returned as a level (high while the top's handshake is in reset). The partition synchronizes each with two flops in the lane clock and clears the request on its rise"

[[crossing]]
scheme = "other"
from = ["u_apb.rate_sel_b"]
reason = "rate select, a pclk register that software changes only while the lanes are idle. In each partition it is gated by scan_mode and reaches the glitch-free mux's two-flop select synchronizers on rate_a and rate_b"

# outputs that the logic holds constant

[[allow]]
what = "constant_output"
names = ["fail_data[94]", "fail_data[95]", "fail_data[96]", "fail_data[97]", "fail_data[98]", "fail_data[99]", "fail_data[100]", "fail_data[101]", "fail_data[102]", "fail_data[103]", "fail_data[104]", "fail_data[105]", "fail_data[106]", "fail_data[107]", "fail_data[108]", "fail_data[109]", "fail_data[110]", "fail_data[111]", "fail_data[112]", "fail_data[113]", "fail_data[114]", "fail_data[115]", "fail_data[116]", "fail_data[117]", "fail_data[118]", "fail_data[119]", "fail_data[120]", "fail_data[121]", "fail_data[122]", "fail_data[123]", "fail_data[124]", "fail_data[125]", "fail_data[126]", "fail_data[127]"]
reason = "a fail record fills bits 91 to 0 of the fail stream and its lane number bits 93 and 92; the interface defines bits 127 to 94 as zero"

# inputs that the logic does not read

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32 bits wide at byte addresses, and the interface ignores paddr bits 1 and 0"
