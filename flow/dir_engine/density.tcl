# Lower density at the table's crossroads
# The read ports of every output channel and check meet in the middle of the block. Run N13's
# router left most of its markers in a square of about 25 um there (M2 shorts and end-of-line keep-outs,
# with a cell utilization no higher than the block's), so the placer keeps fewer cells there.

create_blockage -region {37 26 64 52} -max_density 70
