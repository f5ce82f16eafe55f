#!/usr/bin/env bash
set -u

usage="usage: tests/latency/run.sh [--limit CYCLES] [--cases idle,held16,linerate,p1,mixed,fourstart,random,perframe,random@37,perframe@225] [--lanes 1,3] [BUILD_DIR]"
limit=14
# A case NAME@N runs the bench's case NAME from seed N (random and perframe).
cases="idle held16 linerate p1 mixed fourstart random perframe random@37 perframe@225"
lanes_list=1
build=build/latency

while [ $# -gt 0 ]; do
  case $1 in
    --limit) limit=${2:-}; shift 2 || { echo "$usage" >&2; exit 2; } ;;
    --cases) cases=${2//,/ }; shift 2 || { echo "$usage" >&2; exit 2; } ;;
    --lanes) lanes_list=${2//,/ }; shift 2 || { echo "$usage" >&2; exit 2; } ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) build=$1; shift ;;
  esac
done

if ! [[ $limit =~ ^[0-9]+$ ]]; then
  echo "latency: the limit must be a number of cycles" >&2
  exit 2
fi

for lanes in $lanes_list; do
  if ! [[ $lanes =~ ^[123]$ ]]; then
    echo "latency: LANES must be 1, 2 or 3" >&2
    exit 2
  fi
done

for name in $cases; do
  if [[ $name == *@* ]] && ! [[ $name =~ ^(random|perframe)@[1-9][0-9]*$ ]]; then
    echo "latency: a case NAME@N needs NAME random or perframe and a first seed N of 1 or more" >&2
    exit 2
  fi
done

build=$(realpath -m "$build")
cd "$(dirname "$0")/../.."

# TOOLS AND SOURCES
for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "latency: $tool not found" >&2
    exit 1
  fi
done

if ! rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'); then
  echo "latency: cannot read the file list from design.json" >&2
  exit 1
fi

sources=(tests/sim/kit_cells.v views/fakeram7_64x256.sv views/fakeregfile_64x64.sv views/kiensa_pll.sv)
mapfile -t -O ${#sources[@]} sources <<< "$rtl"
sources+=(tests/latency/latency_tb.sv)

for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "latency: missing $file" >&2
    exit 1
  fi
done

passed=0
failed=0

for lanes in $lanes_list; do
  dir=$build/lanes$lanes

  # BUILD
  mkdir -p "$dir"
  rm -f "$dir/latency_tb" "$dir"/*.log
  if ! verilator --binary --timing --timescale 1ps/1ps -j 3 --top-module latency_tb -GLANES="$lanes" \
      -Mdir "$dir/obj" -o "$dir/latency_tb" "${sources[@]}" > "$dir/build.log" 2>&1; then
    tail -n 20 "$dir/build.log"
    echo "latency: build at LANES $lanes failed, see $dir/build.log" >&2
    exit 1
  fi

  # CASES
  # The first five cases measure the nearest and the farthest ring. The
  # others measure every ring and count the packets over the limit.
  for name in $cases; do
    log=$dir/$name.log
    bench_case=${name%@*}
    seed_args=()
    [[ $name == *@* ]] && seed_args=(+first_seed="${name#*@}")
    case $bench_case in
      fourstart|random|perframe) expected_rings=8 ;;
      *) expected_rings=2 ;;
    esac
    start=$(date +%s)
    timeout 60 "$dir/latency_tb" +case="$bench_case" +limit="$limit" "${seed_args[@]}" > "$log" 2>&1
    status=$?
    echo "CASE $name at LANES $lanes: $(( $(date +%s) - start )) s"
    grep '^ERROR' "$log"
    grep -E '^(MIXED|GROUP)' "$log" | sed "s/\$/ (LANES $lanes)/"

    rings=0
    while read -r _ _ ring cycles; do
      echo "LATENCY $name $ring $cycles (LANES $lanes)"
      rings=$((rings + 1))
      if [ "$cycles" -le "$limit" ]; then
        passed=$((passed + 1))
      else
        echo "FAIL $name ring $ring at LANES $lanes: $cycles cycles over $limit"
        failed=$((failed + 1))
      fi
    done < <(grep -E "^LATENCY $bench_case [0-7] [0-9]+$" "$log")

    # The bench prints the LANES of the core it built, which catches a build that ignored -G.
    if ! grep -qx "LANES $lanes" "$log"; then
      echo "FAIL $name: the core did not report LANES $lanes, see $log"
      failed=$((failed + 1))
    fi
    if [ "$expected_rings" -eq 8 ]; then
      if read -r _ _ over packets worst < <(grep -E "^OVER $bench_case [0-9]+ [0-9]+ [0-9]+$" "$log"); then
        echo "OVER $name: $over of $packets packets over $limit cycles, worst $worst (LANES $lanes)"
        if [ "$over" -gt 0 ]; then
          echo "FAIL $name at LANES $lanes: $over packets over $limit cycles"
          failed=$((failed + 1))
        fi
      else
        echo "FAIL $name at LANES $lanes: no count of packets over the limit, see $log"
        failed=$((failed + 1))
      fi
    fi
    if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS $bench_case$" "$log" || [ "$rings" -ne "$expected_rings" ]; then
      echo "FAIL $name at LANES $lanes: bench did not complete (exit $status, $rings rings measured), see $log"
      failed=$((failed + 1))
    fi
  done
done

echo "latency: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
