#!/bin/bash
# Build and run the Murphi models with rumur; "./run.sh faults" replays the specification as written.
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../build/murphi}
threads=${THREADS:-4}
limit=${LIMIT:-300}
mkdir -p "$build"

command -v rumur > /dev/null || { echo "FAIL rumur is not installed (apt-get install rumur)"; exit 1; }

# run NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the name of the property that the run must break.
failures=0
run() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$build/$name.m
  cp "$here/$model.m" "$source"
  for setting in "$@"; do
    local constant=${setting%%=*}
    local value=${setting#*=}
    grep -q "^  $constant: " "$source" || { echo "FAIL $name: no constant $constant"; failures=$((failures + 1)); return; }
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
  done

  rumur --quiet --threads "$threads" --output "$build/$name.c" "$source" || { echo "FAIL $name: rumur"; failures=$((failures + 1)); return; }
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "FAIL $name: cc"; failures=$((failures + 1)); return; }

  local start=$SECONDS
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)
  local broken
  broken=$(grep -m1 -E 'invariant ".*" failed|liveness property ".*" violated|Assertion failed|^	[a-zA-Z].* failed' "$build/$name.log" | sed 's/^[[:space:]]*//')

  if [ "$status" = 124 ]; then
    echo "FAIL $name: past ${limit} s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if grep -q "No error found" "$build/$name.log"; then
      echo "PASS $name: $states in ${seconds} s"
    else
      echo "FAIL $name: $broken ($build/$name.log)"
      failures=$((failures + 1))
    fi
  elif echo "$broken" | grep -q "$expect"; then
    echo "PASS $name: reproduces \"$expect\" after $states in ${seconds} s"
  else
    echo "FAIL $name: expected \"$expect\", got \"${broken:-no error}\" ($build/$name.log)"
    failures=$((failures + 1))
  fi
}

if [ "${1:-}" = faults ]; then
  run fault_back_inv message "one writer in the system" \
    LINES=1 TABLE_DEPTH=3 SOCKET_HOLDS_BACK_INV=false
  run fault_given_up message "another node reads a stale version" \
    LINES=1 TABLE_DEPTH=3 SPURIOUS_SNOOPS=true GIVEN_UP_MISSES=false
  run fault_deferred_victim message "one entry per line" \
    DEFERRED_VICTIM_RETRY=false
  run fault_defer_table pipeline "replay sees a stale deferred snoop" \
    DEFER_RECORD=false
  run fault_forward_depth pipeline "update stage sees a stale set" \
    FORWARD_DEPTH=3
else
  run message message pass GIVEN_UP_MISSES=false
  run message_one_line message pass LINES=1 TABLE_DEPTH=3 SPURIOUS_SNOOPS=true
  run pipeline pipeline pass
fi

if [ "$failures" -ne 0 ]; then
  echo "$failures model run(s) failed"
  exit 1
fi
