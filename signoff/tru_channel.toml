include = "signoff/tru_channel.limits.toml"
design = "designs/tru_channel.json"

[files]
synth = "build/flow/tru_channel/results/asap7/tru_channel/base/1_2_yosys.v"
odb = "build/flow/tru_channel/results/asap7/tru_channel/base/6_final.odb"
gds = "build/flow/tru_channel/results/asap7/tru_channel/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tru_channel_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/tru_channel_scan.sdc"]

# Port budgets of the partition. The top's side of each core-side path gets
# the larger share, because the buses of partitions 0 and 3 cross a neighbour.
[[timing.port]]
name = ["ch_valid", "ch_cmd", "ch_addr", "ch_data", "ch_be"]
modes = ["func"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = ["evt_ready", "beat_ready", "csr_req", "csr_we", "csr_addr", "csr_wdata"]
modes = ["func"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = ["evt_valid", "evt_cmd", "evt_addr", "evt_data", "evt_be", "evt_hit",
        "beat_valid", "beat_data", "beat_restart", "csr_ack", "csr_rdata", "csr_err",
        "ch_down", "ch_unavailable", "evt_dropped"]
modes = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# crossings between ch_clk and core_clk
# Registers go by the names of their output nets in the netlist. Synthesis
# merges the top bit of each Gray pointer with the top bit of its binary count,
# and names each write pointer after the synchronizer input that it drives.
[[crossing]]
scheme = "synchroniser"
from = ["u_evt_fifo.u_write_sync.d", "u_evt_fifo.read_gray", "u_evt_fifo.read_bin",
        "u_beat_fifo.u_write_sync.d", "u_beat_fifo.read_gray", "u_beat_fifo.read_bin",
        "u_evt_loss.loss_gray", "u_evt_loss.loss_bin", "req_toggle", "ack_toggle"]
reason = "Gray-coded FIFO pointers and loss count, and the register bridge's request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from = ["u_evt_fifo.gen_entry*", "u_beat_fifo.gen_entry*"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["hold_write", "hold_addr", "hold_wdata", "ack_rdata"]
reason = "bridge fields, held while their toggle crosses and taken after it"

# resets and test ports
[[crossing]]
scheme = "other"
from = ["ch_rst_n", "core_rst_n"]
modes = ["scan"]
reason = "in test mode the reset synchronizers are bypassed, and the tester holds both resets through shift"

[[crossing]]
scheme = "reset"
from = ["ch_rst_n", "core_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-stage synchronizer in both domains"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls, held by case analysis in every mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after synthesis and stitches the chains after placement"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# committed hand-off views (make handoff views)
[[rebuilt]]
committed = "views/tru_channel/tru_channel.lef"
built = "build/handoff/tru_channel/tru_channel.lef"

[[rebuilt]]
committed = "views/tru_channel/tru_channel_*.lib"
built = "build/handoff/tru_channel/tru_channel_*.lib"
