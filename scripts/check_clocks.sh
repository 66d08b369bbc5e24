#!/usr/bin/env bash
set -u

folder=${1:-}
odb=${2:-}
declare -A spef=([SS]=${3:-} [FF]=${4:-})
declare -A sdc=([func]=${5:-} [shift]=${6:-})
shift 6 2>/dev/null
macro_libs=("$@")
here=$(cd "$(dirname "$0")" && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit=$FLOW_HOME/platforms/asap7/lib/NLDM

give_up() {
    echo "FAIL $*"
    echo "0 passed, 1 failed"
    exit 1
}

# INPUTS
[ -n "${sdc[shift]}" ] || give_up "usage: check_clocks.sh OUTPUT_FOLDER ODB SPEF_SS SPEF_FF SDC_FUNC SDC_SHIFT [MACRO_LIB...], with - for a SPEF to estimate parasitics from placement"
[ -f "$odb" ] || give_up "no database $odb"
for corner in SS FF; do
    [ "${spef[$corner]}" = - ] || [ -f "${spef[$corner]}" ] || give_up "no SPEF ${spef[$corner]} for $corner"
done
for mode in func shift; do
    [ -f "${sdc[$mode]}" ] || give_up "no SDC ${sdc[$mode]} for $mode"
done
for lib in "${macro_libs[@]}"; do
    [ -f "$lib" ] || give_up "no macro Liberty $lib"
done
command -v openroad >/dev/null || give_up "openroad is not on PATH"
rm -rf "$folder"
mkdir -p "$folder/liberty"

# LIBERTY
# A clock gate held open by case analysis (SE at 1 in shift) passes no rising edge in OpenSTA while its
# falling arc keeps that condition, so the run-time copies of the flop libraries drop it.
for corner in SS FF; do
    libraries=()
    for flavour in RVT LVT SLVT SRAM; do
        for part in AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz; do
            libraries+=($kit/asap7sc7p5t_${part%%_*}_${flavour}_${corner}_nldm_${part#*_})
        done
        sequential=$kit/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
        [ -f $sequential ] || give_up "no Liberty file $sequential in the kit"
        perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' "$sequential" > $folder/liberty/$(basename "$sequential")
        libraries+=($folder/liberty/$(basename "$sequential"))
    done
    for library in "${libraries[@]}" $sequential; do
        [ -f $library ] || give_up "no Liberty file $library in the kit"
    done
    echo "${libraries[*]} ${macro_libs[*]}" > $folder/liberty/$corner.list
done

# SESSIONS
# One openroad session for each corner and mode, two at a time.
run_session() {
    local corner=$1 mode=$2
    local parasitics=${spef[$corner]}
    [ "$parasitics" = - ] && parasitics=""
    cat > $folder/${corner}_$mode.tcl <<EOF
set_thread_count 1
array set ::figures [list odb [file normalize $odb] spef [list $parasitics] sdc [list ${sdc[$mode]}] corner $corner mode $mode folder $folder libraries [list $(cat $folder/liberty/$corner.list)]]
source $here/clock_figures.tcl
EOF
    openroad -no_init -exit $folder/${corner}_$mode.tcl > $folder/${corner}_$mode.log 2>&1
    echo $? > $folder/${corner}_$mode.status
}
run_session SS func &
run_session SS shift &
wait
run_session FF func &
run_session FF shift &
wait

# RESULT
passed=0
failed=0
for corner in SS FF; do
    for mode in func shift; do
        log=$folder/${corner}_$mode.log
        grep -E '^(pass|FAIL|info|note|SS|FF)' $log
        counts=$(sed -n 's/^CLOCKS \([0-9]*\) \([0-9]*\)$/\1 \2/p' $log)
        if [ -z "$counts" ]; then
            tail -15 $log
            echo "FAIL $corner $mode: the session ended without its figures (exit $(cat $folder/${corner}_$mode.status)); see $log"
            failed=$((failed + 1))
            continue
        fi
        set -- $counts
        passed=$((passed + $1))
        failed=$((failed + $2))
    done
done
echo "skew: latest minus earliest rising clock arrival at the register clock pins, insertion: the latest, both from the port in the late analysis (derated, propagated)"
echo "lane spread: over the capture flops of a lane, largest minus smallest of (port to D, worst edge) minus (clock port to CK); per-flop figures in $folder/lanes_CORNER_MODE.rpt"
echo "shift: scan_clk figures are for information, and shift setup and hold are judged by signoff"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
