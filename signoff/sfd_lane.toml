include = "signoff/sfd_lane.limits.toml"
design = "designs/sfd_lane.json"

[files]
synth = "build/sfd_lane/synth/synth.v"
def = "build/sfd_lane/final.def"
gds = "build/sfd_lane/final.gds"

# modes, main mode first

[[mode]]
name = "func_a"
sdc = ["constraints/sfd_lane/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/sfd_lane/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfd_lane/shift.sdc"]

# partition port budgets, derived in the specification (Port budgets, Partition)

[[timing.port]]
name = ["exp_valid", "exp_data", "rec_ready"]
input_ns = [0.0, 0.200]
modes = ["func_a", "func_b"]

[[timing.port]]
name = ["exp_credit", "rec_valid", "rec_data"]
output_ns = [0.0, 0.250]
modes = ["func_a", "func_b"]

[[timing.port]]
name = ["rx_data", "rx_valid"]
input_ns = [0.0, 0.470]
against = "pin"
modes = ["func_a"]

[[timing.port]]
name = ["rx_data", "rx_valid"]
input_ns = [0.0, 0.740]
against = "pin"
modes = ["func_b"]

# drivers and loads at every port

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# while shifting, the functional ports move with scan_clk

[[timing.port]]
name = ["scan_in", "scan_en", "exp_valid", "exp_data", "rec_ready", "rx_data", "rx_valid"]
input_ns = [0.0, 5.0]
modes = ["shift"]

[[timing.port]]
name = ["scan_out", "exp_credit", "rec_valid", "rec_data"]
output_ns = [0.0, 5.0]
modes = ["shift"]

# macros: the kit's register files and the 64x28 RAM ship no usable model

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
scheme = "synchroniser"
from = ["cfg_req"]
to = ["u_cfg.u_req_sync.stage1"]
reason = "configuration request of the four-phase handshake from pclk"

[[crossing]]
scheme = "synchroniser"
from = ["irq_ack"]
to = ["u_irq.g_ack_sync[*].u_sync.stage1"]
reason = "interrupt acknowledges from pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.wr_gray", "u_elastic.rd_gray", "u_exp_fifo.wr_gray", "u_exp_fifo.rd_gray", "u_rec_fifo.wr_gray", "u_rec_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.flush", "u_exp_fifo.u_flush_core.stage2", "u_elastic.overflow_toggle", "u_elastic.u_flush_wr.stage2"]
reason = "flush levels and the overflow toggle, each held for many cycles of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_elastic.storage"]
reason = "elastic buffer words, read only once the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["cfg_write", "cfg_addr", "cfg_wdata"]
reason = "held by the top from before cfg_req rises until cfg_ack is seen, and used only behind the cfg_req synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel_b", "u_clocks.u_rate_mux.enable_a", "u_clocks.u_rate_mux.enable_b"]
gated_by = ["scan_mode", "rate_sel_b", "u_clocks.u_rate_mux.enable_a", "u_clocks.u_rate_mux.enable_b"]
reason = "glitch-free clock mux: the rate request and the other side's enable meet ahead of each side's two-flop select synchronizer; rates change only with the lanes idle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n"]
reason = "two-flop reset synchronizers in every domain that each reset reaches"

# inputs that the logic does not read

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the configuration address is a byte address of 32-bit registers; its two low bits are always 0 and no register decodes them"
