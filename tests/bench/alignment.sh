#!/usr/bin/env bash
set -u

usage="usage: tests/bench/alignment.sh [--lanes 1|2|3] [--jobs 1|2|3] [--phases LIST] [--delays LIST] [--reuse] [BUILD_DIR]
  LIST: comma-separated values or ranges FIRST-LAST/STEP, phases in ps (0 to 1279), delays in rx_clk cycles"
lanes=1
jobs=3
phases=0-1279/20,61,63,101,105
delays=0-2
reuse=0
build=build/bench_alignment

while [ $# -gt 0 ]; do
  case $1 in
    --lanes) lanes=${2:-}; shift 2 || { echo "$usage" >&2; exit 2; } ;;
    --jobs) jobs=${2:-}; shift 2 || { echo "$usage" >&2; exit 2; } ;;
    --phases) phases=${2:-}; shift 2 || { echo "$usage" >&2; exit 2; } ;;
    --delays) delays=${2:-}; shift 2 || { echo "$usage" >&2; exit 2; } ;;
    --reuse) reuse=1; shift ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) build=$1; shift ;;
  esac
done

if ! [[ $lanes =~ ^[1-3]$ ]] || ! [[ $jobs =~ ^[1-3]$ ]]; then
  echo "$usage" >&2
  exit 2
fi

build=$(realpath -m "$build")
cd "$(dirname "$0")/../.." || exit 1

for tool in python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "alignment: $tool not found" >&2
    exit 1
  fi
done

# GRID
expand() {
  python3 - "$1" "$2" <<'EOF'
import re, sys
text, limit = sys.argv[1], int(sys.argv[2])
values = []
for item in text.split(","):
    match = re.fullmatch(r"(\d+)(?:-(\d+)(?:/(\d+))?)?", item.strip())
    if not match:
        sys.exit(f"alignment: bad list item '{item}'")
    first = int(match[1])
    last = int(match[2]) if match[2] else first
    step = int(match[3]) if match[3] else 1
    if last < first or step < 1 or last > limit:
        sys.exit(f"alignment: bad list item '{item}'")
    values += range(first, last + 1, step)
print(" ".join(str(v) for v in sorted(set(values))))
EOF
}

phase_list=$(expand "$phases" 1279) || { echo "$usage" >&2; exit 2; }
delay_list=$(expand "$delays" 16) || { echo "$usage" >&2; exit 2; }

# BENCH AT THIS LANE COUNT
# The long run's entry comes from design.json, so its seed is the sign-off
# bench's. The bench is built, and the entry run once at the default
# alignment, by the lanes script.
if ! entry=$(python3 -c '
import json
runs = [r for r in json.load(open("design.json"))["bench"]["plusargs"] if r.split()[0] == "+test=long"]
assert len(runs) == 1
print(runs[0])'); then
  echo "alignment: no single test=long entry in design.json" >&2
  exit 1
fi

if [ "$reuse" -eq 0 ]; then
  if ! tests/bench/lanes.sh --lanes "$lanes" --jobs "$jobs" "$build" "$entry"; then
    echo "alignment: bench build or default run failed" >&2
    exit 1
  fi
fi
if [ ! -x "$build/obj/bench" ] ||
   ! grep -q "^  parameter int LANES = $lanes\$" "$build/rtl/kiensa_rde.sv" 2> /dev/null; then
  echo "alignment: no bench built at LANES $lanes in $build" >&2
  exit 1
fi

# RUNS
logs=$build/alignment
rm -rf "$logs"
mkdir -p "$logs"
read -r -a args <<< "$entry"
count=0
running=0
for phase in $phase_list; do
  for delay in $delay_list; do
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
    timeout 600 "$build/obj/bench" "${args[@]}" +period_ns=1.28 +rx_clk_delay_ps="$phase" \
      +first_frame_delay="$delay" > "$logs/phase${phase}_delay${delay}.log" 2>&1 &
    count=$((count + 1))
    running=$((running + 1))
  done
done
wait

# LOWEST AND HIGHEST
echo "alignment lanes $lanes: $count runs of $entry"
python3 - "$logs" <<'EOF'
import pathlib, re, sys

rate = re.compile(r"^RATE (\S+): .*; (\d+) frames, (\d+) overflow, (\d+) ring full$")
results = {}
failed = []
for log in sorted(pathlib.Path(sys.argv[1]).glob("*.log")):
    phase, delay = map(int, re.findall(r"\d+", log.stem))
    lines = log.read_text(errors="replace").splitlines()
    figures = {}
    for line in lines:
        if line.startswith("FIGURE "):
            _, name, value = line.split()
            figures[name] = (float(value), value)
        match = rate.match(line)
        if match:
            frames, overflow, full = map(int, match.groups()[1:])
            reached = frames - overflow - full
            share = 100.0 * reached / frames if frames else 0.0
            figures[f"reached_{match[1]}_pct"] = (share, f"{share:.2f} ({reached}/{frames})")
    last = [l for l in lines if l.strip() and not l.startswith(("- ", "SIGNOFF"))][-1:]
    if last != ["BENCH PASS"] or any(l.startswith("%Error") for l in lines) or not figures:
        failed.append(log.name)
    else:
        results[(phase, delay)] = figures

# Every run must give every figure that any run gave.
names = sorted({name for figures in results.values() for name in figures})
for key in sorted(results):
    if len(results[key]) != len(names):
        failed.append(f"phase{key[0]}_delay{key[1]}.log")
        del results[key]
if not results:
    sys.exit("alignment: no run gave figures")

print(f"{'figure':36} {'lowest':>18} {'phase':>5} {'delay':>5} {'alike':>5}   "
      f"{'highest':>18} {'phase':>5} {'delay':>5} {'alike':>5}")
for name in names:
    def value(key):
        return results[key][name][0]
    low = min(results, key=lambda k: (value(k), k))
    high = min(results, key=lambda k: (-value(k), k))
    cells = []
    for key in (low, high):
        alike = sum(1 for k in results if value(k) == value(key))
        cells.append(f"{results[key][name][1]:>18} {key[0]:5} {key[1]:5} {alike:5}")
    print(f"{name:36} {cells[0]}   {cells[1]}")

for name in failed:
    print(f"FAIL {name}: no BENCH PASS or a figure missing")
print(f"alignment: {len(results)} runs with every figure, {len(failed)} failed")
sys.exit(1 if failed else 0)
EOF
