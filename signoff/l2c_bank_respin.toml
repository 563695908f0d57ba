include = "signoff/l2c_bank_respin.limits.toml"
design = "$build/eco/bank_fill_no_merge/l2c_bank.json"

# The build folder of the run (BUILD), where make eco-rtl writes the patched
# copy with its design description and eco-synth its synthesis, the respin
# layout of make respin-bank, and the base's routed database after its
# timing ECO
[vars]
build = "build"
results = "build/bank/results/asap7/l2c_bank/respin"
base_results = "build/bank/results/asap7/l2c_bank/eco"

[files]
synth = "$build/eco/synth/bank-bank_fill_no_merge/netlist.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Metal-only change against the signed-off bank after its timing ECO
[frozen]
start = "$base_results/6_final.def"
keep = ["logic", "placement", "base_layers", "pins", "outline"]
except = [
  "t4_ack_members[*]", "t4_array_write", "t4_dirty_data[*]", "t4_dirty_mask[*]", "t4_fold",
  "t4_read_members[*]", "t4_touch", "t4_valid_data[*]", "t4_valid_mask[*]",
  "u_miss_table.active[*]", "u_miss_table.ahead_fold", "u_miss_table.ahead_joins[*]",
  "u_miss_table.fill_started[*]", "u_miss_table.filled[*]", "u_miss_table.merged[*]",
  "u_miss_table.present[*]", "u_miss_table.send[*]", "u_miss_table.state_event",
  "u_miss_table.waiter_valid[*]",
  "u_wait_buffer.ahead_insert[*]", "u_wait_buffer.g_slot[*].stored_members[*]",
  "u_wait_buffer.occupied[*]", "u_wait_buffer.released",
  "t4_alloc", "t4_evict", "t4_line_miss", "u_miss_table.ahead_alloc[*]", "u_miss_table.ahead_allocated",
  "u_miss_table.ahead_evict", "u_miss_table.ahead_line_miss", "u_miss_table.first_taken_ahead",
  "u_miss_table.victim_pending[*]",
]
reason = "the respin's merge rule: the merge side's wait takes the matched entry's fill_started through spare gates, which every register listed reads through the T3 decision (its merge, acknowledgement, fill and sector state, the T4 outputs and the wait buffer's insert). Where synthesis shares a wait pin between the merge side and the resident side, the new gate passes the old wait unless the line matches, so the allocation's registers (t4_alloc to victim_pending) read spare gates with their function unchanged, since an allocation needs no line match; equiv and rtl prove the result against the patched RTL"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/l2c_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2c_bank.shift.sdc"]

# Port budgets, derived from the top level's in the Karaganda-L2C constraints, section Partition budgets

# Crossbar lanes and acknowledgements, a far copy's through the near copy's feedthroughs
[[timing.port]]
name = ["xbar_*", "ack_*", "init_done"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Feedthroughs, 420 ps left from pin to pin
[[timing.port]]
name = ["ft_*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Data array, facing the top's array port registers
[[timing.port]]
name = ["array_*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Next level, a near copy's through the far copy's feedthroughs
[[timing.port]]
name = ["next_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Reset from the last stage of the top's reset pipeline
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clock and scan, as the top's own ports
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift, the top's budget and the spine's scan enable tree
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Memories, with the project's own models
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
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches eight chains by location after global placement"

# The partition's own directed random bench: every read's data against a
# reference, folds racing fills, a full table behind a slow next level
[[extra_bench]]
top = "l2c_bank_test"
files = ["tests/bank/l2c_bank_test.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# Credits, fills and write-backs held back: acks within credits, no miss
# ahead of its victim's write-back, replacement by age
[[extra_bench]]
top = "l2c_bank_hold_test"
files = ["tests/bank/l2c_bank_hold_test.sv"]
plusargs = ["+seed=1"]

# The respin's directed check: a read after beat 0 of a fill waits and
# replays as a sector miss of its own, while one before it still merges
[[extra_bench]]
top = "bank_fill_no_merge_test"
files = ["eco/tests/bank_fill_no_merge_test.sv"]
