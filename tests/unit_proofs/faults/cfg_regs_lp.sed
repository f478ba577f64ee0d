# Clock SCALE on the register after it
s/(write_accept \&\& write_index == REG_SCALE)/(write_accept \&\& write_index == REG_SCALE + 5'd1)/
