# the sts_error clamps of the switched slices are always enabled, so they pass
# the slice output while the slice is off
/voq_clamp u_clamp_sts_error (/,/);/s/\.enable   (inner_pass)/.enable   (1'b1)/
