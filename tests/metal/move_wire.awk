# Moves the first wire of the first routed net outside the touched list by one DEF unit.
BEGIN {
  while ((getline line < touched) > 0) {
    skip[line] = 1
  }
}
/^NETS / {
  nets = 1
}
nets && /^    - / {
  name = $2
}
nets && !done && !(name in skip) && match($0, /\+ ROUTED M[0-9]+ \( [0-9]+ /) {
  head = substr($0, 1, RSTART + RLENGTH - 1)
  match(head, /[0-9]+ $/)
  x = substr(head, RSTART, RLENGTH - 1)
  $0 = substr(head, 1, RSTART - 1) (x + 1) " " substr($0, length(head) + 1)
  done = 1
}
{
  print
}
