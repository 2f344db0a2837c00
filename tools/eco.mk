# Functional ECO commands

# Points where two netlists of a level differ, register by register (eqcheck)
ECO_DIFF_CMD = bash tools/eco_diff.sh
