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
sdc = ["constraints/kvc_top.func.sdc", "constraints/kvc_top.macros.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvc_top.shift.sdc", "constraints/kvc_top.macros.sdc"]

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

# supply bumps on M9: a 50 um grid for each supply, centred on straps of its own net (their pitch
# is 50/9 um, so the grid steps 50.004 um in x), VSS offset by 25 um in x and y; none in the notch
[power]
sources.VDD = [
  ["M9", 4.19, 15.5], ["M9", 54.194, 15.5], ["M9", 104.198, 15.5], ["M9", 154.202, 15.5],
  ["M9", 204.206, 15.5], ["M9", 254.21, 15.5], ["M9", 304.214, 15.5], ["M9", 354.218, 15.5],
  ["M9", 4.19, 65.5], ["M9", 54.194, 65.5], ["M9", 104.198, 65.5], ["M9", 154.202, 65.5],
  ["M9", 204.206, 65.5], ["M9", 254.21, 65.5], ["M9", 304.214, 65.5], ["M9", 354.218, 65.5],
  ["M9", 4.19, 115.5], ["M9", 54.194, 115.5], ["M9", 104.198, 115.5], ["M9", 154.202, 115.5],
  ["M9", 204.206, 115.5], ["M9", 254.21, 115.5], ["M9", 304.214, 115.5], ["M9", 354.218, 115.5],
  ["M9", 4.19, 165.5], ["M9", 54.194, 165.5], ["M9", 104.198, 165.5], ["M9", 154.202, 165.5],
  ["M9", 204.206, 165.5], ["M9", 254.21, 165.5], ["M9", 304.214, 165.5], ["M9", 354.218, 165.5],
  ["M9", 4.19, 215.5], ["M9", 54.194, 215.5], ["M9", 104.198, 215.5], ["M9", 154.202, 215.5],
  ["M9", 204.206, 215.5], ["M9", 254.21, 215.5], ["M9", 304.214, 215.5], ["M9", 354.218, 215.5],
  ["M9", 4.19, 265.5], ["M9", 54.194, 265.5], ["M9", 104.198, 265.5], ["M9", 154.202, 265.5],
  ["M9", 4.19, 315.5], ["M9", 54.194, 315.5], ["M9", 104.198, 315.5], ["M9", 154.202, 315.5],
  ["M9", 4.19, 365.5], ["M9", 54.194, 365.5], ["M9", 104.198, 365.5], ["M9", 154.202, 365.5],
  ["M9", 4.19, 415.5], ["M9", 54.194, 415.5], ["M9", 104.198, 415.5], ["M9", 154.202, 415.5],
  ["M9", 4.19, 465.5], ["M9", 54.194, 465.5], ["M9", 104.198, 465.5], ["M9", 154.202, 465.5],
]
sources.VSS = [
  ["M9", 29.192, 40.5], ["M9", 79.196, 40.5], ["M9", 129.2, 40.5], ["M9", 179.204, 40.5],
  ["M9", 229.208, 40.5], ["M9", 279.212, 40.5], ["M9", 329.216, 40.5], ["M9", 29.192, 90.5],
  ["M9", 79.196, 90.5], ["M9", 129.2, 90.5], ["M9", 179.204, 90.5], ["M9", 229.208, 90.5],
  ["M9", 279.212, 90.5], ["M9", 329.216, 90.5], ["M9", 29.192, 140.5], ["M9", 79.196, 140.5],
  ["M9", 129.2, 140.5], ["M9", 179.204, 140.5], ["M9", 229.208, 140.5], ["M9", 279.212, 140.5],
  ["M9", 329.216, 140.5], ["M9", 29.192, 190.5], ["M9", 79.196, 190.5], ["M9", 129.2, 190.5],
  ["M9", 179.204, 190.5], ["M9", 229.208, 190.5], ["M9", 279.212, 190.5], ["M9", 329.216, 190.5],
  ["M9", 29.192, 240.5], ["M9", 79.196, 240.5], ["M9", 129.2, 240.5], ["M9", 179.204, 240.5],
  ["M9", 229.208, 240.5], ["M9", 279.212, 240.5], ["M9", 329.216, 240.5], ["M9", 29.192, 290.5],
  ["M9", 79.196, 290.5], ["M9", 129.2, 290.5], ["M9", 179.204, 290.5], ["M9", 29.192, 340.5],
  ["M9", 79.196, 340.5], ["M9", 129.2, 340.5], ["M9", 179.204, 340.5], ["M9", 29.192, 390.5],
  ["M9", 79.196, 390.5], ["M9", 129.2, 390.5], ["M9", 179.204, 390.5], ["M9", 29.192, 440.5],
  ["M9", 79.196, 440.5], ["M9", 129.2, 440.5], ["M9", 179.204, 440.5],
]
