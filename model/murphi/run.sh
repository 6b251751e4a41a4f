#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${MURPHI_WORK:-$root/build/murphi}
mkdir -p "$work"

status=0
for model in link_messages retry_pipeline; do
  [ -f "$root/model/murphi/$model.m" ] || continue
  rumur --threads 2 --output "$work/$model.c" "$root/model/murphi/$model.m"
  gcc -O2 -mcx16 -o "$work/$model" "$work/$model.c" -lpthread
  if timeout 300 "$work/$model" > "$work/$model.log" 2>&1 && grep -q 'No error found' "$work/$model.log"; then
    echo "$model: $(grep -E 'states, .* rules fired' "$work/$model.log" | sed 's/^[[:space:]]*//')"
  else
    tail -n 40 "$work/$model.log"
    echo "$model: FAILED"
    status=1
  fi
done
exit $status
