#!/bin/sh
set -e
out=${1:-build/model}
threads=${MODEL_THREADS:-4}
mkdir -p "$out"
status=0

for model in model/murphi/*.m; do
  name=$(basename "$model" .m)
  rumur --threads "$threads" --output "$out/$name.c" "$model"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  # a model that needs more than five minutes is too large and counts as a failure
  if timeout 300 "$out/$name" > "$out/$name.log" 2>&1; then
    echo "$name: $(grep 'states,' "$out/$name.log" | sed 's/^[[:space:]]*//')"
  else
    echo "$name: FAILED, see $out/$name.log"
    grep -A2 'error trace for' "$out/$name.log" || true
    status=1
  fi
done

exit $status
