#!/bin/sh
# Every bench run of design.json with the occupancy monitor of the remote response buffers bound in.
# Usage: rsp_bound.sh ROOT REPORT SIMULATOR... (the simulator's command, up to its files)
root=$1
report=$(realpath -m "$2")
shift 2
cd "$root" || exit 1
[ -n "$1" ] || { echo "FAIL: no simulator" > "$report"; cat "$report"; exit 1; }

files="$(python3 scripts/design_files.py design.json) models/fakeram7_256x32.sv tests/cases/xcheck/icg_l.sv \
  tb/l1_ref_model.sv tb/l1_cluster_tb.sv tb/l1_rsp_buffer_bound.sv"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
log=$(mktemp)
failed=0
lines=""
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$log.runs"
while IFS= read -r run; do
    # shellcheck disable=SC2086
    "$@" $files $run +period_ns=$period > "$log" 2>&1
    status=$?
    most=$(grep -o 'held at most [0-9]*' "$log" | awk '{ if ($4 > m) m = $4 } END { print m + 0 }')
    tiles=$(grep -c 'held at most' "$log")
    fault=$(grep -m1 'rsp-bound: .*\(holds\|uses\)' "$log")
    if [ $status -ne 0 ] || [ -n "$fault" ] || [ "$tiles" -ne 8 ] || ! grep -q '^BENCH PASS' "$log"; then
        failed=1
        lines="$lines$(printf '%-22s FAIL  %s' "$run" "${fault:-status $status, $tiles of 8 buffers reported, $(tail -1 "$log")}")\n"
    else
        lines="$lines$(printf '%-22s PASS  at most %s entries valid in any tile' "$run" "$most")\n"
    fi
done < "$log.runs"
rm -f "$log" "$log.runs"

if [ $failed = 0 ]; then
    verdict="PASS: no remote response buffer held more than 3 entries or used one above entry 3"
else
    verdict="FAIL: a buffer broke the bound, or a run gave no result"
fi
printf '%s\n\n%b' "$verdict" "$lines" > "$report"
cat "$report"
exit $failed
