#!/bin/sh
# Run-time copy of one of the kit's sequential libraries for the sessions
# that time scan shift. In shift, scan_en holds each clock gate's SE at 1;
# OpenSTA then passes no edge through the gate's CLK to GCLK arc, whose
# 'when' reads "(ENA) + (!ENA * SE)", and leaves every register behind a
# gate untimed. signoff times them from a copy without that condition, and
# this copy drops the same lines: the 'when' of the timing groups of pin
# GCLK, and no other. Usage: icg_liberty.sh KIT_LIB OUT_LIB
set -eu
test -f "$1" || { echo "icg_liberty: no library $1" >&2; exit 1; }
awk '
  /^[ \t]*pin \(/ { gclk = ($0 ~ /pin \(GCLK\)/) }
  /^[ \t]*(timing|internal_power|leakage_power) \(\)/ { group = $1 }
  gclk && group == "timing" && /^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";/ { sub(/when.*$/, ""); print; dropped++; next }
  { print }
  END { if (dropped == 0) { print "icg_liberty: no clock gate condition found" > "/dev/stderr"; exit 1 } ; print dropped > "/dev/stderr" }
' "$1" > "$2.tmp" 2> "$2.count" || { cat "$2.count" >&2; rm -f "$2.tmp" "$2.count"; exit 1; }
echo "icg_liberty: $(cat "$2.count") conditions dropped from $(basename "$1")"
rm -f "$2.count"
mv "$2.tmp" "$2"
