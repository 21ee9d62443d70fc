#!/bin/sh
# usage: run_model.sh pass|fail NAME SOURCE DEADLOCK_MODE MESSAGE [CONSTANT=VALUE ...]
# A run that is expected to fail must stop on an error whose text contains
# MESSAGE. A time-out, a build failure or any other ending fails the target.
set -u

expect=$1
name=$2
source=$3
deadlock=$4
message=$5
shift 5

build=${MODEL_BUILD:-build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}
mkdir -p "$build"

if ! command -v rumur > /dev/null; then
  echo "$name: rumur is not installed (Debian package rumur)"
  exit 1
fi

# constants of this run
model=$build/$name.m
cp "$source" "$model"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^\(  $constant:\) [^;]*;/\1 $value;/" "$model"
  if ! grep -q "^  $constant: $value;" "$model"; then
    echo "$name: $source has no constant $constant"
    exit 1
  fi
done

# generate and compile the checker
rumur --threads "$threads" --deadlock-detection "$deadlock" \
  --symmetry-reduction heuristic --colour off \
  --output "$build/$name.c" "$model" || exit 1
${MODEL_CC:-cc} -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

# check
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -n 1)
found=$(grep -A 2 'error trace for the error' "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s (log $build/$name.log)"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "$name: pass, $states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, $found (exit $status, log $build/$name.log)"
  exit 1
fi

if [ "$status" -ne 0 ] && grep -q 'error(s) found' "$build/$name.log" \
   && printf '%s\n' "$found" | grep -q -F "$message"; then
  echo "$name: counterexample as expected, $found, $states, $seconds s"
  exit 0
fi
echo "$name: FAIL, expected a counterexample with \"$message\", got \"$found\" (exit $status, log $build/$name.log)"
exit 1
