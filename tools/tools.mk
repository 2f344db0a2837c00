# Tool command lines

THREADS := 8

# Synthesis (gatesyn), driven by tools/synth.tcl with its inputs in the environment
SYNTH_EFFORT ?= medium
SYNTH_CMD = gatesyn tools/synth.tcl

# Layout (laypnr). --no-guess makes a stage stop on every constraint or name
# that the router would otherwise drop, such as a port pattern that matches
# nothing. The hook names the checks that end each stage.
# At the top, the note on partition pins tied to constants (each slice's
# slice_id) may pass: those pins only number the slice.
PNR_CMD = laypnr --no-guess --allow STA-3793 -exit

# The timing view leaves out the clock-crossing exceptions, which lie inside
# the ring node and never on a path to or from a port, so that note may pass.
PNR_VIEW_CMD = laypnr --no-guess --allow LPN-0006 -exit
PNR_HOOK = tools/pnr_checks.tcl

# Pictures (openroad), for the layout images
IMAGE_CMD = QT_QPA_PLATFORM=offscreen openroad -exit
