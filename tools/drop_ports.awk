# Port removal for the equivalence check

# Read the ports to drop; their nets stay as plain wires
BEGIN {
    count = split(ports, list, " ")
    for (i = 1; i <= count; i++) drop[list[i]] = 1
}

# Collect the module header up to its closing parenthesis
!done && /^module / { collecting = 1; header = "" }
collecting {
    header = header " " $0
    if ($0 ~ /\);/) {
        collecting = 0
        done = 1
        open = index(header, "(")
        name = substr(header, 1, open - 1)
        body = substr(header, open + 1)
        sub(/\);.*/, "", body)
        parts = split(body, names, ",")
        kept = ""
        for (i = 1; i <= parts; i++) {
            port = names[i]
            gsub(/[ \t]/, "", port)
            if (port == "" || port in drop) continue
            kept = kept (kept == "" ? "" : ", ") port
        }
        sub(/^ +/, "", name)
        print name "(" kept ");"
    }
    next
}

# Turn the declarations of dropped ports into wires
/^ *(input|output|inout) / {
    port = $NF
    sub(/;$/, "", port)
    if (port in drop) { sub(/(input|output|inout)/, "wire") }
}

{ print }
