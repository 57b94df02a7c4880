# Netlist copy for the equivalence check: scan_out leaves the port list and becomes a wire
/^module fuling_frm / { in_header = 1 }
in_header && /^ *scan_out\);$/ {
  sub(/,$/, ");", previous)
  print previous
  previous = ""
  in_header = 0
  next
}
in_header {
  if (previous != "") print previous
  previous = $0
  next
}
/^ output \[[0-9]+:0\] scan_out;$/ { sub(/output/, "wire") }
{ print }
