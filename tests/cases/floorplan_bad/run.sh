#!/bin/sh
# The floorplan check on a tile with known faults: it must fail, and name each fault in expect.txt.
# Usage: run.sh RULES (the generated rules file)

here=$(dirname "$0")
platform=$FLOW_HOME/platforms/asap7
output=$(python3 scripts/check_floorplan.py --level l1_tile --def "$here/bad.def" \
    --lef "$platform/lef/asap7_tech_1x_201209.lef" "$platform"/lef/asap7sc7p5t_28_L_1x_220121a.lef \
          "$platform"/lef/asap7sc7p5t_28_R_1x_220121a.lef "$platform"/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
          "$platform/lef/fakeram7_256x32.lef" \
    --settings "$here/settings.tcl" --pin-order "$here/pin_order.txt" --chains "$here/scan_chains.txt" \
    --rules "$1")
status=$?
echo "$output"

missed=0
while IFS= read -r fault; do
    if ! printf '%s\n' "$output" | grep -F "FAIL" | grep -qF -- "$fault"; then
        echo "not detected: $fault"
        missed=$((missed + 1))
    fi
done < "$here/expect.txt"

if [ "$status" -ne 1 ]; then
    echo "floorplan_bad: the check ended with $status, expected 1"
    exit 1
fi
if [ "$missed" -ne 0 ]; then
    echo "floorplan_bad: $missed faults not detected"
    exit 1
fi
echo "floorplan_bad: all $(wc -l < "$here/expect.txt") faults detected"
