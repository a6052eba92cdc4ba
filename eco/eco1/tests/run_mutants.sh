#!/usr/bin/env bash
# ============================================================================
# run_mutants.sh : ECO 1 bench on released and mutated register ports
# ============================================================================
# Usage: tests/eco/run_mutants.sh [CASE...]
# A case is "patched" (eco/rtl.patch), "released" (the RTL as released) or
# the name of a patch in this folder, applied after eco/rtl.patch. Every
# case takes the bench of eco/tb.patch and the runs of the ECO design
# description. The patched case must pass every run, and every other case
# must fail at least one. Without arguments all cases run.
set -u
cd "$(dirname "$0")/../.."

# MUTANT_GRADE picks the grade, MUTANT_BUILD the build folder
grade=${MUTANT_GRADE:-8k60}
build=${MUTANT_BUILD:-build/eco_tb/mutants}
threads=${THREADS:-4}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
cells=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if [ "$grade" = 8k120 ]; then
    design=designs/breda_rfc_8k120_eco1.json
    top_list=rtl/grades/8k120/breda_rfc.f
    build=$build/8k120
else
    design=designs/breda_rfc_eco1.json
    top_list=rtl/breda_rfc.f
fi

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
    cases=(patched released)
    for mutant in tests/eco/*.patch; do
        cases+=("$(basename "$mutant" .patch)")
    done
fi

mapfile -t runs < <(python3 -c 'import json, sys
print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
mapfile -t bench_files < <(python3 -c 'import json, sys
print("\n".join(path.split("/tb/", 1)[1] for path in json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")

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

for case in "${cases[@]}"; do
    folder=$build/$case
    rm -rf "$folder"
    mkdir -p "$folder"

    # Sources
    cp -r rtl tb "$folder/"
    patch -p1 --quiet -d "$folder" < eco/tb.patch || { summary+=("$case: eco/tb.patch failed"); failed=1; continue; }
    if [ "$case" != released ]; then
        patch -p1 --quiet -d "$folder" < eco/rtl.patch \
            || { summary+=("$case: eco/rtl.patch failed"); failed=1; continue; }
    fi
    if [ "$case" != released ] && [ "$case" != patched ]; then
        patch -p1 --quiet -d "$folder" < "tests/eco/$case.patch" \
            || { summary+=("$case: tests/eco/$case.patch failed"); failed=1; continue; }
    fi
    expand_list "$folder" < "$folder/$top_list" > "$folder/files.f"

    # Build, as the sign-off bench builds it
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
            -j "$threads" --Mdir "$folder/obj" -o bench --top-module breda_rfc_tb \
            -f "$folder/files.f" macros/*.sv -v "$cells" "${bench_files[@]/#/$folder/tb/}" \
            > "$folder/build.log" 2>&1; then
        summary+=("$case: build failed, see $folder/build.log")
        failed=1
        continue
    fi

    # Runs
    caught=()
    for run in "${runs[@]}"; do
        name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' -e 's#[/ ]#_#g')
        log=$folder/$name.log
        "$folder/obj/bench" +verilator+seed+1 $run +period_ns=0.943 > "$log" 2>&1
        if grep -q "BENCH FAIL" "$log" || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
            caught+=("$name")
            echo "$case $name: $(grep -m 1 "BENCH FAIL" "$log" || grep -v '^- ' "$log" | tail -n 1)"
        fi
    done

    if [ "$case" = patched ]; then
        verdict=$([ ${#caught[@]} -eq 0 ] && echo "passes" || echo "FAILS, expected to pass")
        [ ${#caught[@]} -eq 0 ] || failed=1
    else
        verdict=$([ ${#caught[@]} -gt 0 ] && echo "caught" || echo "NOT CAUGHT")
        [ ${#caught[@]} -gt 0 ] || failed=1
    fi
    summary+=("$case: $verdict, ${#caught[@]} of ${#runs[@]} runs failed ${caught[*]}")
done

printf '%s\n' "${summary[@]}"
exit $failed
