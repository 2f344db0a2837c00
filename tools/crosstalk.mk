# Crosstalk sessions (laypnr)

# The top alone passes the note on the slices' tied slice_id pins, as its
# views do, and the flat design the bare nets of tie cells, as the flat
# timing does.
XTALK_CMD = laypnr --no-guess --allow STA-3366 --allow STA-3793 -exit
XTALK_HOOK = tools/crosstalk.tcl
