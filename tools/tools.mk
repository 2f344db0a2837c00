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
# With both corners loaded, the note that the fast RVT library's XOR and XNOR
# cells carry one more arc than the slow ones may pass as well: that extra
# arc is the unconditional twin of the two conditional ones, which are kept.
# The router's note that no step holds the density rules of M5 and the pad
# layer may pass too: no flow step adds metal fill, and the kit's deck
# checks no density. So may the note that the kit's LEF has no antenna rules,
# which leaves the antenna check after routing with nothing to find.
PNR_CMD = laypnr --no-guess --allow STA-3793 --allow STA-1122 --allow DRT-9890 --allow ANT-9700 -exit

# The timing view leaves out the clock-crossing exceptions, which lie inside
# the ring node and never on a path to or from a port, so that note may pass.
# The top's views pass the note on the slices' tied slice_id pins, as its
# stages do.
PNR_VIEW_CMD = laypnr --no-guess --allow LPN-0006 --allow STA-3793 -exit
PNR_HOOK = tools/pnr_checks.tcl

# Pictures (openroad), for the layout images
IMAGE_CMD = QT_QPA_PLATFORM=offscreen openroad -exit

# Layout stream with the cells' layouts merged (KLayout)
GDS_CMD = klayout -zz -r
