#!/usr/bin/env bash
# ============================================================================
# run_mutants.sh : top bench on the register port and its mutants
# ============================================================================
# Usage: tests/register_port/run_mutants.sh [CASE...]
# A case is "unmutated" or the name of a patch in this folder. Each case is
# built at both grades and runs every bench run of that grade's design
# description. The unmutated case must pass every run, and every mutant
# must fail at least one run at each grade. Without arguments all cases run.
set -u
cd "$(dirname "$0")/../.."

# MUTANT_GRADES picks the grades, MUTANT_BUILD the build folder
grades=${MUTANT_GRADES:-"8k60 8k120"}
build=${MUTANT_BUILD:-build/register_port_mutants}
threads=${THREADS:-4}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
cells=(
    "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    "$platform/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    "$platform/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
)
cell_options=()
for model in "${cells[@]}"; do
    cell_options+=(-v "$model")
done

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
    cases=(unmutated)
    for mutant in tests/register_port/*.patch; do
        cases+=("$(basename "$mutant" .patch)")
    done
fi

# File list with nested lists expanded and comments dropped
expand_list() {
    while read -r line; do
        case "$line" in
            ""|//*) ;;
            "-f "*) expand_list < "$1/${line#-f }" "$1" ;;
            *) echo "$1/$line" ;;
        esac
    done
}

failed=0
summary=()

for grade in $grades; do
    case "$grade" in
        8k60)  design=design.json;                  top_list=rtl/breda_rfc.f ;;
        8k120) design=designs/breda_rfc_8k120.json; top_list=rtl/grades/8k120/breda_rfc.f ;;
        *)     echo "unknown grade $grade"; exit 1 ;;
    esac

    mapfile -t runs < <(python3 -c 'import json, sys
print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
    mapfile -t bench_files < <(python3 -c 'import json, sys
print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
    if [ ${#runs[@]} -eq 0 ] || [ ${#bench_files[@]} -eq 0 ]; then
        summary+=("$grade: no bench runs or files in $design")
        failed=1
        continue
    fi

    for case in "${cases[@]}"; do
        folder=$build/$grade/$case
        rm -rf "$folder"
        mkdir -p "$folder"

        # Sources
        cp -r rtl tb "$folder/"
        if [ "$case" != unmutated ]; then
            patch -p1 --quiet --fuzz=0 -d "$folder" < "tests/register_port/$case.patch" \
                || { summary+=("$grade $case: patch does not apply"); failed=1; continue; }
        fi
        expand_list "$folder" < "$folder/$top_list" > "$folder/files.f"

        # Build, as the sign-off bench builds it
        if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
                -j "$threads" --Mdir "$folder/obj" -o bench --top-module breda_rfc_tb \
                -f "$folder/files.f" macros/*.sv "${cell_options[@]}" "${bench_files[@]/#/$folder/}" \
                > "$folder/build.log" 2>&1; then
            summary+=("$grade $case: build failed, see $folder/build.log")
            failed=1
            continue
        fi

        # Runs. A mutant stops at its first failing run.
        caught=()
        for run in "${runs[@]}"; do
            name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' -e 's#[/ ]#_#g')
            log=$folder/$name.log
            "$folder/obj/bench" +verilator+seed+1 $run +period_ns=0.943 > "$log" 2>&1
            if grep -q "BENCH FAIL" "$log" || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
                caught+=("$name")
                echo "$grade $case $name: $(grep -m 1 "BENCH FAIL" "$log" || grep -v '^- ' "$log" | tail -n 1)"
                [ "$case" = unmutated ] || break
            fi
        done

        if [ "$case" = unmutated ]; then
            verdict=$([ ${#caught[@]} -eq 0 ] && echo "passes ${#runs[@]} runs" || echo "FAILS ${caught[*]}, expected to pass")
            [ ${#caught[@]} -eq 0 ] || failed=1
        else
            verdict=$([ ${#caught[@]} -gt 0 ] && echo "caught by ${caught[*]}" || echo "NOT CAUGHT in ${#runs[@]} runs")
            [ ${#caught[@]} -gt 0 ] || failed=1
        fi
        summary+=("$grade $case: $verdict")
    done
done

printf '%s\n' "${summary[@]}"
exit $failed
