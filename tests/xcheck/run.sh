#!/usr/bin/env bash
set -u

usage="usage: tests/xcheck/run.sh [--root TREE] [BUILD_DIR] [+PLUSARG ...]"
bench=$(realpath "$(dirname "$0")/xcheck_tb.sv")
root=$(realpath "$(dirname "$0")/../..")
build=build/xcheck
plusargs=()

while [ $# -gt 0 ]; do
  case $1 in
    --root) root=$(realpath -m "${2:-}"); shift 2 || { echo "$usage" >&2; exit 2; } ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) build=$1; shift ;;
  esac
done

build=$(realpath -m "$build")
cd "$root" || exit 1

# TOOLS AND SOURCES
for tool in iverilog vvp python3 timeout yosys; do
  if ! command -v "$tool" > /dev/null; then
    echo "xcheck: $tool not found" >&2
    exit 1
  fi
done

if ! rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'); then
  echo "xcheck: cannot read the file list from $root/design.json" >&2
  exit 1
fi

# The bench comes first, so its timescale also covers the models without one.
sources=("$bench" tests/sim/kit_cells.v views/fakeram7_64x256.sv views/fakeregfile_64x64.sv views/kiensa_pll.sv)
mapfile -t -O ${#sources[@]} sources <<< "$rtl"

for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "xcheck: missing $file" >&2
    exit 1
  fi
done

# ELABORATION
# Icarus cannot parse member and part selects of packed-array elements that
# the RTL uses, so it simulates the RTL as Yosys elaborates it: every module,
# register and expression kept, processes turned into flops and muxes, no
# optimization. The kit cells and macros stay black boxes here and take
# their simulation models below.
mkdir -p "$build"
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
elaborated=$build/kiensa_rde_elaborated.v
rm -f "$elaborated"
libraries=""
for view in "$lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib" \
            "$lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz" "$lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz" \
            "$lib/fakeram7_64x256.lib" "$lib/fakeregfile_64x64.lib" views/kiensa_pll_ss.lib; do
  if [ ! -f "$view" ]; then
    echo "xcheck: missing $view" >&2
    exit 1
  fi
  libraries="$libraries read_liberty -lib $view;"
done
if ! yosys -q -l "$build/elaborate.log" -p "$libraries read_slang ${rtl//$'\n'/ } --top kiensa_rde;
     hierarchy -top kiensa_rde; proc; bwmuxmap; opt_clean; write_verilog -noattr $elaborated" > /dev/null 2>&1; then
  echo "xcheck: Yosys cannot elaborate the RTL, see $build/elaborate.log"
  echo "xcheck: 0 passed, 1 failed"
  exit 1
fi
sources=("$bench" tests/sim/kit_cells.v views/fakeram7_64x256.sv views/fakeregfile_64x64.sv views/kiensa_pll.sv "$elaborated")

# BUILD
rm -f "$build/xcheck.vvp"
if ! iverilog -g2012 -s xcheck_tb -o "$build/xcheck.vvp" "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "xcheck: Icarus cannot build the design, see $build/build.log"
  grep -E '(error|assert):' "$build/build.log" | sort -t: -k1,1 -k2,2n -u | head -n 40
  echo "xcheck: 0 passed, 1 failed"
  exit 1
fi

# SIMULATION
timeout 900 vvp -n "$build/xcheck.vvp" "${plusargs[@]}" > "$build/run.log" 2>&1
status=$?
grep -E '^(ERROR|SAMPLES|XCHECK)' "$build/run.log"

if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS$' "$build/run.log"; then
  echo "xcheck: 0 passed, 1 failed"
  exit 1
fi
echo "xcheck: 1 passed, 0 failed"
