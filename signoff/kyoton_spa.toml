include = "signoff/kyoton_spa.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Capture runs on the test clock of shift, at the same period and uncertainty.
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join scan chain segments of different clock domains"


[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "the last flop of a scan chain, wherever stitching by location puts it, drives its scan output in functional mode too; the tester reads scan_out only in shift mode, so the functional path to the port carries no data"

[[crossing]]
scheme = "synchroniser"
from = ["gen_lane[*].u_lane_rx.u_elastic_buffer.rd_gray", "gen_lane[*].u_lane_rx.u_elastic_buffer.wr_gray",
        "u_tx.u_fifo.rd_gray", "u_tx.u_fifo.wr_gray",
        "u_host.u_req_fifo.rd_gray", "u_host.u_req_fifo.wr_gray",
        "u_host.u_rsp_fifo.rd_gray", "u_host.u_rsp_fifo.wr_gray"]
reason = "Gray pointers of the asynchronous FIFOs, each bit into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["gen_lane[*].u_lane_rx.u_elastic_buffer.rd_stop_*", "gen_lane[*].u_lane_rx.u_elastic_buffer.wr_stop_*",
        "u_tx.u_fifo.rd_stop_*", "u_tx.u_fifo.wr_stop_*",
        "u_host.u_req_fifo.rd_stop_*", "u_host.u_req_fifo.wr_stop_*",
        "u_host.u_rsp_fifo.rd_stop_*", "u_host.u_rsp_fifo.wr_stop_*"]
reason = "reset handshake of each FIFO side, a request and its answer that stay high until the peer has stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_registers.cmp_credits_used", "u_host.u_registers.quiet_cycles"]
reason = "QUIET_CYCLES and CMP_CREDITS, each bit into a two-stage synchronizer; the core takes the bus only from two successive samples that agree, and the 600 ps bound on the crossing keeps a mixed sample to one core cycle, so the core holds the old or the new value of a write and never a mix"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.drop_responses", "u_host.status_core", "gen_lane[*].u_lane_rx.rx_locked_q"]
reason = "status bits and a lane's lock state, each a flag of its own that changes seldom and is read only through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_registers.link_errors_request", "u_host.u_link_errors.request_seen"]
reason = "request and acknowledge of the LINK_ERRORS read, a four-phase handshake; each side changes its level only after it has seen the other's through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_link_errors.snapshot"]
reason = "the LINK_ERRORS snapshot, loaded in the core when the synchronized request rises and held until the next request, which the emu side raises only after the acknowledge has fallen; the emu side reads it only while its synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "emu_rst_n", "tx_rst_n", "rx_rst_n*"]
reason = "asynchronous reset pins, each into the three-flop reset synchronizer of its domain"

[[crossing]]
scheme = "qualified"
from = ["gen_lane[*].u_lane_rx.u_elastic_buffer.mem", "u_tx.u_fifo.mem", "u_host.u_req_fifo.mem", "u_host.u_rsp_fifo.mem"]
reason = "FIFO words, read only after the synchronized Gray pointer shows them written"

# Saturation takes 65,535 events of each kind, which the top-level bench cannot make within the time
# that gate simulation allows, so the counters' unit bench saturates them. Mutants are drawn in the
# flattened top, which it does not instantiate, so it catches none of them.
[[extra_bench]]
top = "spa_link_errors_tb"
files = ["rtl/spa_sync.sv", "rtl/spa_link_errors.sv", "rtl/spa_host_registers.sv", "tests/unit/spa_link_errors_tb.sv"]
plusargs = ["+seed=1"]
