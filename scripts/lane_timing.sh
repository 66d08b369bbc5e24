#!/usr/bin/env bash
set -u

folder=${1:-}
odb=${2:-}
declare -A spef=([SS]=${3:-} [TT]=${4:-} [FF]=${5:-})
sdc=${6:-}
shift 6 2>/dev/null
macro_libs=("$@")
here=$(cd "$(dirname "$0")" && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
corners="SS TT FF"

give_up() {
    echo "FAIL $*"
    exit 1
}

# INPUTS
[ -n "$sdc" ] || give_up "usage: lane_timing.sh OUTPUT_FOLDER ODB SPEF_SS SPEF_TT SPEF_FF SDC_FUNC [MACRO_LIB...]"
[ -f "$odb" ] || give_up "no database $odb"
for corner in $corners; do
    [ -f "${spef[$corner]}" ] || give_up "no SPEF ${spef[$corner]} for $corner"
done
[ -f "$sdc" ] || give_up "no SDC $sdc"
for lib in "${macro_libs[@]}"; do
    [ -f "$lib" ] || give_up "no macro Liberty $lib"
done
command -v openroad >/dev/null || give_up "openroad is not on PATH"
rm -rf "$folder"
mkdir -p "$folder"

# SESSIONS
# One openroad session for each corner, two at a time.
run_session() {
    local corner=$1
    libraries=()
    for flavour in RVT LVT SLVT SRAM; do
        for part in AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib; do
            libraries+=($kit/asap7sc7p5t_${part%%_*}_${flavour}_${corner}_nldm_${part#*_})
        done
    done
    for library in "${libraries[@]}"; do
        if [ ! -f $library ]; then
            echo "FAIL $corner: no Liberty file $library in the kit" > $folder/$corner.log
            echo 1 > $folder/$corner.status
            return
        fi
    done
    cat > $folder/$corner.tcl <<EOF
set_thread_count 1
array set ::session [list odb [file normalize $odb] spef [file normalize ${spef[$corner]}] sdc [file normalize $sdc] corner $corner folder [file normalize $folder] libraries [list ${libraries[*]} ${macro_libs[*]}]]
source $here/lane_timing.tcl
EOF
    openroad -no_init -exit $folder/$corner.tcl > $folder/$corner.log 2>&1
    echo $? > $folder/$corner.status
}
run_session SS &
run_session TT &
wait
run_session FF

# REPORT
failed=0
: > $folder/lane_timing.rpt
: > $folder/lane_timing.txt
for corner in $corners; do
    log=$folder/$corner.log
    grep -E '^(FAIL|lane )' $log
    if ! grep -q "^LANES $corner complete$" $log || [ "$(cat $folder/$corner.status)" != 0 ]; then
        grep -q '^FAIL' $log || tail -15 $log
        echo "FAIL $corner: the session ended without every lane's figures (exit $(cat $folder/$corner.status)); see $log"
        failed=1
        continue
    fi
    cat $folder/lanes_$corner.rpt >> $folder/lane_timing.rpt
    cat $folder/lanes_$corner.txt >> $folder/lane_timing.txt
done
echo "insertion and skew: latest and latest minus earliest rising clock arrival at the capture flops' CK, from the lane clock port in the late analysis"
echo "spread: largest minus smallest of (port to D, worst edge) minus (port to CK); slack: capture flop checks against the input delays of $sdc"
echo "tables in $folder/lane_timing.rpt, summary in $folder/lane_timing.txt"
if [ $failed -ne 0 ]; then
    echo "FAIL lane timing report incomplete"
    exit 1
fi
echo "lane timing report complete"
