include = "signoff/kvc_top.limits.toml"
design = "design.json"

# reset: rst_n is asserted asynchronously and released through a two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n clears the two flops of kvc_reset_sync asynchronously; their release is synchronous to clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift rst_n is held high by the tester; the synchronizer flops are not on a chain"

# layout: views of the partition (the top flow's copy of its abstract, or the stand-in that the
# flow writes while there is none: -D bank_views=build/top_flow/placeholder), netlist, layout and modes
[vars]
bank_views = "build/top_flow/bank_views"

[files]
synth = "build/top_flow/synth/kvc_top.v"
def = "build/top_flow/orfs/results/asap7/kvc_top/base/6_final.def"
gds = "build/top_flow/orfs/results/asap7/kvc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvc_top.shift.sdc"]

[[macro]]
name = "kvc_bank"
lef = "$bank_views/kvc_bank.lef"
gds = "$bank_views/kvc_bank.gds"
lib = { slow = "$bank_views/kvc_bank_ss.lib", typical = "$bank_views/kvc_bank_tt.lib", fast = "$bank_views/kvc_bank_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in after the floorplan and its chains 16 to 19 are stitched after global placement; the RTL ties their outputs low"

# supply bumps on M9: a 50 um grid for each supply, VSS offset by 25 um in x and y
[power]
sources.VDD = [
  ["M9", 12.5, 12.5], ["M9", 62.5, 12.5], ["M9", 112.5, 12.5], ["M9", 162.5, 12.5],
  ["M9", 212.5, 12.5], ["M9", 262.5, 12.5], ["M9", 312.5, 12.5], ["M9", 12.5, 62.5],
  ["M9", 62.5, 62.5], ["M9", 112.5, 62.5], ["M9", 162.5, 62.5], ["M9", 212.5, 62.5],
  ["M9", 262.5, 62.5], ["M9", 312.5, 62.5], ["M9", 12.5, 112.5], ["M9", 62.5, 112.5],
  ["M9", 112.5, 112.5], ["M9", 162.5, 112.5], ["M9", 212.5, 112.5], ["M9", 262.5, 112.5],
  ["M9", 312.5, 112.5], ["M9", 12.5, 162.5], ["M9", 62.5, 162.5], ["M9", 112.5, 162.5],
  ["M9", 162.5, 162.5], ["M9", 212.5, 162.5], ["M9", 262.5, 162.5], ["M9", 312.5, 162.5],
  ["M9", 12.5, 212.5], ["M9", 62.5, 212.5], ["M9", 112.5, 212.5], ["M9", 162.5, 212.5],
  ["M9", 212.5, 212.5], ["M9", 262.5, 212.5], ["M9", 312.5, 212.5], ["M9", 12.5, 262.5],
  ["M9", 62.5, 262.5], ["M9", 112.5, 262.5], ["M9", 162.5, 262.5], ["M9", 12.5, 312.5],
  ["M9", 62.5, 312.5], ["M9", 112.5, 312.5], ["M9", 162.5, 312.5], ["M9", 12.5, 362.5],
  ["M9", 62.5, 362.5], ["M9", 112.5, 362.5], ["M9", 162.5, 362.5], ["M9", 12.5, 412.5],
  ["M9", 62.5, 412.5], ["M9", 112.5, 412.5], ["M9", 162.5, 412.5], ["M9", 12.5, 462.5],
  ["M9", 62.5, 462.5], ["M9", 112.5, 462.5], ["M9", 162.5, 462.5],
]
sources.VSS = [
  ["M9", 37.5, 37.5], ["M9", 87.5, 37.5], ["M9", 137.5, 37.5], ["M9", 187.5, 37.5],
  ["M9", 237.5, 37.5], ["M9", 287.5, 37.5], ["M9", 337.5, 37.5], ["M9", 37.5, 87.5],
  ["M9", 87.5, 87.5], ["M9", 137.5, 87.5], ["M9", 187.5, 87.5], ["M9", 237.5, 87.5],
  ["M9", 287.5, 87.5], ["M9", 337.5, 87.5], ["M9", 37.5, 137.5], ["M9", 87.5, 137.5],
  ["M9", 137.5, 137.5], ["M9", 187.5, 137.5], ["M9", 237.5, 137.5], ["M9", 287.5, 137.5],
  ["M9", 337.5, 137.5], ["M9", 37.5, 187.5], ["M9", 87.5, 187.5], ["M9", 137.5, 187.5],
  ["M9", 187.5, 187.5], ["M9", 237.5, 187.5], ["M9", 287.5, 187.5], ["M9", 337.5, 187.5],
  ["M9", 37.5, 237.5], ["M9", 87.5, 237.5], ["M9", 137.5, 237.5], ["M9", 187.5, 237.5],
  ["M9", 237.5, 237.5], ["M9", 287.5, 237.5], ["M9", 337.5, 237.5], ["M9", 37.5, 287.5],
  ["M9", 87.5, 287.5], ["M9", 137.5, 287.5], ["M9", 187.5, 287.5], ["M9", 37.5, 337.5],
  ["M9", 87.5, 337.5], ["M9", 137.5, 337.5], ["M9", 187.5, 337.5], ["M9", 37.5, 387.5],
  ["M9", 87.5, 387.5], ["M9", 137.5, 387.5], ["M9", 187.5, 387.5], ["M9", 37.5, 437.5],
  ["M9", 87.5, 437.5], ["M9", 137.5, 437.5], ["M9", 187.5, 437.5], ["M9", 37.5, 487.5],
  ["M9", 87.5, 487.5], ["M9", 137.5, 487.5], ["M9", 187.5, 487.5],
]
