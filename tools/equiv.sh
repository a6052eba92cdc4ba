#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck of a flow netlist against the RTL
# ============================================================================
# Usage: tools/equiv.sh TOP FILE_LIST NETLIST STAGES OUT "MACROS" [BLACKBOXES]
# EQUIV_RESET names the reset and its active level (rst_n=0), held for
# EQUIV_RESET_CYCLES ticks, so that both designs start from reset.
# The netlist may carry stitched scan chains: scan_en is held at 0 and the
# scan outputs are taken off both sides, since the RTL ties them low.
set -euo pipefail

top=$1
file_list=$2
netlist=$3
stages=$4
out=$5
macros=$6
blackboxes=${7:-}
platform=${PLATFORM_DIR:?}
threads=${THREADS:-4}

# eqcheck refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs one level below.
mkdir -p "$out/in"
out=$(cd "$out" && pwd -P)
root=$(pwd -P)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
libs=()
for vt in RVT LVT SLVT; do
    for group in INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 \
                 OA_${vt}_SS_nldm_211120; do
        gunzip -c "$platform/lib/NLDM/asap7sc7p5t_${group}.lib.gz" > "$out/in/${group}.lib"
        libs+=("in/${group}.lib")
    done
    cp "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$out/in/SEQ_${vt}.lib"
    libs+=("in/SEQ_${vt}.lib")
done
for macro in $macros; do
    cp "$platform/lib/NLDM/$macro.lib" "$out/in/$macro.lib"
    libs+=("in/$macro.lib")
done

# ----------------------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------------------
sources=$(python3 - "$file_list" <<'EOF'
import sys
def expand(path):
    out = []
    for line in open(path):
        line = line.split('//')[0].strip()
        if not line:
            continue
        if line.startswith('-f '):
            out += expand(line[3:].strip())
        else:
            out.append(line)
    return out
print(' '.join(expand(sys.argv[1])))
EOF
)
boxes=()
for box in $macros $blackboxes; do
    boxes+=(--blackbox "$box")
done
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$out/$lib")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${boxes[@]}" --ignore-assertions \
    --remove-port scan_out --findings "$out/findings.txt" -o "$out/in/ref.v" $sources

# Scan outputs become plain wires in a copy of the netlist
python3 - "$netlist" "$out/in/net.v" "$top" <<'EOF'
import re, sys
source, target, top = sys.argv[1:4]
text = open(source).read()
head = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
ports = [p.strip() for p in head.group(1).split(',') if p.strip() != 'scan_out']
text = text[:head.start(1)] + ', '.join(ports) + text[head.end(1):]
text = re.sub(r'\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;', r'wire\1 scan_out;', text, count=1)
open(target, 'w').write(text)
EOF
rm -rf "$out/in/stages"
cp -r "$stages" "$out/in/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')"
    echo "mode: replace"
    # The RTL reads past the end of a FIFO array in states it never reaches
    # (an x there), so an x of the RTL may take any value.
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    # Registers with no reset (datapath) may start at any value once reset
    # has acted, and inferred clock gates stand for the enables they replace.
    echo "unset_registers: chosen_after_reset"
    echo "clock_gates: as_enables"
    if [ -n "${EQUIV_RESET:-}" ]; then
        echo "reset: {${EQUIV_RESET/=/: }}"
        echo "reset_cycles: ${EQUIV_RESET_CYCLES:-8}"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: 1500"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$out/job.yaml"

cd "$out"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
case $status in
    0) echo "EQUIV $top PASS" ;;
    *) echo "EQUIV $top FAIL (exit $status, see $out/run.log)"; exit 1 ;;
esac
