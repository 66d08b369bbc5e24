#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
FILES=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f not in ("rtl/fre.sv",)))')
mkdir -p build/core_unit
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module core_tb \
  -Itests/unit -Mdir build/core_unit -o core_tb tests/unit/core_tb.sv $FILES macros/*.sv \
  > build/core_unit/build.log 2>&1 || { tail -20 build/core_unit/build.log; exit 1; }
build/core_unit/core_tb
