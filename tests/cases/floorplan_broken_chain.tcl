# expect: scan/chain3
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
    }
}
