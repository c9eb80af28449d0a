include = "signoff/pomelo.limits.toml"
design = "design.json"

# Every tool's time-out is four times the command's own (15 minutes for a Yosys step, 60 for an
# OpenROAD session). In the release 1.0 run at four jobs on this machine, the functional SS timing
# audit took 46.5 minutes, the shift SS audit 42.5 and the RTL reader 12.7, and on a machine that
# built the layout 2.1 times slower the audit and the reader ran past 60 and 15 minutes. Twice the
# slower machine's time needs 199 minutes for the audit and 54 for the reader.
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/pomelo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pomelo_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot", "axi_wstrb"]
reason = "fixed fields of single-ID 16-beat INCR bursts with every byte written"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]", "axi_awaddr[8]"]
reason = "every spill burst is 16 beats of 32 bytes, so burst addresses in the ring are 512-byte aligned"

[[allow]]
what = "unread_input"
names = ["arc_data[1]", "arc_data[97]", "arc_data[193]", "arc_data[289]", "arc_data[385]", "arc_data[481]", "arc_data[577]", "arc_data[673]"]
reason = "bit 1 of each lane's arc word is reserved and 0 (interface, arc word)"

[[allow]]
what = "unread_input"
names = ["axi_bid"]
reason = "the spill unit issues every burst on ID 0, so the response ID carries nothing (interface, AXI write port)"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, and bits 1:0 are ignored (interface, register port)"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.req_x", "u_regs.ack_x"]
reason = "four-phase register handshake: the request toggles into clk and the acknowledge back into cfg_clk through two-register synchronisers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.u_sync.stage1"]
modes = ["func"]
reason = "the core reset is asserted and released through the same two-register synchroniser on clk, and then acts synchronously (interface, Resets)"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_rst_cfg.u_sync.stage1"]
modes = ["func"]
reason = "the register port's reset is asserted and released through the same two-register synchroniser on cfg_clk, and then acts synchronously (interface, Resets)"

[[crossing]]
scheme = "reset"
from = ["core_in_reset"]
modes = ["func"]
reason = "the core's reset state enters the register port only through its synchroniser on cfg_clk, so that no request starts while the core is held"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.we_x", "u_cfg.wdata_x", "u_cfg.addr_x"]
to = ["u_regs.held_we", "u_regs.held_wdata", "u_regs.held_addr"]
reason = "write flag, address and data are held stable from before the request toggles until the acknowledge returns, and clk takes them only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_x", "u_regs.err_x"]
to = ["u_cfg.cfg_rdata", "u_cfg.cfg_err"]
reason = "read data and error are held stable from before the acknowledge toggles, and cfg_clk takes them only on the synchronised acknowledge"

# FAULTS
# Each patch puts a fault into the RTL, and the bench run that fails names must catch it. The
# numbered patches take one ordering rule of the protocol models out, for the holds run.
[[fault]]
patch = "tests/faults/fault1_no_bypass.patch"
fails = "bench:run/test=holds,cases=late_queue"

[[fault]]
patch = "tests/faults/fault2_no_hazard_check.patch"
fails = "bench:run/test=holds,cases=late_queue"

[[fault]]
patch = "tests/faults/fault4_hold_read_after_swap.patch"
fails = "bench:run/test=holds,cases=late_queue"

[[fault]]
patch = "tests/faults/fault5_release_before_grant.patch"
fails = "bench:run/test=holds,cases=late_queue"

[[fault]]
patch = "tests/faults/fault6_swap_at_list_write.patch"
fails = "bench:run/test=holds,cases=late_queue"

# The link allocation's check that the oldest recorded operation is still requested; the sustained
# load of the workload run must catch its loss.
[[fault]]
patch = "tests/faults/allocation_stale_oldest.patch"
fails = "bench:run/test=workload,case=sustained"

# The record of the oldest waiting operation shows at no port, so the link bank's own checks,
# which the run list leaves out, must catch a record that stays set.
[[fault]]
patch = "tests/faults/checks/oldest_record_stale.patch"
command = "make -f tb/bench.mk link-bank-checks"
says = "Assertion failed in pomelo_tb.dut.g_cluster[2].u_cluster.u_links.u_checks"

[[fault]]
patch = "tests/faults/spill_error_first.patch"
fails = "bench:run/test=errors,case=review_r1"

# A compaction's waiting free steered to the other cluster, once in each list of cases
[[fault]]
patch = "tests/faults/compact_free_side.patch"
fails = "bench:run/test=cases,cases=compact"

[[fault]]
patch = "tests/faults/compact_free_side_queue.patch"
fails = "bench:run/test=cases,cases=compact_queue,ring_size=150528"

[[fault]]
patch = "tests/faults/start_held_by_pass.patch"
fails = "bench:run/test=restart,case=cap,seed=3"

[[fault]]
patch = "tests/faults/start_back_to_wptr.patch"
fails = "bench:run/test=restart,case=cap,seed=3"

# A list scan of the live compaction that holds a slot with nothing to free, and a swap that does not
# wait for a scan
[[fault]]
patch = "tests/faults/compact_scan_every.patch"
fails = "bench:run/test=workload,case=sustained"

[[fault]]
patch = "tests/faults/compact_scan_swap.patch"
fails = "bench:run/test=burst,case=burst"
