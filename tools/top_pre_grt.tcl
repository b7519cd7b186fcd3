# repairs at and after global route keep no cures against neighbours' noise: no limit asks for them,
# and on the wires into and over the partitions they took 24,000 buffers into the north channel's mouth
set_signoff_parts -noise_cures 0

# a release's own settings for global route, kept outside tools/
if {[info exists ::env(TOP_GRT_SETTINGS)] && $::env(TOP_GRT_SETTINGS) ne ""} {
  source $::env(TOP_GRT_SETTINGS)
}
