# Deliberate test fault: the scan input of one slice flop is left open, which cuts its chain.
/^ SDFH[^ ]* \\u_coef\.active_ramp\[23\]\$_[A-Z0-9_]* /,/;$/s/\.SI([^)]*)/.SI()/
