# Deliberate test bug: the last 40 flops of chain 0 are listed at the end of the last chain, which belongs to
# another group.
BEGIN {
    FS = "\t"
    OFS = "\t"
    moved = 40
}

FNR == 1 {
    pass++
}

pass == 1 && FNR > 1 {
    length_of[$1]++
    if ($1 + 0 > last) {
        last = $1 + 0
        last_group = $2
        last_in = $6
        last_out = $7
    }
    next
}

pass == 2 && FNR > 1 && $1 == "0" && $3 + 0 >= length_of[0] - moved {
    tail[$3 - (length_of[0] - moved)] = $0
    next
}

pass == 2 {
    print
    if (FNR > 1 && $1 + 0 == last && $3 + 0 == length_of[last] - 1) {
        for (index_moved = 0; index_moved < moved; index_moved++) {
            split(tail[index_moved], row, "\t")
            print last, last_group, length_of[last] + index_moved, row[4], row[5], last_in, last_out
        }
    }
}
