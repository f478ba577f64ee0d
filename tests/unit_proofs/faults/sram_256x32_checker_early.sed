# Read port 1 at the address before it is registered
s/? words\[addr1_reg\] : unknown1/? words[addr1] : unknown1/
