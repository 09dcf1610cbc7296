#!/bin/bash
set -euo pipefail

# run_model.sh MODEL NAME DEADLOCK EXPECT [CONSTANT=VALUE ...], where EXPECT is
# "pass" or the error that a broken variant must report

model=$1
name=$2
deadlock=$3
expect=$4
shift 4
dir=${MODEL_DIR:-build/model}
threads=4
limit=300

# One thread makes the search breadth first, so a broken variant always
# reports the same, shortest counterexample.
if [ "$expect" != pass ]; then
  threads=1
fi

mkdir -p "$dir"
cp "$model" "$dir/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$dir/$name.m"
  if ! grep -q "^  $constant: $value;" "$dir/$name.m"; then
    echo "$name: FAIL, no constant $constant in $model"
    exit 1
  fi
done

rumur --quiet --colour off --threads $threads --deadlock-detection "$deadlock" \
  --output "$dir/$name.c" "$dir/$name.m"
gcc -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread

start=$(date +%s)
status=0
timeout $limit "$dir/$name" > "$dir/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]+[0-9]+ states, ' "$dir/$name.log" | tail -n 1 | awk '{print $1}')
found=$(awk '/error trace for the error/ { getline; getline; sub(/^[[:space:]]+/, ""); print; exit }' "$dir/$name.log")
if [ -z "$found" ]; then
  found=$(grep -m 1 -E 'cover .* not hit' "$dir/$name.log" | sed 's/^[[:space:]]*//' || true)
fi

if [ $status -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s (see $dir/$name.log)"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -ne 0 ] || ! grep -q 'No error found' "$dir/$name.log"; then
    echo "$name: FAIL, ${found:-verifier exit $status} (see $dir/$name.log)"
    exit 1
  fi
  echo "$name: pass, $states states, $seconds s"
else
  if [ $status -eq 0 ] || [[ "$found" != *"$expect"* ]]; then
    echo "$name: FAIL, expected \"$expect\", got \"${found:-no error}\" (see $dir/$name.log)"
    exit 1
  fi
  echo "$name: counterexample as expected ($found), $states states, $seconds s"
fi
