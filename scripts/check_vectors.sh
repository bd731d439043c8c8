#!/usr/bin/env bash
# ==========================================================================
# check_vectors.sh: generated vector files of a source tree are current
# ==========================================================================

# The tree's generators run on a scratch copy of its model and tests, and
# every vector file must come out byte for byte as the tree holds it.
set -uo pipefail
source="$1"
scratch="$2"

rm -rf "$scratch"
mkdir -p "$scratch"
cp -r "$source/model" "$source/tests" "$scratch/"
rm -f "$scratch"/tests/cases/*.mem

for generator in model/gen_vectors.py tests/unit/gen_unit_vectors.py tests/unit/gen_stream_vectors.py \
                 tests/unit/gen_top_vectors.py; do
    if ! python3 "$scratch/$generator" > "$scratch/$(basename "$generator" .py).log" 2>&1; then
        echo "FAIL: $generator stopped, see $scratch/$(basename "$generator" .py).log"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

passed=0
failed=0
for path in "$source"/tests/cases/*.mem "$scratch"/tests/cases/*.mem; do
    name=$(basename "$path")
    [ -e "$path" ] || continue
    if [ "$path" != "$source/tests/cases/$name" ]; then
        [ -e "$source/tests/cases/$name" ] && continue
        echo "FAIL: $name is written by a generator but not held in $source"
        failed=$((failed + 1))
    elif [ ! -e "$scratch/tests/cases/$name" ]; then
        echo "FAIL: $name is written by no generator"
        failed=$((failed + 1))
    elif cmp -s "$path" "$scratch/tests/cases/$name"; then
        passed=$((passed + 1))
    else
        echo "FAIL: $name differs from its generator's output ($(cmp "$path" "$scratch/tests/cases/$name" 2>&1 | head -1))"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
