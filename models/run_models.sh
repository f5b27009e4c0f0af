#!/bin/sh
# Generate, compile and run the queue manager models
set -u

build=${1:-build/model}
mkdir -p "$build"
here=$(cd "$(dirname "$0")" && pwd)
status=0

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL: rumur is not installed (apt-get install rumur)"
  exit 1
fi

for model in spb_qm_messages spb_qm_pipeline; do
  echo "== $model: generating"
  if ! rumur --threads 2 "$here/$model.m" --output "$build/$model.c"; then
    echo "== $model: FAIL (generation)"
    status=1
    continue
  fi

  echo "== $model: compiling"
  if ! cc -std=c11 -O2 -mcx16 "$build/$model.c" -o "$build/$model" -lpthread; then
    echo "== $model: FAIL (compilation)"
    status=1
    continue
  fi

  # Cut a run at five minutes, which counts as a failure.
  echo "== $model: checking"
  start=$(date +%s)
  timeout 300 "$build/$model" > "$build/$model.log" 2>&1
  result=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '^[[:space:]]*[0-9]* states' "$build/$model.log" | tail -1 | tr -dc 0-9)
  if [ "$result" -eq 0 ] && grep -q "No error found" "$build/$model.log"; then
    echo "== $model: PASS, ${states:-?} states in ${seconds} s"
  elif [ "$result" -eq 124 ]; then
    echo "== $model: FAIL, cut at 300 s"
    status=1
  else
    echo "== $model: FAIL, see $build/$model.log"
    grep -A2 "error trace for the error" "$build/$model.log" | tail -1
    status=1
  fi
done

exit $status
