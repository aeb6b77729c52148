# Deliberate test fault: an fd commit takes a software write of the cycle before it.
s/^\(  assign sw_recent *= \).*;$/\1sw_mask;/
