# a dump of the block with core_clk held at its first value: every later change of its code is dropped
$1 == "$var" && $5 == "core_clk" && code == "" {
    code = $4
}
code != "" && length($0) == length(code) + 1 && substr($0, 1, 1) ~ /[01xzXZ]/ && substr($0, 2) == code {
    if (seen++)
        next
}
{
    print
}
