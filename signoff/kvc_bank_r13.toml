include = "signoff/kvc_bank.limits.toml"
design = "designs/kvc_bank_r13.json"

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

# the wait of every move beat from its first issue, and of every fill at the head of the fill buffer with
# no move write into its bank, as the partition's own bench measures them at its pins; release 1.3 keeps
# release 1.2's figures (6 and 4) within the bounds of 8 and 4
[[goal]]
figure = "bench_max_move_wait_cycles"
max = 6

[[goal]]
figure = "bench_max_fill_wait_cycles"
max = 4
