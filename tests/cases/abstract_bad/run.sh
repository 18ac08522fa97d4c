#!/bin/sh
# The abstract check on a block whose M7 is blocked whole and whose VSS lacks M8 pins: it must fail, and
# name each fault in expect.txt.
# Usage: run.sh RULES (the generated rules file)

here=$(dirname "$0")
output=$(python3 scripts/check_abstract.py --lef "$here/bad.lef" \
    --tech "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef" --rules "$1")
status=$?
echo "$output"

missed=0
while IFS= read -r fault; do
    if ! printf '%s\n' "$output" | grep -qF -- "$fault"; then
        echo "not detected: $fault"
        missed=$((missed + 1))
    fi
done < "$here/expect.txt"

# The strip between reserved tracks and the pinned VDD are clean
for clean in "M7 0.256 0.000 0.416 0.540" "M6 " "VDD has"; do
    if printf '%s\n' "$output" | grep -qF -- "$clean"; then
        echo "false fault: $clean"
        missed=$((missed + 1))
    fi
done

if [ "$status" -ne 1 ]; then
    echo "abstract_bad: the check ended with $status, expected 1"
    exit 1
fi
if [ "$missed" -ne 0 ]; then
    echo "abstract_bad: $missed faults not detected or reported wrongly"
    exit 1
fi
echo "abstract_bad: all $(wc -l < "$here/expect.txt") faults detected"
