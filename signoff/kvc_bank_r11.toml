include = "signoff/kvc_bank.limits.toml"
design = "designs/kvc_bank_r11.json"

[files]
synth = "build/eco11/synth/kvc_bank.v"
def = "build/eco11/orfs/results/asap7/kvc_bank/eco/6_final.def"
gds = "build/eco11/orfs/results/asap7/kvc_bank/eco/6_final.gds"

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

# the change is made on the routed partition, which keeps its outline, ports and the place of every cell
# that the change leaves
[frozen]
start = "build/bank_flow/orfs/results/asap7/kvc_bank/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # gates of the old cones that only the changed endpoints read; the change removes them
  "_11645_", "_11673_", "_11674_", "_11675_", "_11676_", "_11680_", "_11682_", "_11683_",
  "_11687_", "_11691_", "_11693_", "_11694_", "_11696_", "_11700_", "_11702_", "_11703_",
  "_11707_", "_11711_", "_11713_", "_11714_", "_11722_", "_11725_", "_11733_", "_11736_",
  "_11740_", "_11744_", "_11746_", "_11747_", "_11755_", "_11758_", "_13346_", "_13955_",
  "_13978_", "_13980_", "_15976_", "_16005_", "_16008_", "_16009_", "_16014_", "_16015_",
  "rebuffer1836", "rebuffer2212",
  # the registered age of the move command, which the age limit reads; each joins the clock tree at a leaf
  "mv_age_q[2]$_DFF_P_", "mv_age_q[3]$_DFF_P_",
]
reason = "the age limit in the arbiter is made on the routed partition; only removed gates and the new age register differ"

# cells added, resized and removed by the change, as a share of the partition's cells
[[goal]]
figure = "eco_cells_pct"
value = "100 * (cells_added + cells_resized + cells_removed) / logic_cells"
max = 3.0
