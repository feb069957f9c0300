# Free sites beside every cell, by level
# The distributor's multiplexers and repeaters gather in front of the FIFO pin faces.
# Packed there without room between them, their pins could not all be reached, and
# the router gave up with 2,749 markers in that strip.
set padding [dict get {itm_slice 0 itm_distributor 1 vervain_itm 0} $level]
set_placement_padding -global -left $padding -right $padding
