#!/usr/bin/env bash
# Plants each fault of a list in its own copy of rtl/ and runs one run of a bench on it.
# usage: plant_faults.sh BUILD BENCH_TOP BENCH_FILE THREADS "CLEAN_RUNS" FAULT:RUN...
# The unpatched RTL must pass every clean run, and each patched copy must end its run in BENCH
# FAIL or on a failed RTL assertion. A patch that does not apply, a copy that does not build, a
# crash, a hang or a run without a verdict is a miss.
set -u
build=$1; bench_top=$2; bench_file=$3; threads=$4; clean_runs=$5
shift 5

# BUILD AND RUN
# The C++ is compiled without optimization, because each copy is built for one run.
bench_build() {
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-ZERODLY --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -j "$threads" --build-jobs "$threads" \
    --top-module "$bench_top" --Mdir "$1/obj" "$SIM_CELLS" tb/models/*.v "$1/rtl/trn_pkg.sv" \
    "$1"/rtl/common/*.sv "$1"/rtl/lane/*.sv "$1"/rtl/top/*.sv "$bench_file" > "$1/build.log" 2>&1
}

bench_run() {
  timeout 300 "$1/obj/V$bench_top" +verilator+seed+1 "+test=$2" +period_ns=0.94118 > "$1/$2.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$1/$2.log" | tail -1 | cut -c7-10)
  # A failed RTL assertion stops the run before the bench can give its verdict.
  if grep -q 'Assertion failed' "$1/$2.log"; then echo "FAIL"
  elif [ $status -ne 0 ]; then echo "exit $status"
  elif [ -z "$verdict" ]; then echo "no verdict"
  else echo "$verdict"; fi
}

# UNPATCHED RTL
rm -rf "$build" && mkdir -p "$build/clean"
cp -r rtl "$build/clean/rtl"
bench_build "$build/clean" || { echo "$build/clean: the bench does not build (see $build/clean/build.log)"; exit 1; }
missed=0
for run in $clean_runs; do
  verdict=$(bench_run "$build/clean" "$run")
  echo "clean RTL, $run: $verdict"
  [ "$verdict" = "PASS" ] || missed=1
done
[ $missed -eq 0 ] || { echo "$bench_top does not pass on the unpatched RTL"; exit 1; }

# PLANTED FAULTS
for entry in "$@"; do
  fault=${entry%%:*}; run=${entry##*:}; copy=$build/$fault
  mkdir -p "$copy" && cp -r rtl "$copy/rtl"
  if ! patch -p1 -d "$copy" -i "$PWD/tests/faults/$fault.patch" > "$copy/patch.log" 2>&1; then
    echo "$fault: the patch does not apply (see $copy/patch.log)"; missed=1; continue
  fi
  if ! bench_build "$copy"; then
    echo "$fault: the bench does not build (see $copy/build.log)"; missed=1; continue
  fi
  verdict=$(bench_run "$copy" "$run")
  if [ "$verdict" = "FAIL" ]; then
    echo "$fault, $run: BENCH FAIL, caught"
  else
    echo "$fault, $run: $verdict, missed"; missed=1
  fi
done
[ $missed -eq 0 ] || { echo "A planted fault was not caught by its run of $bench_top"; exit 1; }
echo "Every planted fault failed its run of $bench_top"
