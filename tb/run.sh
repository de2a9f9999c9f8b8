#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh    Builds the top-level testbench and runs every run
# -----------------------------------------------------------------------------
#
# Usage: tb/run.sh [run ...]   with runs named as in RUNS, default all.
# BUILD and THREADS in the environment set the build folder and Verilator's
# threads. Models of the kit SRAM and clock gate come from tests/unit/models.

set -euo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/tb}
THREADS=${THREADS:-4}
PERIOD_NS=0.9645

RUNS=(
  "+test=workload"
  "+test=reset_core"
  "+test=port_reset"
  "+test=errors +case=0"
  "+test=errors +case=1"
  "+test=overflow"
  "+test=apb"
  "+test=lanes"
  "+test=losses"
  "+test=reset_events"
  "+test=partition"
)

# packages first, then every other source
RTL=$(ls rtl/common/*.sv rtl/top/*.sv rtl/port/*.sv)
PKG=$(grep -l '^package' $RTL || true)
SRC=$(for f in $RTL; do grep -q '^package' "$f" || echo "$f"; done)
MODELS="tests/unit/models/fakeram7_256x32.sv tests/unit/models/ICGx1_ASAP7_75t_R.sv"

mkdir -p "$BUILD"
verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
  --top-module ecrx_tb --Mdir "$BUILD/obj" -o ecrx_tb \
  $PKG $SRC $MODELS tb/ecrx_tb_pkg.sv tb/ecrx_tb.sv > "$BUILD/build.log" 2>&1 \
  || { tail -40 "$BUILD/build.log"; exit 1; }

if [ $# -gt 0 ]; then
  RUNS=("$@")
fi

status=0
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$BUILD/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD/obj/ecrx_tb" $run +period_ns=$PERIOD_NS > "$log" 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | tail -1)
  printf '%-28s %6.1f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$last"
  grep -E '^(FIGURE|BENCH FAIL)' "$log" | head -5 | sed 's/^/    /' || true
  [ "$last" = "BENCH PASS" ] || status=1
done
exit $status
