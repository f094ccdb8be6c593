# Setup is repaired at the slow corner and hold at the fast one, so both stay loaded
# from the clock tree on.
define_corners slow fast
foreach lib $env(LIB_SLOW) { read_liberty -corner slow $lib }
foreach lib $env(LIB_FAST) { read_liberty -corner fast $lib }
