#!/bin/sh
# Prove a netlist equal to its RTL: tools/equiv.sh TOP DESIGN_JSON NETLIST STAGES [scan], in EQUIV_WORK if set
set -eu
top=$1 design=$2 netlist=$3 stages=$4 scan=${5:-}
: "${GATESYN:=gatesyn}" "${EQCHECK:=eqcheck}" "${THREADS:=4}" "${LIBS:?}"

# eqcheck refuses paths through links and inputs in its own folder.
work=$(realpath -m "${EQUIV_WORK:-build/$top/equiv}")
rm -rf "$work"
mkdir -p "$work/in"

files=$(python3 scripts/design_files.py "$design")
lib_args=""
lib_list=""
for lib in $LIBS; do
    lib_args="$lib_args --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
done

case $top in
    l1_cluster) clocks="'clk', 'pclk'"; box="--blackbox l1_tile"; extra="control_rule: off" ;;
    *) clocks="'clk'"; box=""; extra="" ;;
esac

# Scan is stitched after synthesis: compare in functional mode, without the chains' outputs.
if [ "$scan" = scan ]; then
    remove="--remove-port scan_out"
    extra="$extra${extra:+
}constants: {scan_en: 0}"
    python3 scripts/drop_output.py scan_out < "$netlist" > "$work/in/net.v"
else
    remove=""
    cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"

# shellcheck disable=SC2086
$GATESYN ref --top "$top" $lib_args $box $remove --threads "$THREADS" \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" $files 2> "$work/ref.log"

EXTRA="$extra" awk -v top="$top" -v libs="$lib_list" -v clocks="$clocks" -v threads="$THREADS" '
    { gsub("@TOP@", top); gsub("@LIBS@", libs); gsub("@CLOCKS@", clocks); gsub("@THREADS@", threads) }
    /^@EXTRA@$/ { if (ENVIRON["EXTRA"] != "") print ENVIRON["EXTRA"]; next }
    { print }' tools/eqcheck/job.yaml > "$work/job.yaml"

cd "$work"
status=0
$EQCHECK --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
echo "eqcheck $top: exit $status"
exit $status
