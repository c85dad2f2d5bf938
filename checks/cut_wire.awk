# Copy of a routed DEF with the first wire of one net pulled 2 um back from
# its start, which leaves a gap at the first terminal

$1 == "NETS" {
    nets = 1
}

nets && $1 == "-" {
    target = $2 == net
}

target && $1 == "+" && $2 == "ROUTED" && !cut {
    split($0, part, /[()]/)
    split(part[2], from, " ")
    split(part[4], to, " ")
    if (to[1] == "*" && to[2] != "") {
        from[2] += to[2] > from[2] ? 2000 : -2000
    } else if (to[2] == "*" && to[1] != "") {
        from[1] += to[1] > from[1] ? 2000 : -2000
    } else {
        print "cut_wire: the wire of " net " does not start with a straight segment" > "/dev/stderr"
        exit 1
    }
    sub(/\( [^)]*\)/, "( " from[1] " " from[2] " )")
    cut = 1
}

{
    print
}

END {
    if (!cut) {
        print "cut_wire: no wire of " net > "/dev/stderr"
        exit 1
    }
}
