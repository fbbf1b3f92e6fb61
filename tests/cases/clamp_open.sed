# The sts_error clamp of slice 5 becomes an OR gate, which passes the slice
# output while its enable is low. Timing repair may swap a clamp's inputs, and
# an OR needs no knowledge of which pin is the enable.
s/^\(\s*\)AND2\(x[0-9]*_ASAP7_75t_[A-Z]*\) \(\\u_isolation5\.u_clamp_sts_error\.g_bit\[0\]\.u_and \)/\1OR2\2 \3/
