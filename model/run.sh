#!/bin/sh
# Build and run one Murphi model with some of its constants replaced.
#   run.sh [-f PATTERN] NAME MODEL [CONSTANT=VALUE ...]
# With -f the run must stop on an error whose message contains PATTERN.
set -eu

expect=""
if [ "$1" = "-f" ]; then
  expect=$2
  shift 2
fi
name=$1
source=$2
shift 2

out=${OUT:?}
threads=${THREADS:-4}
limit=${LIMIT:-300}
log=$out/$name.log
mkdir -p "$out"

first_error() {
  awk '/error trace for the error/ { found = 1; next }
       found && NF { sub(/^[ \t]+/, ""); print; exit }' "$log"
}

# constants
model=$out/$name.m
cp "$source" "$model"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $key : .*;/  $key : $value;/" "$model"
  if ! grep -q "^  $key : $value;" "$model"; then
    echo "$name: FAIL, no constant $key in $source"
    exit 1
  fi
done

# generate and compile
if ! rumur --threads "$threads" --set-capacity 1073741824 \
     --counterexample-trace "${TRACE:-diff}" \
     --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1; then
  cat "$out/$name.rumur.log"
  echo "$name: FAIL, rumur"
  exit 1
fi
${CC:-cc} -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# run; a time-out fails whatever was expected
set +e
timeout "$limit" "$out/$name" > "$log" 2>&1
status=$?
set -e
if [ $status -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s"
  exit 1
fi

if [ -z "$expect" ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "$name: pass, $(grep -A2 'State Space Explored' "$log" | tail -1 | sed 's/^[[:space:]]*//')"
    exit 0
  fi
  echo "$name: FAIL, $(first_error), see $log"
  exit 1
fi

reason=$(first_error)
if [ $status -ne 0 ] && grep -q 'error(s) found' "$log" \
   && printf '%s\n' "$reason" | grep -q -- "$expect"; then
  echo "$name: caught as expected, $reason"
  exit 0
fi
echo "$name: FAIL, expected an error with '$expect', got '${reason:-none}'"
exit 1
