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

# in mission mode scan_en is 0, so no scan flop samples scan_in, and its setup paths are excepted
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in is sampled only in shift mode; under mission mode's case analysis scan_en is 0 and the scan multiplexers pass their functional inputs"

# lane j serves bank j only, so the bank bits of its slot are j by the interface and are not read
[[allow]]
what = "unread_input"
names = ["att_req_slot[0]", "att_req_slot[1]", "att_req_slot[8]", "att_req_slot[9]",
         "att_req_slot[16]", "att_req_slot[17]", "att_req_slot[24]", "att_req_slot[25]"]
reason = "the two low bits of a lane's slot name the bank, which is the lane's own; the interface requires them to equal the lane number"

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

# supply bumps on M9: a 50 um grid for each supply, on the straps of its own net, VSS offset by
# 25 um in x and y; none in the notch
[power]
sources.VDD = [
  ["M9", 5.5, 15.5], ["M9", 55.5, 15.5], ["M9", 105.5, 15.5], ["M9", 155.5, 15.5],
  ["M9", 205.5, 15.5], ["M9", 255.5, 15.5], ["M9", 305.5, 15.5], ["M9", 355.5, 15.5],
  ["M9", 5.5, 65.5], ["M9", 55.5, 65.5], ["M9", 105.5, 65.5], ["M9", 155.5, 65.5],
  ["M9", 205.5, 65.5], ["M9", 255.5, 65.5], ["M9", 305.5, 65.5], ["M9", 355.5, 65.5],
  ["M9", 5.5, 115.5], ["M9", 55.5, 115.5], ["M9", 105.5, 115.5], ["M9", 155.5, 115.5],
  ["M9", 205.5, 115.5], ["M9", 255.5, 115.5], ["M9", 305.5, 115.5], ["M9", 355.5, 115.5],
  ["M9", 5.5, 165.5], ["M9", 55.5, 165.5], ["M9", 105.5, 165.5], ["M9", 155.5, 165.5],
  ["M9", 205.5, 165.5], ["M9", 255.5, 165.5], ["M9", 305.5, 165.5], ["M9", 355.5, 165.5],
  ["M9", 5.5, 215.5], ["M9", 55.5, 215.5], ["M9", 105.5, 215.5], ["M9", 155.5, 215.5],
  ["M9", 205.5, 215.5], ["M9", 255.5, 215.5], ["M9", 305.5, 215.5], ["M9", 355.5, 215.5],
  ["M9", 5.5, 265.5], ["M9", 55.5, 265.5], ["M9", 105.5, 265.5], ["M9", 155.5, 265.5],
  ["M9", 5.5, 315.5], ["M9", 55.5, 315.5], ["M9", 105.5, 315.5], ["M9", 155.5, 315.5],
  ["M9", 5.5, 365.5], ["M9", 55.5, 365.5], ["M9", 105.5, 365.5], ["M9", 155.5, 365.5],
  ["M9", 5.5, 415.5], ["M9", 55.5, 415.5], ["M9", 105.5, 415.5], ["M9", 155.5, 415.5],
  ["M9", 5.5, 465.5], ["M9", 55.5, 465.5], ["M9", 105.5, 465.5], ["M9", 155.5, 465.5],
]
sources.VSS = [
  ["M9", 30.5, 40.5], ["M9", 80.5, 40.5], ["M9", 130.5, 40.5], ["M9", 180.5, 40.5],
  ["M9", 230.5, 40.5], ["M9", 280.5, 40.5], ["M9", 330.5, 40.5], ["M9", 30.5, 90.5],
  ["M9", 80.5, 90.5], ["M9", 130.5, 90.5], ["M9", 180.5, 90.5], ["M9", 230.5, 90.5],
  ["M9", 280.5, 90.5], ["M9", 330.5, 90.5], ["M9", 30.5, 140.5], ["M9", 80.5, 140.5],
  ["M9", 130.5, 140.5], ["M9", 180.5, 140.5], ["M9", 230.5, 140.5], ["M9", 280.5, 140.5],
  ["M9", 330.5, 140.5], ["M9", 30.5, 190.5], ["M9", 80.5, 190.5], ["M9", 130.5, 190.5],
  ["M9", 180.5, 190.5], ["M9", 230.5, 190.5], ["M9", 280.5, 190.5], ["M9", 330.5, 190.5],
  ["M9", 30.5, 240.5], ["M9", 80.5, 240.5], ["M9", 130.5, 240.5], ["M9", 180.5, 240.5],
  ["M9", 230.5, 240.5], ["M9", 280.5, 240.5], ["M9", 330.5, 240.5], ["M9", 30.5, 290.5],
  ["M9", 80.5, 290.5], ["M9", 130.5, 290.5], ["M9", 180.5, 290.5], ["M9", 30.5, 340.5],
  ["M9", 80.5, 340.5], ["M9", 130.5, 340.5], ["M9", 180.5, 340.5], ["M9", 30.5, 390.5],
  ["M9", 80.5, 390.5], ["M9", 130.5, 390.5], ["M9", 180.5, 390.5], ["M9", 30.5, 440.5],
  ["M9", 80.5, 440.5], ["M9", 130.5, 440.5], ["M9", 180.5, 440.5],
]
