#!/usr/bin/env bash
# ==========================================================================
# same_rtl.sh: one release's RTL against another's, file by file
# ==========================================================================

# Usage: same_rtl.sh BEFORE_ROOT AFTER_ROOT
# Each root holds a design.json whose files are relative to it.
set -u
before=$1
after=$2

files() {
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1/design.json"
}

if ! diff <(files "$before") <(files "$after") > /dev/null; then
    echo "RTL DIFFERS: the file lists of $before and $after differ"
    exit 1
fi

status=0
count=0
for file in $(files "$after"); do
    count=$((count + 1))
    if ! cmp -s "$before/$file" "$after/$file"; then
        echo "RTL DIFFERS: $file"
        status=1
    fi
done
[ "$status" -eq 0 ] && echo "SAME RTL: $count files equal"
exit $status
