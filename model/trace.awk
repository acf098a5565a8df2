# Updates and rec_ready of a pipeline counterexample (full trace), one line per event.
#   awk -v side_first=0 -f trace.awk NAME.log

BEGIN {
  cycle = -1
}

function side(key) {
  return (key == 0) == (side_first == 0) ? "bid" : "ask"
}

# the state after each clock: a valid S1 holds what was accepted or replayed
function flush() {
  if (cycle >= 0 && valid == "true") {
    printf "cycle %3d  %-6s  series 0 %s  %-6s  price %d  size %+d\n", \
      cycle, (offer == 0 ? "replay" : "accept"), side(word["key"]), \
      word["op"], word["price"], word["delta"]
  }
  valid = ""
}

/error trace for the error/ && reason == "" {
  while (reason == "" && (getline line) > 0) {
    sub(/^[ \t]+/, "", line)
    reason = line
  }
}

/^Rule "clock"/ {
  flush()
  cycle++
  line = $0
  sub(/.*offer: /, "", line)
  offer = line + 0
  if ($0 ~ /rec_ready: false/) {
    printf "cycle %3d  rec_ready low\n", cycle
  }
}

/^s1\.valid:/ {
  valid = substr($0, 10)
}

/^s1\.word\./ {
  split($0, part, ":")
  field = part[1]
  sub(/^s1\.word\./, "", field)
  word[field] = part[2]
}

END {
  flush()
  printf "cycle %3d  %s\n", cycle, reason
}
