# a timing model without the arcs of the register port outputs
function braces(text, brace,    copy) {
    copy = text
    return gsub(brace, "", copy)
}

/^ *pin\("(reg_rdata\[[0-9]+\]|reg_ack|reg_err|reg_irq)"\)/ { inside = depth + 1 }
inside && !dropping && /^ *timing\(\) *\{/ { dropping = depth + 1 }

{
    depth += braces($0, "[{]") - braces($0, "[}]")
    if (!dropping) print
    if (dropping && depth < dropping) dropping = 0
    if (inside && depth < inside) inside = 0
}
