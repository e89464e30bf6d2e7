#!/bin/bash
set -euo pipefail
name=$1
mutation=$2
expect=$3
out=$4
seconds=$5
miter=${6:-miter.ys}
tag=$name.$(basename "$mutation" .ys)
mkdir -p "$out"

if ! yosys -q -l "$out/$tag.yosys.log" -p "script $name.ys; script $mutation; script $miter; write_aiger -I -B -zinit -no-startoffset $out/$tag.aig" > /dev/null 2>&1; then
  echo "FAIL $tag: no model, see $out/$tag.yosys.log"
  exit 1
fi

# Signal correspondence merges the register pairs that stay equal, and PDR proves what is left
timeout $((seconds + 60)) yosys-abc -c "read_aiger $out/$tag.aig; fold; strash; &get; &scorr; &put; pdr -T $seconds" > "$out/$tag.abc.log" 2>&1 || true

if [ "$expect" = proved ]; then
  if ! grep -q "Property proved" "$out/$tag.abc.log"; then
    echo "FAIL $tag: not proved within $seconds s, see $out/$tag.abc.log"
    exit 1
  fi
elif ! grep -q "was asserted in frame" "$out/$tag.abc.log"; then
  echo "FAIL $tag: no counterexample, see $out/$tag.abc.log"
  exit 1
fi
echo "PASS $tag: $expect"
