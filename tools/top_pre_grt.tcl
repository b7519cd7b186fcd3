# repairs at and after global route keep no cures against neighbours' noise: no limit asks for them,
# and on the wires into and over the partitions they took 24,000 buffers into the north channel's mouth
set_signoff_parts -noise_cures 0
