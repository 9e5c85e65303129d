# the chain list with the flops at order 10 of chains 0 and 4 exchanged, so a lane 0 flop sits in a core chain
{
  lines[NR] = $0
  if ($1 == 0 && $2 == 10) {
    first = NR
  }
  if ($1 == 4 && $2 == 10) {
    second = NR
  }
}

END {
  split(lines[first], one)
  split(lines[second], other)
  lines[first] = one[1] " " one[2] " " other[3]
  lines[second] = other[1] " " other[2] " " one[3]
  for (line = 1; line <= NR; line++) {
    print lines[line]
  }
}
