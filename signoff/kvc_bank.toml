include = "signoff/kvc_bank.limits.toml"
design = "designs/kvc_bank.json"

[files]
synth = "build/bank_flow/synth/kvc_bank.v"
def = "build/bank_flow/orfs/results/asap7/kvc_bank/base/6_final.def"
gds = "build/bank_flow/orfs/results/asap7/kvc_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvc_bank.shift.sdc"]

# port budgets of the partition, derived from the top's routes in the floorplan document
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.03, 0.66]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.03, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# the top's macros, for the bench that tests the bank where it stands
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# the arbiter does not use the beat's age yet; the age limit, a planned change to the arbiter, reads it
[[allow]]
what = "unread_input"
names = ["mv_age"]
reason = "the beat command carries its age from the first issue so that the planned age limit in the arbiter needs no new pin"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the four chains are stitched after global placement; the RTL ties scan_out low"

[power]
mode = "func"
