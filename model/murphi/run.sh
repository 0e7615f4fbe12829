#!/bin/sh
# Usage: run.sh [MODEL.m ...]
# With no argument, runs the replay models in their standard configurations.

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$here/../../build/murphi}
limit=${MURPHI_LIMIT:-300}

if ! command -v rumur >/dev/null 2>&1; then
  echo "run.sh: rumur is not installed (Debian package rumur)" >&2
  exit 2
fi
if ! command -v cc >/dev/null 2>&1; then
  echo "run.sh: no C compiler (cc) found" >&2
  exit 2
fi
mkdir -p "$build" || exit 2
build=$(cd "$build" && pwd)

failed=0

# build NAME MODEL [CONSTANT=VALUE ...]
build() {
  name=$1
  model=$2
  shift 2
  source=$build/$name.m
  rm -f "$build/$name" "$build/$name.gen"
  cp "$model" "$source" || return
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$source"
    if ! grep -q "^  $constant: $value;" "$source"; then
      echo "no constant $constant in $model" > "$build/$name.gen"
      return
    fi
  done
  rumur --threads 4 --pack-state off --deadlock-detection off \
    --output "$build/$name.c" "$source" > "$build/$name.gen" 2>&1 &&
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread 2>> "$build/$name.gen"
}

# check NAME
check() {
  name=$1
  if [ ! -x "$build/$name" ]; then
    echo "$name: FAIL (no verifier built, see $build/$name.gen)"
    failed=1
    return
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  summary=$(grep -E '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | sed -e 's/^[[:space:]]*//' -e 's/\.$//')
  if [ $status -eq 124 ]; then
    echo "$name: FAIL (time-out after $limit s)"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
    reason=$(grep -A2 'error trace for the error' "$build/$name.log" | grep -v -e 'error trace' -e '^[[:space:]]*$' | head -1 | sed 's/^[[:space:]]*//')
    [ -n "$reason" ] || reason=$(grep -m1 -e 'violated' -e 'rror' "$build/$name.log" | sed 's/^[[:space:]]*//')
    echo "$name: FAIL ($reason) $summary, see $build/$name.log"
    failed=1
  else
    echo "$name: pass, $summary, $seconds s wall"
  fi
}

# at most four compilers at once, then one verifier at a time on four threads
if [ $# -gt 0 ]; then
  for model in "$@"; do
    build "$(basename "$model" .m)" "$model" &
  done
  wait
  for model in "$@"; do
    check "$(basename "$model" .m)"
  done
  exit $failed
fi

build replay_protocol "$here/replay_protocol.m" &
build replay_pipeline_renamed "$here/replay_pipeline.m" &
build replay_pipeline_free "$here/replay_pipeline.m" FREE_ORDER=true LIVE=2 REGS=3 &
build replay_pipeline_free_waw "$here/replay_pipeline.m" FREE_ORDER=true LIVE=3 REGS=2 LOADS=false &
wait

check replay_protocol
check replay_pipeline_renamed
check replay_pipeline_free
check replay_pipeline_free_waw

exit $failed
