# Wrap the pointer one word early
s/POINTER_WIDTH'(WORDS - 1)) ? '0/POINTER_WIDTH'(WORDS - 2)) ? '0/
