#!/usr/bin/env bash
# ============================================================================
# run_spc.sh : bench runs at two and four samples a cycle
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

# SPC_BUILD moves the build folders, SPC_TESTS the runs
build=${SPC_BUILD:-build/spc}
tests=${SPC_TESTS:-"workload stalls"}

platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
cells=(
    "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    "$platform/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
)
cell_options=()
for model in "${cells[@]}"; do
    cell_options+=(-v "$model")
done
sizing=rtl/common/rfc_params_pkg.sv
bench_files=(
    tb/rfc_bench_pkg.sv
    tb/rfc_scoreboard_pkg.sv
    tb/axi_memory.sv
    tb/rfc_monitor.sv
    tb/rfc_bench.sv
    tb/breda_rfc_tb.sv
)
failed=0

# File list with nested lists expanded and comments dropped
expand_list() {
    while read -r line; do
        case "$line" in
            ""|//*) ;;
            "-f "*) expand_list < "${line#-f }" ;;
            *) echo "$line" ;;
        esac
    done
}

for spc in 2 4; do
    folder=$build/spc$spc
    mkdir -p "$folder"

    # The size is a package constant, so the design is built with a copy
    # of the sizing package in place of its own
    sed "s/SAMPLES_PER_CYCLE = [0-9]*;/SAMPLES_PER_CYCLE = $spc;/" $sizing > "$folder/rfc_params_pkg.sv"
    expand_list < rtl/breda_rfc.f | sed "s#^$sizing\$#$folder/rfc_params_pkg.sv#" > "$folder/files.f"
    if ! grep -q "SAMPLES_PER_CYCLE = $spc;" "$folder/rfc_params_pkg.sv" \
            || ! grep -q "^$folder/rfc_params_pkg.sv\$" "$folder/files.f"; then
        echo "SPC $spc: $sizing not found or not in the file list"
        failed=1
        continue
    fi

    # Build
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-UNOPTFLAT -j 2 --Mdir "$folder/obj" -o bench --top-module breda_rfc_tb \
            -f "$folder/files.f" macros/*.sv "${cell_options[@]}" "${bench_files[@]}" \
            > "$folder/build.log" 2>&1; then
        echo "SPC $spc: build failed, see $folder/build.log"
        failed=1
        continue
    fi

    # Runs
    for test in $tests; do
        log=$folder/$test.log
        "$folder/obj/bench" +test=$test +cases=tests/cases/spc$spc +period_ns=0.943 > "$log" 2>&1
        grep -E "interval|FIGURE|BENCH" "$log" | sed "s/^/SPC $spc $test: /"
        if [ "$(grep -v '^- ' "$log" | grep -v '^FIGURE' | tail -n 1)" != "BENCH PASS" ]; then
            echo "SPC $spc $test: failed, see $log"
            failed=1
        fi
    done
done

exit $failed
