# Checks that end the flat timing session

# The session ends on clocked registers alone. flat_timing.tcl checks the
# parasitics itself, and the make target holds the setup slack to its floor.
# Slew and pulse width stay with sign-off: before the clock tree each clock is
# one unbuffered net across the die, whose slew means nothing yet.
check_run {clocked}
