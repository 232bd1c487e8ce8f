/^\*D_NET/ {
  net++
  if (net == 50) {
    skipping = 1
  }
}

skipping {
  if (/^\*END/) {
    skipping = 0
  }
  next
}

{
  print
}
