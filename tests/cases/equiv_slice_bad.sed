# the cell that drives egr_data[0] turns from an inverter into a buffer or
# back, so the port is inverted and equivalence must fail
/^ \(INV\|BUF\)x[0-9a-z]*_ASAP7_75t_[RL] [^ ]* (\.A([^)]*),$/{
  N
  /\.Y(egr_data\[0\]));/{
    s/^ INVx[0-9a-z]*_ASAP7_75t_\([RL]\)/ BUFx2_ASAP7_75t_\1/
    t
    s/^ BUFx[0-9a-z]*_ASAP7_75t_\([RL]\)/ INVx1_ASAP7_75t_\1/
  }
}
