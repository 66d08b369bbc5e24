#!/usr/bin/env bash
set -u

folder=${1:-}
shift 2>/dev/null
here=$(cd "$(dirname "$0")" && pwd)

give_up() {
    echo "FAIL $*"
    echo "0 passed, 1 failed"
    exit 1
}

# INPUTS
[ -n "$folder" ] || give_up "usage: check_xprop.sh OUTPUT_FOLDER [-IFOLDER...] FILE..."
includes=()
files=()
for argument in "$@"; do
    case $argument in
        -I*) includes+=("$argument") ;;
        *) [ -f "$argument" ] || give_up "no source file $argument"; files+=("$argument") ;;
    esac
done
[ ${#files[@]} -gt 0 ] || give_up "no RTL files given (design.json missing or empty?)"
command -v iverilog >/dev/null || give_up "iverilog is not on PATH"
rm -rf "$folder"
mkdir -p "$folder"
echo "sources: ${files[*]}"

# BUILD
# Icarus reports a construct that it cannot parse as FILE:LINE, which goes to the RTL's owner as it stands.
if ! iverilog -g2012 -o $folder/xprop.vvp -s xprop_tb "${includes[@]}" $here/xprop_tb.sv "${files[@]}" > $folder/build.log 2>&1; then
    grep -E ':[0-9]+: (error|syntax error|I give up)' $folder/build.log | awk '!seen[$0]++' | head -30
    places=$(grep -oE '^[^: ]+:[0-9]+: (error|syntax error|I give up)' $folder/build.log | cut -d: -f1,2 | sort -t: -k1,1 -k2,2n -u \
        | awk -F: '{ lines[$1] = lines[$1] " " $2 } END { for (file in lines) { printf "%s%s (lines%s)", separator, file, lines[file]; separator = ", " } }')
    give_up "Icarus could not build the RTL at ${places:-an unknown place}; $folder/build.log has all"
fi

# SIMULATE
vvp -n $folder/xprop.vvp > $folder/xprop.log 2>&1
status=$?
grep -E '^(pass|FAIL|note)' $folder/xprop.log
read -r passed failed < <(sed -n 's/^XPROP \([0-9]*\) \([0-9]*\)$/\1 \2/p' $folder/xprop.log)
if [ -z "${passed:-}" ] || [ $status -ne 0 ]; then
    tail -20 $folder/xprop.log
    give_up "the simulation did not finish (exit $status); see $folder/xprop.log"
fi
# An assertion of the RTL that fires here counts as a miss.
fired=$(grep -ciE '^(error|fatal|warning: assertion|assertion)' $folder/xprop.log)
if [ "$fired" -gt 0 ]; then
    grep -iE '^(error|fatal|warning: assertion|assertion)' $folder/xprop.log | head -5
    echo "FAIL $fired assertion messages from the RTL"
    failed=$((failed + 1))
fi
echo "samples: every 1-bit output at each falling core_clk edge from the release of rst_n, through initialisation, one lane packet and one register read; unknown is X or Z"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
