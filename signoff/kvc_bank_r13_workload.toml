# release 1.3's partition under the top bench's workload, where it stands as u_bank0: its power there is the
# partition's current in the top's supply analysis (signoff/kvc_top_r13.toml), because the partition's own
# bench drives every pin in nearly every cycle and is no workload. Only its power check is run
# (make r13-bank-power).
include = "signoff/kvc_bank.limits.toml"
design = "designs/kvc_bank_r13_workload.json"

[files]
synth = "build/r13/bank_flow/synth/kvc_bank.v"
def = "build/r13/bank_flow/orfs/results/asap7/kvc_bank/base/6_final.def"
gds = "build/r13/bank_flow/orfs/results/asap7/kvc_bank/base/6_final.gds"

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

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# the aged compare reads only bits 3 and 2 of the age, which say whether a beat was refused before
[[allow]]
what = "unread_input"
names = ["mv_age[0]", "mv_age[1]"]
reason = "the top adds 4 to the age at each re-issue, so bits 1 and 0 carry nothing that the age limit reads"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the four chains are stitched after global placement; the RTL ties scan_out low"

[power]
mode = "func"
