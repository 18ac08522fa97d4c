#!/bin/sh
# The rule check on a small routed level with known faults: it must fail, and name each fault in expect.txt.
# Usage: run.sh RULES (the generated rules file)

here=$(dirname "$0")
platform=$FLOW_HOME/platforms/asap7
report=${TMPDIR:-/tmp}/rules_bad_report.txt
output=$(python3 scripts/check_rules.py --level l1_cluster --def "$here/bad.def" \
    --lef "$platform/lef/asap7_tech_1x_201209.lef" "$platform"/lef/asap7sc7p5t_28_L_1x_220121a.lef \
          "$platform"/lef/asap7sc7p5t_28_R_1x_220121a.lef "$platform"/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    --rules "$1" --report "$report")
status=$?
echo "$output"

missed=0
while IFS= read -r fault; do
    if ! printf '%s\n' "$output" | grep -qF -- "$fault"; then
        echo "not detected: $fault"
        missed=$((missed + 1))
    fi
done < "$here/expect.txt"

for clean in n_kept clk_mid clk_leaf u_spaced; do
    if printf '%s\n' "$output" | grep -q "^    $clean[: ]"; then
        echo "false fault on $clean"
        missed=$((missed + 1))
    fi
done

if [ "$status" -ne 1 ]; then
    echo "rules_bad: the check ended with $status, expected 1"
    exit 1
fi
if [ "$missed" -ne 0 ]; then
    echo "rules_bad: $missed faults not detected or reported wrongly"
    exit 1
fi
echo "rules_bad: all $(wc -l < "$here/expect.txt") faults detected"
