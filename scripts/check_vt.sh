#!/usr/bin/env bash
set -u

folder=${1:-}
odb=${2:-}
synth=${3:-}
top=${4:-}
here=$(cd "$(dirname "$0")" && pwd)

give_up() {
    echo "FAIL $*"
    echo "0 passed, 1 failed"
    exit 1
}

[ -n "$top" ] || give_up "usage: check_vt.sh OUTPUT_FOLDER ODB SYNTHESIZED_NETLIST TOP"
command -v openroad >/dev/null || give_up "openroad is not on PATH"
rm -rf "$folder"
mkdir -p "$folder"
cat > $folder/share.tcl <<END
array set ::share [list odb [file normalize $odb] synth [file normalize $synth] top $top]
source $here/vt_utilisation.tcl
END
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} openroad -no_init -threads 1 -exit $folder/share.tcl > $folder/share.log 2>&1
status=$?
grep -E '^(pass|FAIL|note|cells|utilisation)' $folder/share.log
counts=$(sed -n 's/^SHARE \([0-9]*\) \([0-9]*\)$/\1 \2/p' $folder/share.log)
if [ -z "$counts" ]; then
    tail -15 $folder/share.log
    give_up "the session ended without its figures (exit $status); see $folder/share.log"
fi
set -- $counts
echo "SLVT share: cells whose master ends in _SL over all logic cells; starting utilisation: cells of the synthesized netlist and macros over this database's core"
echo "$1 passed, $2 failed"
[ $2 -eq 0 ]
