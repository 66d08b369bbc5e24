#!/usr/bin/env bash
set -u

netlist=${1:-}
top=${2:-}
folder=${3:-}
shift 3 2>/dev/null
models=("$@")
here=$(cd "$(dirname "$0")" && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

give_up() {
    echo "FAIL $*"
    echo "0 passed, 1 failed"
    exit 1
}

# INPUTS
[ -n "$folder" ] || give_up "usage: check_scan.sh NETLIST_OR_ODB TOP OUTPUT_FOLDER [MACRO_MODEL...]"
[ -f "$netlist" ] || give_up "no netlist or database $netlist"
for model in "${models[@]}"; do
    [ -f "$model" ] || give_up "no macro model $model"
done
for tool in sta yosys verilator; do
    command -v $tool >/dev/null || give_up "$tool is not on PATH"
done
rm -rf "$folder"
mkdir -p "$folder"

# A database stands for the netlist that it holds.
if [[ $netlist == *.odb ]]; then
    command -v openroad >/dev/null || give_up "openroad is not on PATH"
    echo "read_db $netlist; write_verilog $folder/netlist.v" > $folder/netlist.tcl
    openroad -no_init -threads 1 -exit $folder/netlist.tcl > $folder/netlist.log 2>&1 \
        || give_up "no netlist could be written from $netlist; see $folder/netlist.log"
    echo "netlist written from $netlist"
    netlist=$folder/netlist.v
fi

# Every threshold flavour at one corner, since the models only need the functions.
libraries=()
for flavour in RVT LVT SLVT SRAM; do
    for part in AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz; do
        library=$kit/asap7sc7p5t_${part%%_*}_${flavour}_SS_nldm_${part#*_}
        [ -f $library ] || give_up "no Liberty file $library in the kit"
        libraries+=($library)
    done
done

# CHAINS FROM THE NETLIST
echo "set argv [list $netlist $top $folder ${libraries[*]}]; source $here/scan_chains.tcl" > $folder/trace.tcl
sta -no_init -exit $folder/trace.tcl > $folder/trace.log 2>&1
trace_status=$?
grep -E '^(chain|scan flops|registers|FAIL)' $folder/trace.log
read -r traced untraced < <(sed -n 's/^CHAINS \([0-9]*\) \([0-9]*\)$/\1 \2/p' $folder/trace.log)
if [ -z "${traced:-}" ] || [ ! -f $folder/chains.svh ]; then
    tail -20 $folder/trace.log
    give_up "the chain trace did not finish (exit $trace_status); see $folder/trace.log"
fi

# CELL MODELS
# read_liberty leaves out the clock gates, which have a statetable and no function.
read_commands=""
for library in "${libraries[@]}"; do
    read_commands+="read_liberty -ignore_miss_func $library; "
done
yosys -q -l $folder/models.log -p "$read_commands write_verilog -noattr $folder/cells.v" >/dev/null 2>&1 \
    || give_up "yosys could not model the cells; see $folder/models.log"
for gate in $(cat $kit/asap7sc7p5t_SEQ_*_SS_nldm_2*.lib | sed -n 's/^ *cell (\(ICG[^)]*\)).*/\1/p' | sort -u); do
    cat <<EOF
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done > $folder/clock_gates.v

# SHIFT
verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module scan_shift_tb -I$folder -Mdir $folder/obj \
    $here/scan_shift_tb.sv $netlist $folder/cells.v $folder/clock_gates.v $folder/bare_cells.v "${models[@]}" \
    > $folder/build.log 2>&1 || { tail -20 $folder/build.log; give_up "the bench did not build; see $folder/build.log"; }
$folder/obj/Vscan_shift_tb > $folder/shift.log 2>&1
shift_status=$?
grep -E '^(pass|FAIL|chain)' $folder/shift.log
read -r shifted unshifted < <(sed -n 's/^SHIFT \([0-9]*\) \([0-9]*\)$/\1 \2/p' $folder/shift.log)
if [ -z "${shifted:-}" ] || [ $shift_status -ne 0 ]; then
    tail -20 $folder/shift.log
    give_up "the shift simulation did not finish (exit $shift_status); see $folder/shift.log"
fi

# RESULT
echo "traced: chains and the scan flops on them; shifted: a pseudo-random stream through each chain in shift mode, with the inversion of every QN stage"
passed=$((traced + shifted))
failed=$((untraced + unshifted))
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
