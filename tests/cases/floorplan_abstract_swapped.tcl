# expect: abstract/west
set cases [expr {[info exists env(CHECKS_BUILD)] ? $env(CHECKS_BUILD) : "build/checks"}]/cases
file mkdir $cases
set abstract $cases/abstract_swapped.lef
write_abstract_lef $abstract

# Two lane pins trade names in the abstract only, so the database stays right.
set channel [open $abstract]
set text [read $channel]
close $channel
set text [string map {
    "PIN rx_data2\[5\]\n" "PIN swapped\n" "END rx_data2\[5\]\n" "END swapped\n"
} $text]
set text [string map {
    "PIN rx_data2\[6\]\n" "PIN rx_data2\[5\]\n" "END rx_data2\[6\]\n" "END rx_data2\[5\]\n"
} $text]
set text [string map {
    "PIN swapped\n" "PIN rx_data2\[6\]\n" "END swapped\n" "END rx_data2\[6\]\n"
} $text]
set channel [open $abstract w]
puts -nonewline $channel $text
close $channel
set env(FLOORPLAN_LEF) $abstract
