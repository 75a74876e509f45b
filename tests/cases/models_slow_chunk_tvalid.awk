# a timing model whose chunk_tvalid tables are 5% slow
function braces(text, brace,    copy) {
    copy = text
    return gsub(brace, "", copy)
}

/^ *pin\("chunk_tvalid"\)/ { inside = depth + 1 }

inside && /^ *values\(/ { table = 1 }

table {
    rest = $0
    scaled = ""
    while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) {
        scaled = scaled substr(rest, 1, RSTART - 1) sprintf("%.3f", substr(rest, RSTART, RLENGTH) * 1.05)
        rest = substr(rest, RSTART + RLENGTH)
    }
    $0 = scaled rest
    if (index($0, ");")) table = 0
}

{
    depth += braces($0, "[{]") - braces($0, "[}]")
    print
    if (inside && depth < inside) inside = 0
}
