#!/usr/bin/env bash
# Protocol model checks
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
threads=4
limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (apt-get install rumur gcc coreutils)"
    exit 1
  fi
done
mkdir -p "$out"

passed=0
failed=0

# Build one configuration of a model and check it: check NAME SOURCE [CONSTANT=VALUE ...]
check() {
  local name=$1 source=$2
  shift 2
  local model=$out/$name.m

  cp "$source" "$model"
  for setting in "$@"; do
    local constant=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $constant: " "$model"; then
      echo "$name: FAIL, no constant $constant in $source"
      failed=$((failed + 1))
      return
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$model"
  done

  echo "$name: generating the verifier"
  if ! rumur --threads "$threads" --deadlock-detection stuttering \
      --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1 \
    || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
      > "$out/$name.cc.log" 2>&1; then
    cat "$out/$name.rumur.log" "$out/$name.cc.log" 2> /dev/null
    echo "$name: FAIL, the verifier did not build"
    failed=$((failed + 1))
    return
  fi

  echo "$name: checking, log in build/model/$name.log"
  local status=0
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  grep -E 'cover .* (hit|not hit)' "$out/$name.log" | sed "s/^[[:space:]]*/$name:   /" || true
  grep -E '^[[:space:]]+[0-9]+ states,' "$out/$name.log" | sed "s/^[[:space:]]*/$name:   /" || true

  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, ran past $limit seconds"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
    sed -n '/error trace for the error/,+2p' "$out/$name.log" | grep -v '^[[:space:]]*$' \
      | sed "s/^[[:space:]]*/$name:   /"
    echo "$name: FAIL, exit status $status"
    failed=$((failed + 1))
  else
    echo "$name: pass"
    passed=$((passed + 1))
  fi
}

# Swap and eject reservations on three lanes
check ring_swap "$root/murphi/ring.m"

# Throttle and a core reset on two lanes. A threshold of 0 makes every
# waiting flit starved. With a threshold of 1, four flits or fewer never
# starve two stops at once. A reset drops the eject reservation that a flit
# was waiting on, which costs it up to two more laps.
check ring_throttle "$root/murphi/ring.m" \
  LANES=2 FLITS=3 STARVATION_THRESHOLD=0 LOOP_LIMIT=5 \
  RESET_ALLOWED=true SWAP_CASES=false THROTTLE_CASES=true

# Allocator pipeline of one stop: swap buffers in revisions A0 and A1, then
# the eject credits and inject pops
check stop_swap_a0 "$root/murphi/stop.m"
check stop_swap_a1 "$root/murphi/stop.m" REVISION_A1=true
check stop_tile "$root/murphi/stop.m" SWAPS=false TILE=true

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
