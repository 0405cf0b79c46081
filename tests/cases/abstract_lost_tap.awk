# Deliberate test bug: the second TopMetal1 tap of VSS is left out of the abstract.
/^  PIN VSS$/ {
    in_vss = 1
}

in_vss && /^    PORT$/ {
    port++
}

in_vss && port == 2 {
    if ($0 ~ /^    END$/) {
        port++
    }
    next
}

/^  END VSS$/ {
    in_vss = 0
}

{
    print
}
