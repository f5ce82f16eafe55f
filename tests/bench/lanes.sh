#!/usr/bin/env bash
set -u

usage="usage: tests/bench/lanes.sh [--lanes 1|2|3] [--jobs N] [BUILD_DIR] ['+test=NAME +PLUSARG ...' ...]"
lanes=3
jobs=3
build=build/bench_lanes
entries=()

while [ $# -gt 0 ]; do
  case $1 in
    --lanes) lanes=${2:-}; shift 2 || { echo "$usage" >&2; exit 2; } ;;
    --jobs) jobs=${2:-}; shift 2 || { echo "$usage" >&2; exit 2; } ;;
    -h|--help) echo "$usage"; exit 0 ;;
    +*) entries+=("$1"); shift ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) build=$1; shift ;;
  esac
done

if ! [[ $lanes =~ ^[1-3]$ ]] || ! [[ $jobs =~ ^[1-4]$ ]]; then
  echo "$usage" >&2
  exit 2
fi

build=$(realpath -m "$build")
cd "$(dirname "$0")/../.." || exit 1

# TOOLS AND SOURCES
for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "bench: $tool not found" >&2
    exit 1
  fi
done

# Each argument is one run's plusargs, as an entry of the bench's run list in
# design.json, and the whole list runs when none is given.
if ! lists=$(python3 -c '
import json
design = json.load(open("design.json"))
bench = design["bench"]
print("\n".join(design["files"]))
print("--")
print("\n".join(bench["files"]))
print("--")
print("\n".join(bench["plusargs"]))
print("--")
print(bench["top"])'); then
  echo "bench: cannot read design.json" >&2
  exit 1
fi
mapfile -t rtl < <(awk '/^--$/{n++; next} n==0' <<< "$lists")
mapfile -t tb < <(awk '/^--$/{n++; next} n==1' <<< "$lists")
mapfile -t listed < <(awk '/^--$/{n++; next} n==2' <<< "$lists")
top=$(awk '/^--$/{n++; next} n==3' <<< "$lists")
[ ${#entries[@]} -eq 0 ] && entries=("${listed[@]}")

# COPIES AT THIS LANE COUNT
# The design's LANES default and the bench's line-rate record size are the
# only lines changed, and each must be found exactly once.
mkdir -p "$build"
rm -rf "$build/rtl" "$build/tb" "$build/obj" "$build"/run*.log "$build/build.log"
mkdir -p "$build/rtl" "$build/tb"
for file in "${rtl[@]}" "${tb[@]}" tests/sim/kit_cells.v views/fakeram7_64x256.sv views/fakeregfile_64x64.sv \
            views/kiensa_pll.sv; do
  if [ ! -f "$file" ]; then
    echo "bench: missing $file" >&2
    exit 1
  fi
done
cp "${rtl[@]}" "$build/rtl/"
cp "${tb[@]}" "$build/tb/"

lanes_line='^  parameter int LANES = 1$'
rate_line='^  localparam int LINE_RATE_BYTES = 48;'
if [ "$(grep -c "$lanes_line" "$build/rtl/kiensa_rde.sv")" != 1 ] ||
   [ "$(grep -c "$rate_line" "$build/tb/kiensa_rde_tb.sv")" != 1 ]; then
  echo "bench: the LANES default or LINE_RATE_BYTES line has moved" >&2
  exit 1
fi
sed -i "s/$lanes_line/  parameter int LANES = $lanes/" "$build/rtl/kiensa_rde.sv"
sed -i "s/$rate_line/  localparam int LINE_RATE_BYTES = $((48 / lanes));/" "$build/tb/kiensa_rde_tb.sv"

# BUILD
# The project's own cell models stand in for the kit's, as in the latency
# bench. They come last, so that their timescale does not carry over into
# the design and bench files, which take the bench's 1ns/1ps.
sources=()
for file in "${rtl[@]}"; do sources+=("$build/rtl/$(basename "$file")"); done
for file in "${tb[@]}"; do sources+=("$build/tb/$(basename "$file")"); done
sources+=(tests/sim/kit_cells.v views/fakeram7_64x256.sv views/fakeregfile_64x64.sv views/kiensa_pll.sv)

if ! verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    --top-module "$top" --prefix Vbench -I"$build/tb" -Mdir "$build/obj" -o bench \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "bench: Verilator failed, see $build/build.log" >&2
  exit 1
fi

# The bench's main process becomes one coroutine of about 100,000 lines,
# which takes the compiler over ten minutes to optimize, so files that large
# are compiled without optimization, and without the precompiled header that
# holds the optimized flags.
for file in "$build"/obj/*.cpp; do
  if [ "$(stat -c %s "$file")" -gt 4000000 ]; then
    object=$(basename "${file%.cpp}").o
    printf '%s: private override OPT_FAST = -O0\n' "$object"
    printf '%s: private override VK_PCH_I_FAST = -include Vbench__pch.h\n' "$object"
  fi
done > "$build/obj/large.mk"

if ! make -s -C "$build/obj" -f Vbench.mk -f large.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
    >> "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "bench: build failed, see $build/build.log" >&2
  exit 1
fi

# RUNS
passed=0
failed=0
index=0
for entry in "${entries[@]}"; do
  index=$((index + 1))
  log=$build/run$index.log
  read -r -a args <<< "$entry"
  start=$(date +%s.%N)
  timeout 600 "$build/obj/bench" "${args[@]}" +period_ns=1.28 > "$log" 2>&1
  status=$?
  seconds=$(python3 -c "import time; print(f'{time.time() - $start:.1f}')")
  grep -E '^(ERROR|FIGURE|RATE|BENCH)' "$log"
  last=$(grep -v -e '^- ' -e '^SIGNOFF' -e '^$' "$log" | tail -n 1)
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '^%Error' "$log"; then
    echo "FAIL lanes $lanes $entry (exit $status, $seconds s), see $log"
    failed=$((failed + 1))
  else
    echo "PASS lanes $lanes $entry ($seconds s)"
    passed=$((passed + 1))
  fi
done

echo "bench lanes $lanes: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
