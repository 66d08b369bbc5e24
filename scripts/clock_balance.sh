#!/usr/bin/env bash
set -u

output=${1:-}
odb=${2:-}
spef=${3:-}
sdc=${4:-}
shift 4 2>/dev/null
macro_libs=("$@")
here=$(cd "$(dirname "$0")" && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit=$FLOW_HOME/platforms/asap7/lib/NLDM

give_up() {
    echo "FAIL $*"
    exit 1
}

# INPUTS
[ -n "$sdc" ] || give_up "usage: clock_balance.sh OUTPUT_FILE ODB SPEF_SS SDC_FUNC [MACRO_LIB...]"
[ -f "$odb" ] || give_up "no database $odb"
[ -f "$spef" ] || give_up "no SPEF $spef"
[ -f "$sdc" ] || give_up "no SDC $sdc"
for lib in "${macro_libs[@]}"; do
    [ -f "$lib" ] || give_up "no macro Liberty $lib"
done
command -v openroad >/dev/null || give_up "openroad is not on PATH"
work=$(mktemp -d) || give_up "no scratch folder"
trap 'rm -rf "$work"' EXIT

# LIBERTY
# The flop libraries are edited as in check_clocks.sh, because a clock gate whose falling arc keeps the
# shift enable condition passes no rising edge in OpenSTA.
libraries=()
for flavour in RVT LVT SLVT SRAM; do
    for part in AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz; do
        libraries+=($kit/asap7sc7p5t_${part%%_*}_${flavour}_SS_nldm_${part#*_})
    done
    sequential=$kit/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    [ -f $sequential ] || give_up "no Liberty file $sequential in the kit"
    perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' $sequential > $work/$(basename $sequential) \
        || give_up "could not edit $sequential"
    libraries+=($work/$(basename $sequential))
done
for library in "${libraries[@]}"; do
    [ -f $library ] || give_up "no Liberty file $library in the kit"
done

# SELECTION
cat > $work/balance.tcl <<EOF
array set ::balance [list odb [file normalize $odb] spef [file normalize $spef] sdc [file normalize $sdc] output $work/changes.tcl libraries [list ${libraries[*]} ${macro_libs[*]}]]
source $here/clock_balance.tcl
EOF
started=$(date +%s)
openroad -no_init -threads 4 -exit $work/balance.tcl > $work/balance.log 2>&1
status=$?
grep -E '^(FAIL|SS func)' $work/balance.log
if [ $status -ne 0 ] || [ ! -s $work/changes.tcl ]; then
    grep -q '^FAIL' $work/balance.log || tail -15 $work/balance.log
    give_up "the session ended without its changes (exit $status)"
fi
mv $work/changes.tcl "$output" || give_up "could not write $output"
echo "$(($(wc -l < "$output") - 1)) changes written to $output in $(($(date +%s) - started)) s"
