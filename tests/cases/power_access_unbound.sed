# ----------------------------------------------------------------------
# power_access_unbound.sed   Probe left out of the design
# ----------------------------------------------------------------------
# expect: ^FAIL power-access: the probe counted nothing
/^bind /d
