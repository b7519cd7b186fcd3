include = "signoff/kvc_top.limits.toml"
# release 1.3's top runs and +test=overrun_enable. Seeds 3 to 5 of the random traffic share one run,
# since a bench takes at most twelve runs.
design = "designs/kvc_top_r14.json"

# the function alone: the SRAM macros take their models, and no layout file is named
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# CTRL bit 1 must act on a fill overrun exactly within the interface's window for a CTRL write, each
# side seen to fail the new run
[[fault]]
name = "overrun_early"
patch = "tests/cases/fault_overrun_early.patch"
build = "make r14-src"
fails = "bench:run/test=overrun_enable"

[[fault]]
name = "overrun_late"
patch = "tests/cases/fault_overrun_late.patch"
build = "make r14-src"
fails = "bench:run/test=overrun_enable"
