# the chain list with chain 3 one flop short
{
  lines[NR] = $0
  if ($1 == 3) {
    last = NR
  }
}

END {
  for (line = 1; line <= NR; line++) {
    if (line != last) {
      print lines[line]
    }
  }
}
