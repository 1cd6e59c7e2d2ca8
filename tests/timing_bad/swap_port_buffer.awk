# Copies a Verilog netlist with the buffer or inverter on each port of ports=NAME,NAME swapped for
# cell=NAME, a gate whose pins A and Y stand where the buffer's did and whose other inputs are left
# open. The nets and pin names stay as they were, so the netlist still matches its parasitics. It
# fails unless each port has exactly one such cell.
BEGIN {
  count = split(ports, names, ",")
  for (i = 1; i <= count; i++) {
    found[names[i]] = 0
  }
}

{ statement = statement $0 "\n" }
!/;[ \t]*$/ { next }

{
  if (match(statement, /^[ \t]*(BUF|INV)[A-Za-z0-9_]+[ \t]/)) {
    for (name in found) {
      if (index(statement, "(" name ")") || index(statement, "(\\" name " )")) {
        found[name]++
        cell_name = substr(statement, RSTART, RLENGTH)
        sub(/(BUF|INV)[A-Za-z0-9_]+/, cell, cell_name)
        statement = cell_name substr(statement, RSTART + RLENGTH)
        break
      }
    }
  }
  printf "%s", statement
  statement = ""
}

END {
  printf "%s", statement
  for (name in found) {
    if (found[name] != 1) {
      print "swap_port_buffer.awk: " found[name] " buffers or inverters meet " name ", not 1" > "/dev/stderr"
      failed = 1
    }
  }
  exit failed
}
