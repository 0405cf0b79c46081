# Deliberate test bug: the flops at positions 1 and 2 of chain 0 trade places in the chain map.
BEGIN {
    FS = "\t"
    OFS = "\t"
}

$1 == "0" && $3 == "1" {
    split($0, first, "\t")
    next
}

$1 == "0" && $3 == "2" {
    print $1, $2, 1, $4, $5, $6, $7
    print first[1], first[2], 2, first[4], first[5], first[6], first[7]
    next
}

{
    print
}
