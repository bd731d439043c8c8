#!/usr/bin/env bash
# ==========================================================================
# same_rtl.sh: one release's RTL against another's, file by file
# ==========================================================================

# Usage: same_rtl.sh BEFORE_ROOT AFTER_ROOT [CHANGED_FILE ...]
# Each root holds a design.json whose files are relative to it. A file
# named after the roots must differ, every other file must be equal.
set -u
before=$1
after=$2
shift 2
changed=" $* "

files() {
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1/design.json"
}

if ! diff <(files "$before") <(files "$after") > /dev/null; then
    echo "RTL DIFFERS: the file lists of $before and $after differ"
    exit 1
fi

status=0
count=0
same=0
for file in $(files "$after"); do
    count=$((count + 1))
    if [[ "$changed" == *" $file "* ]]; then
        if cmp -s "$before/$file" "$after/$file"; then
            echo "RTL UNCHANGED: $file, named as changed"
            status=1
        else
            echo "changed as named: $file"
        fi
    elif cmp -s "$before/$file" "$after/$file"; then
        same=$((same + 1))
    else
        echo "RTL DIFFERS: $file"
        status=1
    fi
done
for file in $changed; do
    files "$after" | grep -qx "$file" || { echo "RTL DIFFERS: $file is named as changed but is not a design file"; status=1; }
done
[ "$status" -eq 0 ] && echo "SAME RTL: $same of $count files equal, the rest changed as named"
exit $status
