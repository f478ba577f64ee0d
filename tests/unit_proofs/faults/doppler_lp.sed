# Clock the spectrum count one bin late
s/\.enable    (core_in_reset || first_bin),/.enable    (core_in_reset || (in_valid \&\& in_index == 10'd1)),/
