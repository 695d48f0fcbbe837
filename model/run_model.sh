#!/bin/sh
# Murphi model run

set -u

# read model, run name, expected result and constant overrides
model=$1
name=$2
expected=$3
shift 3

build=${MODEL_BUILD:-build/model_check}
threads=${MODEL_THREADS:-2}
seconds=${MODEL_SECONDS:-300}
mkdir -p "$build"

# write the variant with its constants overridden
source_file=$build/$name.m
cp "$model" "$source_file"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : " "$source_file"; then
    echo "MODEL $name: no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant : .*;/  $constant : $value;/" "$source_file"
done

# generate and compile the verifier
echo "MODEL $name: generating verifier ($*)"
if ! rumur --quiet --threads "$threads" --deadlock-detection stuttering \
    --output "$build/$name.c" "$source_file"; then
  echo "MODEL $name: FAIL, rumur did not accept the model"
  exit 1
fi
if ! cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"; then
  echo "MODEL $name: FAIL, the verifier did not compile"
  exit 1
fi

# run it against the time limit
echo "MODEL $name: checking, limit ${seconds}s, log $build/$name.log"
start=$(date +%s)
timeout "$seconds" "$build/$name" > "$build/$name.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
states=$(grep -o "[0-9]* states, [0-9]* rules fired" "$build/$name.log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  echo "MODEL $name: FAIL, still running after ${seconds}s"
  exit 1
fi

if [ "$expected" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "MODEL $name: PASS, $states in ${elapsed}s"
    exit 0
  fi
  echo "MODEL $name: FAIL, see $build/$name.log"
  grep -A 2 "error trace for the error" "$build/$name.log"
  exit 1
fi

# A run that brings back one of the plan's rules must report the error
# message given as the expected result, so a model that loses a case fails.
if [ "$status" -ne 0 ] && grep -A 2 "error trace for the error" "$build/$name.log" | grep -q "$expected"; then
  echo "MODEL $name: PASS, counterexample \"$expected\" after $states in ${elapsed}s"
  exit 0
fi
echo "MODEL $name: FAIL, expected the error \"$expected\", see $build/$name.log"
grep -A 2 "error trace for the error" "$build/$name.log"
exit 1
