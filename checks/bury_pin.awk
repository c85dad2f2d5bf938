# Copy of an abstract with one pin moved 10 um into the macro and an
# obstruction on Metal1 to Metal5 from the edge to 0.5 um past the pin

BEGIN {
    depth = 10
    margin = 0.5
}

$1 == "MACRO" {
    macro = $2
}

$1 == "SIZE" {
    width = $2
    height = $4
}

$1 == "PIN" && $2 == pin {
    inside = 1
}

inside && $1 == "RECT" {
    if ($2 == 0) {
        $2 += depth
        $4 += depth
        obs = sprintf("0 %.3f %.3f %.3f", $3 - margin, $4 + margin, $5 + margin)
    } else if ($4 == width) {
        $2 -= depth
        $4 -= depth
        obs = sprintf("%.3f %.3f %s %.3f", $2 - margin, $3 - margin, width, $5 + margin)
    } else if ($3 == 0) {
        $3 += depth
        $5 += depth
        obs = sprintf("%.3f 0 %.3f %.3f", $2 - margin, $4 + margin, $5 + margin)
    } else if ($5 == height) {
        $3 -= depth
        $5 -= depth
        obs = sprintf("%.3f %.3f %.3f %s", $2 - margin, $3 - margin, $4 + margin, height)
    }
    $0 = "        " $0
    moved++
}

$1 == "END" && $2 == pin {
    inside = 0
}

# The obstruction goes first in the macro's OBS, or in one of its own
$1 == "END" && $2 == macro && !blocked {
    print "  OBS"
    block()
    print "  END"
}

{
    print
}

$1 == "OBS" {
    block()
}

END {
    if (moved != 1 || obs == "" || !blocked || early) {
        print "bury_pin: pin " pin " not found on an edge of " macro > "/dev/stderr"
        exit 1
    }
}

function block(   layer) {
    if (obs == "") {
        early = 1
    }
    for (layer = 1; layer <= 5; layer++) {
        printf "    LAYER Metal%d ;\n     RECT  %s ;\n", layer, obs
    }
    blocked = 1
}
