# Take the read data on the read edge, one edge early
s/\.enable    (read_pending)/.enable    (read_enable)/
