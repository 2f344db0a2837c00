#!/usr/bin/env bash
# Register-by-register comparison of two netlists of one level (eqcheck)
# Usage: eco_diff.sh WORK GOLDEN.v CANDIDATE.v TOP POINTS LIB...
# Writes the points that differ, one a line, to POINTS. Exit 0 when the two
# are equivalent, 1 when points differ, 2 when no answer came.
#
# Both netlists are read in functional mode, scan enable and test mode held
# low, with the scan outputs taken off, since only the layout has scan.
# Registers whose output drives nothing (unused spare flops) are left out,
# since no point rests on them and the checker stops at a register without
# a partner. With
# two clocks the control rule is off, as in the level's own proof.

set -u
work=$1; golden=$2; candidate=$3; top=$4; points=$(realpath -m "$5")
shift 5
mkdir -p "$work/in"
work=$(realpath "$work")
for side in golden candidate; do
  python3 - "${!side}" "$work/in/$side.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest = re.sub(r"\boutput(\s+\[\d+:0\])?\s+scan_out;", r"wire\1 scan_out;", rest, count=1)
# Registers that drive nothing, such as unused spare flops, have no partner
rest, dropped = re.subn(r"\n\s*(?:SDF|DFF)\w+\s+[^;(]+\((?:(?!\.QN?\s*\()[^;])*\);", "", rest)
if dropped:
    print(f"eco_diff: {dropped} registers without a connected output left out of {sys.argv[1]}")
open(sys.argv[2], "w").write(head + ");" + rest)
PY
done
libraries=$(printf "'%s', " "$@")
cat > "$work/job.yaml" <<YAML
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [${libraries%, }]
registers: paired
mode: strict
clock: [core_clk, ring_clk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
no_guess: true
threads: 4
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
YAML
cd "$work"
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
grep -h "Verdict" eqcheck.log | sed 's/^.*Verdict/Verdict/'
case $status in
  0) : > "$points"; exit 0 ;;
  1) python3 - report.json "$points" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
found = report["comparison"]["differences"]
with open(sys.argv[2], "w") as out:
    for difference in found:
        if difference["golden"] != difference["candidate"]:
            sys.exit(f"eco_diff: unpaired point {difference['golden']} / {difference['candidate']}")
        out.write(difference["golden"] + "\n")
print(f"eco_diff: {len(found)} points differ" + (", more may" if report["comparison"]["differences_truncated"] else ""))
PY
     [ -s "$points" ] || { echo "eco_diff: no point read from report.json"; exit 2; }
     exit 1 ;;
  *) echo "eco_diff: no answer (exit $status)"; tail -3 eqcheck.out; exit 2 ;;
esac
