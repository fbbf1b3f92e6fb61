# one delay cell more ahead of the tap of column 2 (slices 2 and 6 and the
# column's own registers)
s/^( *)BUFx24_ASAP7_75t_R (clock_column2[0-9]+) \(\.A\(([^)]+)\),/\1HB4xp67_ASAP7_75t_R clock_column2_delay (.A(\3), .Y(clock_column2_delay));\n\1BUFx24_ASAP7_75t_R \2 (.A(clock_column2_delay),/
