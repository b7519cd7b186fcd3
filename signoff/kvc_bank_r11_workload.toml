# release 1.1's partition under the top bench's workload, where it stands as u_bank0: its power there is the
# partition's current in the top's supply analysis (signoff/kvc_top_r11.toml), because the partition's own
# bench drives every pin in nearly every cycle and is no workload. Only its power check is run
# (make r11-bank-power).
include = "signoff/kvc_bank.limits.toml"
design = "designs/kvc_bank_r11_workload.json"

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
  # gates of the old cones that only the changed endpoints read; release 1.0's change and this one
  # remove them
  "_11644_", "_11645_", "_11650_", "_11652_", "_11654_", "_11673_", "_11674_", "_11675_",
  "_11676_", "_11680_", "_11682_", "_11683_", "_11687_", "_11691_", "_11693_", "_11694_",
  "_11696_", "_11700_", "_11702_", "_11703_", "_11707_", "_11711_", "_11713_", "_11714_",
  "_11722_", "_11725_", "_11733_", "_11736_", "_11740_", "_11744_", "_11746_", "_11747_",
  "_11755_", "_11758_", "_12532_", "_13346_", "_13750_", "_13752_", "_13753_", "_13754_",
  "_13756_", "_13757_", "_13758_", "_13759_", "_13760_", "_13761_", "_13762_", "_13763_",
  "_13764_", "_13955_", "_13978_", "_13980_", "_15941_", "_15976_", "_16005_", "_16008_",
  "_16009_", "_16014_", "_16015_", "rebuffer1835", "rebuffer1836", "rebuffer1876", "rebuffer1880", "rebuffer1881",
  "rebuffer1884", "rebuffer1890", "rebuffer2212", "remap3379", "remap3383", "remap3384",
  # the registers of both changes: release 1.0's registered age bits, and this release's fill count,
  # the register of the fill head's sub-bank and the arbiter's copy of the move write's valid; each
  # joins the clock tree at a leaf
  "mv_age_q[2]$_DFF_P_", "mv_age_q[3]$_DFF_P_", "fill_wait[0]$_DFFE_PP_", "fill_wait[1]$_DFFE_PP_",
  "fill_sub_bank_q$_DFF_P_", "move_write_copy$_SDFF_PP0_",
]
reason = "release 1.0's age limit and release 1.1's fill wait limit are made on the routed partition; only removed gates and the new registers differ"

# cells added, resized and removed by both changes, as a share of the partition's cells
[[goal]]
figure = "eco_cells_pct"
value = "100 * (cells_added + cells_resized + cells_removed) / logic_cells"
max = 3.0

# the wait of every move beat from its first issue, and of every fill at the head of the fill buffer with
# no move write into its bank, as the partition's own bench measures them at its pins
