# supply bumps: each pad as its footprint on the M9 straps (integration notes, Power)
include = ["signoff/sme.limits.toml", "signoff/bumps/sme.toml"]
design = "design.json"
patience = 6

[files]
synth = "build/sme/results/asap7/sme/base/1_2_yosys.v"
odb = "build/sme/results/asap7/sme/base/6_final.odb"
gds = "build/sme/results/asap7/sme/base/6_final.gds"

# scan ports in function mode: scan_en holds the chains, and the constraints give
# them the budget of the top's other core-clock ports to the partitions
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["flow/constraints/sme.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/sme.sdc"]

# hardened partition, placed four times
[[macro]]
name = "sme_partition"
lef = "build/sme_partition/views/sme_partition.lef"
gds = "build/sme_partition/results/asap7/sme_partition/base/6_final.gds"
lib = { slow = "build/sme_partition/views/sme_partition_slow.lib", fast = "build/sme_partition/views/sme_partition_fast.lib", typical = "build/sme_partition/views/sme_partition_typical.lib" }

# memories inside the partitions and in the top
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]
lib = { slow = "build/flow/liberty/fakeregfile_128x64.lib", typical = "build/flow/liberty/fakeregfile_128x64.lib", fast = "build/flow/liberty/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]
lib = { slow = "build/flow/liberty/fakeregfile_64x64.lib", typical = "build/flow/liberty/fakeregfile_64x64.lib", fast = "build/flow/liberty/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]
lib = { slow = "build/flow/liberty/fakeregfile_32x46.lib", typical = "build/flow/liberty/fakeregfile_32x46.lib", fast = "build/flow/liberty/fakeregfile_32x46.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/flow/liberty/fakeram_256x64.lib", typical = "build/flow/liberty/fakeram_256x64.lib", fast = "build/flow/liberty/fakeram_256x64.lib" }

[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/flow/liberty/fakeram_256x128.lib", typical = "build/flow/liberty/fakeram_256x128.lib", fast = "build/flow/liberty/fakeram_256x128.lib" }

[[macro]]
name = "fakeram7_256x32"
lib = { slow = "build/flow/liberty/fakeram7_256x32.lib", typical = "build/flow/liberty/fakeram7_256x32.lib", fast = "build/flow/liberty/fakeram7_256x32.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in[8]", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's own flops are stitched into the chains after global placement, between the last partition and scan_out, and between scan_in[8] and scan_out[8]; the RTL connects the partitions' chains itself"

# the AHB-Lite slave answers every burst and protection type alike
[[allow]]
what = "unread_input"
names = ["hburst", "hprot"]
reason = "an AHB-Lite slave without protection checks or burst-specific behaviour reads neither signal"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY); a slave without burst-specific behaviour treats SEQ as NONSEQ and BUSY as IDLE"

# clock-domain crossings between fabric_clk and core_clk
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_smp0_ready.ready_q", "u_smp1_ready.ready_q", "u_smp2_ready.ready_q", "u_smp3_ready.ready_q"]
modes = ["func"]
reason = "the core reset clears the sample-ready port registers at once, so smpN_tready falls with rst_n; their data input is gated by the core synchronizer output, which rst_n clears with them and which stays low two cycles after the release, so the asynchronous release meets the reset value and cannot make the register metastable"

[[crossing]]
scheme = "reset"
from = ["rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs; each reaches only its reset synchronizer and the port ready registers cleared with it"

[[crossing]]
scheme = "other"
from = ["rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the reset port through, so that scan capture controls the reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bus_req"]
reason = "four-phase request level from the AHB-Lite slave into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.bus_ack"]
reason = "four-phase acknowledge level from the core registers into fabric_clk"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
reason = "core reset level into fabric_clk; with the catch below, core-domain accesses end with ERROR from two fabric_clk cycles after the core logic enters reset until two after it leaves"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_ahb_slave.u_core_reset_catch.caught_n"]
stages = 3
modes = ["func"]
reason = "the core reset clears a fabric_clk flop asynchronously, and two flops synchronize its release, so that a core reset shorter than a fabric_clk period, which the level synchronizer can miss, still ends the access in progress with ERROR; test_mode holds the clear off in shift"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bus_addr", "u_ahb_slave.bus_write", "u_ahb_slave.bus_wdata"]
reason = "held request bus, stable while the request is high, captured in core_clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.bus_rdata"]
reason = "read data held while the acknowledge is high, captured in fabric_clk after the synchronized acknowledge"
