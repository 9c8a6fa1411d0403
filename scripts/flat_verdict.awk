# verdict on the flat timing summary (tab-separated, after the inputs' lines): each mode and corner in
# 'sessions' has one row, and its worst setup and hold slacks (columns 3 and 8) are '-' or at least 0 ps
BEGIN {
  n = split(sessions, wanted, " ")
  for (i = 1; i <= n; i++) {
    need[wanted[i]] = 1
  }
  misses = 0
}
$1 == "mode" && $2 == "corner" {
  table = 1
  next
}
table && NF > 0 {
  key = $1 "_" $2
  if (!(key in need)) {
    printf "flat_timing: FAIL unexpected row %s\n", $0
    misses++
    next
  }
  seen[key]++
  if ($3 == "FAIL") {
    printf "flat_timing: FAIL %s has no figures\n", key
    misses++
    next
  }
  split("3 setup 8 hold", columns, " ")
  for (c = 1; c <= 3; c += 2) {
    value = $(columns[c])
    if (value == "-") {
      continue
    }
    if (value !~ /^-?[0-9]+(\.[0-9]+)?$/) {
      printf "flat_timing: FAIL %s %s slack '%s' is not a number\n", key, columns[c + 1], value
      misses++
    } else if (value + 0 < 0) {
      printf "flat_timing: FAIL %s %s %s ps on %s endpoints\n", key, columns[c + 1], value, $(columns[c] + 2)
      misses++
    }
  }
}
END {
  for (key in need) {
    if (seen[key] != 1) {
      printf "flat_timing: FAIL %s has %d rows\n", key, seen[key]
      misses++
    }
  }
  if (misses) {
    exit 1
  }
  print "flat_timing: PASS"
}
