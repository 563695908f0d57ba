include = "signoff/l2c_port.limits.toml"
design = "designs/l2c_port.json"

[vars]
build = "build/top"
results = "build/top/results/asap7/l2c_port/base"
bank_results = "build/bank/results/asap7/l2c_bank/base"
bank_views = "build/bank/abstract"

[files]
synth = "$build/synth/l2c_port.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/l2c_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2c_port.shift.sdc"]

# Bank partition, hardened once and placed four times
[[macro]]
name = "l2c_bank"
lef = "$bank_views/l2c_bank.lef"
gds = "$bank_results/6_final.gds"
lib = { slow = "$bank_views/l2c_bank_slow.lib", typical = "$bank_views/l2c_bank_typical.lib", fast = "$bank_views/l2c_bank_fast.lib" }

# Memories, with the project's own models; the tags and line buffers sit inside the banks
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every top flop for its scan twin after the floorplan and stitches the top's own flops ahead of the banks by location"

# Lockup latches between the partitions' chains
[[allow]]
what = "latch"
names = ["*u_lockup_bank*"]
reason = "a lockup latch after each bank's scan output holds shift data half a cycle across the partitions' clock skew"
