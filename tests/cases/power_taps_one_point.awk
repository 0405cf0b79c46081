# Deliberate test bug: all five taps of each rail are moved onto its first tap, at the north-west of the core.
/^sources\./ {
    match($0, /\[[^][]*\]/)
    first = substr($0, RSTART, RLENGTH)
    line = $0
    sub(/=.*/, "= [" first ", " first ", " first ", " first ", " first "]", line)
    print line
    next
}

{
    print
}
