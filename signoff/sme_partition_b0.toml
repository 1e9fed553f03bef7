# the eco cell cap, 3% of the a0 database of the same build (eco/write_eco_cap.tcl)
include = ["signoff/sme_partition.limits.toml", "build/sme_partition/eco_cap.toml"]
design = "designs/sme_partition.json"
patience = 4

# the frozen netlist and the b0 eco's final database
[files]
synth = "build/sme_partition/results/asap7/sme_partition/base/1_2_yosys.v"
odb = "build/sme_partition/results/asap7/sme_partition/b0/6_final.odb"
gds = "build/sme_partition/results/asap7/sme_partition/b0/6_final.gds"

# B-stepping hold uncertainty (specification, B0 ECO)
[[timing.clock]]
name = "core_clk"
uncertainty_ns = [0.010, 0.027]

# port budgets derived from the top's timing (specification, partition port budgets)
[[timing.port]]
name = "smp_t*"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "smp_tready"
modes = ["func"]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tap_*"
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["flow/constraints/sme_partition.sdc", "eco/constraints/b0.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/sme_partition.sdc", "eco/constraints/b0.sdc"]

# delay-line and accumulator macros: run-time Liberty copies without power groups, own models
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

# memories of the top, which the partition's bench simulates around it
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# descriptor A's reserved bits
[[allow]]
what = "unread_input"
names = ["cfg_wdata[1]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "bits 1 and 25 to 31 of descriptor A are reserved and ignored; the partition stores only the fields that it reads, and the top keeps the whole word for reads"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# the eco changes the routed a0 database, whose clock tree, ports and logic stay as they are
[frozen]
start = "build/sme_partition/results/asap7/sme_partition/base/6_final.odb"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]

