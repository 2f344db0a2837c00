# Flat timing session (laypnr)

# The placement estimate skips constant nets, so the nets of tie cells come
# back from the SPEF bare and the timer notes STA-3366. flat_timing.tcl checks
# that no other loaded net lacks parasitics, so that note may pass.
FLAT_TIMING_CMD = laypnr --no-guess --allow STA-3366 -exit
FLAT_TIMING_HOOK = tools/flat_timing_checks.tcl
