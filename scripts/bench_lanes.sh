#!/usr/bin/env bash
# ==========================================================================
# bench_lanes.sh: top-level testbench runs on a chosen lane count
# ==========================================================================

# The testbench instantiates fkf with its default parameters, so a copy of
# the top with another default stands in for rtl/fkf.sv here.
set -euo pipefail
lanes="$1"
out="$2"
mkdir -p "$out"

sed -e "s/parameter int LANES = 1/parameter int LANES = $lanes/" rtl/fkf.sv > "$out/fkf.sv"
grep -q "parameter int LANES = $lanes" "$out/fkf.sv"

design=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"])); print(" ".join(d["bench"]["files"])); print(d["bench"]["top"])')
rtl=$(echo "$design" | sed -n 1p | tr ' ' '\n' | grep -v '^rtl/fkf.sv$' | tr '\n' ' ')
bench=$(echo "$design" | sed -n 2p)
top=$(echo "$design" | sed -n 3p)
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -DFUNCTIONAL --top-module "$top" --Mdir "$out/obj" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    $rtl "$out/fkf.sv" $bench > "$out/build.log" 2>&1

passed=0
failed=0
while IFS= read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',=')
    # shellcheck disable=SC2086
    # The simulator prints its own report after the bench's last line
    if "$out/obj/V$top" $plusargs +period_ns=7.52 > "$out/$name.log" 2>&1 \
        && grep -v '^- ' "$out/$name.log" | tail -1 | grep -q '^BENCH PASS$' \
        && ! grep -q 'BENCH FAIL\|%Error' "$out/$name.log"; then
        passed=$((passed + 1))
        echo "pass $plusargs $(grep -h 'FIGURE' "$out/$name.log" || true)"
    else
        failed=$((failed + 1))
        echo "FAIL $plusargs"
    fi
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
