# Enable word k+1 on a write to word k
s/\.enable    (write_enable \&\& word_address == ADDRESS_WIDTH'(index))/.enable    (write_enable \&\& word_address == ADDRESS_WIDTH'(index - 1))/
