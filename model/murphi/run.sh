#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
src=$root/model/murphi
out=$root/build/model
mkdir -p "$out"

if ! command -v rumur >/dev/null 2>&1; then
  echo "rumur not found, installing it with apt-get"
  if ! { apt-get update && apt-get install -y rumur; } || ! command -v rumur >/dev/null 2>&1; then
    echo "FAIL: rumur could not be installed" >&2
    exit 1
  fi
fi

failures=0

# build one configuration of a model, constants overridden by sed expressions
build() {
  local name=$1 model=$2
  shift 2
  local edits=()
  for e in "$@"; do edits+=(-e "$e"); done
  if [ ${#edits[@]} -gt 0 ]; then
    sed "${edits[@]}" "$src/$model" > "$out/$name.m"
  else
    cp "$src/$model" "$out/$name.m"
  fi
  rumur --threads 4 --set-capacity 536870912 --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1 \
    && cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1
}

summary() {
  grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$1.log" | sed 's/^[[:space:]]*//'
}

# a configuration that must pass
check() {
  local name=$1
  shift
  if ! build "$name" "$@"; then
    echo "FAIL $name: build failed, see $out/$name.rumur.log and $out/$name.cc.log"
    failures=$((failures + 1))
    return
  fi
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  local rc=$?
  if [ $rc -eq 124 ]; then
    echo "FAIL $name: timed out after 300 s"
    failures=$((failures + 1))
  elif [ $rc -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
    echo "FAIL $name: $(grep -A2 'error trace for' "$out/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//') (exit $rc), see $out/$name.log"
    failures=$((failures + 1))
  else
    echo "PASS $name: $(summary "$name")"
  fi
}

# a configuration with a known flaw that the checker must report
expect() {
  local name=$1 message=$2
  shift 2
  if ! build "$name" "$@"; then
    echo "FAIL $name: build failed, see $out/$name.rumur.log and $out/$name.cc.log"
    failures=$((failures + 1))
    return
  fi
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  local rc=$?
  local found
  found=$(grep -A2 'error trace for' "$out/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')
  if [ $rc -eq 124 ]; then
    echo "FAIL $name: timed out after 300 s"
    failures=$((failures + 1))
  elif [ $rc -eq 0 ] || [ "$found" != "$message" ]; then
    echo "FAIL $name: expected \"$message\", got \"$found\" (exit $rc)"
    failures=$((failures + 1))
  else
    echo "PASS $name: reports \"$found\" as expected"
  fi
}

# message model
check messages rxb_messages.m
check messages_reserve rxb_messages.m \
  's/^  BUCKETS: .*;/  BUCKETS: 4;/' 's/^  PORTS: .*;/  PORTS: 1;/' 's/^  EGRESS_PORTS: .*;/  EGRESS_PORTS: 1;/'
expect messages_reserve0 "deadlock" rxb_messages.m \
  's/^  BUCKETS: .*;/  BUCKETS: 4;/' 's/^  PORTS: .*;/  PORTS: 1;/' 's/^  EGRESS_PORTS: .*;/  EGRESS_PORTS: 1;/' \
  's/^  RESERVE: .*;/  RESERVE: 0;/'
expect messages_no_window_order "context left egress ahead of an older context of its flow" rxb_messages.m \
  's/^  WINDOW_ORDER: .*;/  WINDOW_ORDER: false;/'
expect messages_no_passed_turn "invariant \"port 1 entry passed over at most once at the head of its bucket\" failed" \
  rxb_messages.m 's/^  PASSED_TURN: .*;/  PASSED_TURN: false;/'

# table pipeline model
check table rxb_table.m
expect table_depth4 "operation queue overflow" rxb_table.m \
  's/^  DEPTH: .*;/  DEPTH: 4;/' 's/^  LOOKUP_ROOM: .*;/  LOOKUP_ROOM: 4;/'
expect table_no_watch "invariant \"known busy bit equals the count\" failed" rxb_table.m \
  's/^  WATCH: .*;/  WATCH: false;/'
expect table_no_forward "invariant \"no ordering error\" failed" rxb_table.m \
  's/^  FORWARD: .*;/  FORWARD: false;/'
expect table_word_write "invariant \"idle table holds the true counts\" failed" rxb_table.m \
  's/^  MASKED_WRITE: .*;/  MASKED_WRITE: false;/'

if [ $failures -ne 0 ]; then
  echo "model checking: $failures configuration(s) failed"
  exit 1
fi
echo "model checking: all configurations as expected"
