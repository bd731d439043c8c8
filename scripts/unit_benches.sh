#!/usr/bin/env bash
# ==========================================================================
# unit_benches.sh: every unit testbench on one release's sources
# ==========================================================================

# Usage: unit_benches.sh SOURCES OUT THREADS RELEASE
# RELEASE (2.0 or 3.0) names the release whose benches, vectors and runs are
# taken, because the 2.0 copy of the sources has neither the period bench nor
# the hold vectors, and its benches ignore the later plusargs.
set -u
if [ $# -ne 4 ]; then
    echo "usage: unit_benches.sh SOURCES OUT THREADS RELEASE (2.0 or 3.0)"
    exit 2
fi
sources=$1
out=$(realpath -m "$2")
threads=$3
release=$4
views=$PDK_ROOT/ihp-sg13g2/libs.ref
cells="$views/sg13g2_stdcell/verilog/sg13g2_udp.v $views/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
srams="$views/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $views/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"

# Benches and runs of each release
needed="tests/unit/fkf_control_tb.sv tests/unit/fkf_egress_tb.sv tests/unit/fkf_ingress_tb.sv
        tests/unit/fkf_lane_tb.sv tests/unit/fkf_mask_tb.sv tests/unit/fkf_top_smoke_tb.sv
        tests/cases/unit_stream_egress.mem tests/cases/unit_stream_ingress.mem tests/cases/unit_lane.mem
        tests/cases/unit_mask.mem tests/cases/unit_top.mem tests/cases/unit_top_faulty.mem"
runs=("control +seed=1" "control +seed=2" "egress +seed=1" "egress +stall=0" "ingress +seed=1"
      "ingress +stall=0" "lane" "mask" "smoke1" "smoke1 +faulty" "smoke2")
case $release in
    2.0)
        ;;
    3.0)
        needed="$needed tests/unit/fkf_top_period_tb.sv tests/cases/unit_top_hold.mem"
        runs+=("control +clk_ns=6.66" "control +hclk_ns=13" "control +hclk_ns=20"
               "control +hclk_ns=13 +clk_ns=6.66" "control +hclk_ns=20 +clk_ns=6.66"
               "control +cut" "control +cut +clk_ns=6.66" "control +cut +clk_ns=21.75"
               "smoke1 +hold" "smoke2 +hold" "period1" "period2")
        ;;
    *)
        echo "unit_benches.sh: release $release is not 2.0 or 3.0"
        exit 2
        ;;
esac

rm -rf "$out" && mkdir -p "$out"
cd "$sources" || exit 1
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1

# Files of the release
status=0
for file in $needed; do
    if [ ! -f "$file" ]; then
        echo "FAIL $release: $file is missing"
        status=1
    fi
done

build() {
    local name=$1
    shift
    verilator --binary --timing -j "$threads" -Wno-SPECIFYIGN "$@" -Mdir "$out/$name" > "$out/${name}_build.log" 2>&1 \
        || { echo "FAIL $name: build, see $out/${name}_build.log"; return 1; }
}

# Builds
build control --top-module fkf_control_tb tests/unit/fkf_control_tb.sv rtl/fkf_control.sv rtl/fkf_sync.sv \
    rtl/fkf_reset_sync.sv rtl/fkf_clock_gate.sv $cells || status=1
build egress -Wno-fatal --top-module fkf_egress_tb tests/unit/fkf_egress_tb.sv rtl/fkf_skid.sv rtl/fkf_egress.sv \
    rtl/fkf_clock_gate.sv $cells || status=1
build ingress -Wno-fatal --top-module fkf_ingress_tb tests/unit/fkf_ingress_tb.sv rtl/fkf_skid.sv rtl/fkf_ingress.sv \
    rtl/fkf_clock_gate.sv $cells || status=1
build lane --top-module fkf_lane_tb tests/unit/fkf_lane_tb.sv rtl/fkf_regfile.sv rtl/fkf_lane.sv \
    rtl/fkf_twiddle_rom.sv rtl/fkf_clock_gate.sv $cells || status=1
build mask --top-module fkf_mask_tb tests/unit/fkf_mask_tb.sv rtl/fkf_regfile.sv rtl/fkf_regfile_port.sv \
    rtl/fkf_mask.sv rtl/fkf_clock_gate.sv $cells || status=1
build smoke1 -Wno-fatal --top-module fkf_top_smoke_tb -DFUNCTIONAL tests/unit/fkf_top_smoke_tb.sv $files \
    $cells $srams || status=1
build smoke2 -Wno-fatal --top-module fkf_top_smoke_tb -GLANES=2 -DFUNCTIONAL tests/unit/fkf_top_smoke_tb.sv $files \
    $cells $srams || status=1
if [ "$release" = 3.0 ]; then
    build period1 -Wno-fatal --top-module fkf_top_period_tb -DFUNCTIONAL tests/unit/fkf_top_period_tb.sv $files \
        $cells $srams || status=1
    build period2 -Wno-fatal --top-module fkf_top_period_tb -GLANES=2 -DFUNCTIONAL tests/unit/fkf_top_period_tb.sv \
        $files $cells $srams || status=1
fi

# Runs
for run in "${runs[@]}"; do
    set -- $run
    log=$out/$(echo "$run" | tr -d '+' | tr ' =' '_-').log
    bench=$(ls "$out/$1"/V*_tb 2>/dev/null | head -1)
    if [ -z "$bench" ]; then
        echo "FAIL $run: no bench"
        status=1
        continue
    fi
    start=$SECONDS
    "$bench" "${@:2}" > "$log" 2>&1
    code=$?
    if [ $code -eq 0 ] && grep -q '^BENCH PASS$' "$log"; then
        echo "pass $run ($((SECONDS - start)) s)"
    else
        echo "FAIL $run (exit $code), see $log"
        status=1
    fi
done
echo "UNIT BENCHES $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
