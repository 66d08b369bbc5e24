#!/usr/bin/env bash
set -euo pipefail
build=$1
scan_enable=${2:-1}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$build"
passed=0
failed=0

# The shift constraints cut hold from every register to the D pin of every scan flop.
# That holds only if, with SE at 1, the next state of each scan flop does not depend on D.
# Two copies of the kit's own model share CLK, SI and SE and get free, different D inputs;
# their outputs must stay equal in every cycle from an equal start.
for flavour in L SL; do
  lib=$lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
  [ -f "$lib" ] || { echo "FAIL missing Liberty $lib"; exit 1; }
  for size in 1 2 3 4; do
    cell=SDFHx${size}_ASAP7_75t_${flavour}
    grep -q "cell ($cell)" "$lib" || { echo "FAIL $cell not in $lib"; failed=$((failed + 1)); continue; }
    cat > "$build/$cell.v" <<VERILOG
module pair (input CLK, input SI, input SE, input D_a, input D_b, output QN_a, output QN_b);
  $cell a (.CLK(CLK), .D(D_a), .SE(SE), .SI(SI), .QN(QN_a));
  $cell b (.CLK(CLK), .D(D_b), .SE(SE), .SI(SI), .QN(QN_b));
endmodule
VERILOG
    if yosys -p "read_liberty -ignore_miss_func $lib; read_verilog $build/$cell.v; hierarchy -top pair; flatten; proc; opt_clean; async2sync; dffunmap; sat -tempinduct -set SE $scan_enable -set-init-zero -prove QN_a QN_b -seq 1 -maxsteps 20 -verify" > "$build/$cell.log" 2>&1 \
       && grep -q "Induction step proven: SUCCESS" "$build/$cell.log"; then
      echo "pass $cell: D has no effect with SE at $scan_enable"
      passed=$((passed + 1))
    else
      echo "FAIL $cell: D reaches the state with SE at $scan_enable (see $build/$cell.log)"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
