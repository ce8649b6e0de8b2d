#!/usr/bin/env bash
# Equivalence job run
set -uo pipefail

if [ $# -ne 2 ] || { [ "$2" != equivalent ] && [ "$2" != different ]; }; then
  echo "usage: $0 FOLDER equivalent|different" >&2
  exit 2
fi
expected=$2

# Run in the real folder, because eqcheck refuses paths through a symbolic link
folder=$(realpath "$1") || exit 1
cd "$folder" || exit 1
for input in job.yaml inputs/reference.v inputs/netlist.v; do
  if [ ! -s "$input" ]; then
    echo "equiv: FAILED, $folder/$input is missing or empty"
    exit 1
  fi
done
command -v eqcheck > /dev/null || { echo "equiv: FAILED, eqcheck is not installed"; exit 1; }

# Prove the netlist against the reference
echo "equiv: eqcheck --config job.yaml in $folder"
mkdir -p result
rm -f result/report.json result/eqcheck.log result/difference.vcd
start=$(date +%s)
eqcheck --config job.yaml 2>&1 | tee result/run.log
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

# Report the verdict
case $status in
  0) meaning="equivalent" ;;
  1) meaning="not equivalent" ;;
  2) meaning="no answer" ;;
  3) meaning="the netlist was refused" ;;
  4) meaning="the job, a library or the reference was refused" ;;
  5) meaning="the tool could not run" ;;
  *) meaning="unexpected exit" ;;
esac
echo "equiv: exit $status ($meaning) after $seconds s"
if [ -s result/report.json ]; then
  python3 - result/report.json <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
print(f"equiv: claim: {report.get('claim') or report.get('why')}")
for difference in (report.get("comparison") or {}).get("differences") or []:
    print(f"equiv: difference: {json.dumps(difference)[:300]}")
EOF
fi

# Pass only on the expected outcome
# A fault must end as a proven difference (exit 1). No answer (exit 2) is not taken
# as a catch, because it also covers a search that ran out of time.
if [ "$expected" = equivalent ] && [ "$status" -eq 0 ]; then
  echo "equiv: PASS, the netlist is equivalent to the RTL"
  exit 0
elif [ "$expected" = different ] && [ "$status" -eq 1 ]; then
  echo "equiv: PASS, the changed netlist was found different, as expected"
  exit 0
elif [ "$expected" = equivalent ]; then
  echo "equiv: FAILED, the netlist was not proven equivalent (exit $status, $meaning)"
else
  echo "equiv: FAILED, the changed netlist was not found different (exit $status, $meaning)"
fi
exit 1
