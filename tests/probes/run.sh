#!/bin/bash
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/probes
work=$root/build/probes
mode=${1:-all}
jobs=4
run_seconds=120

# EXIT STATUS
# 1 when a monitor fired, else 2 when a tool, build or run failed or timed out, else 0.
fail() {
  echo "$1"
  echo "FAIL"
  exit 2
}

case $mode in
  all|a|b|bad) ;;
  *) fail "usage: $0 [all|a|b|bad]" ;;
esac

# TOOLS AND INPUTS
for tool in verilator python3 make patch timeout xargs; do
  command -v $tool > /dev/null 2>&1 || fail "no $tool on the path"
done
for file in "$here/probes.sv" "$root/design.json" "$root/designs/uppingham_b.json" \
            "$root/eco/stepping_b.patch" "$root/tb/uppingham_tb.sv"; do
  [ -f "$file" ] || fail "no $file"
done
mkdir -p "$work" || fail "cannot make $work"

field() {
  python3 -c 'import json, sys
d = json.load(open(sys.argv[1]))
if sys.argv[2] == "files":
    print("\n".join(f.rsplit("/", 1)[1] for f in d["files"]))
elif sys.argv[2] == "plusargs":
    print("\n".join(d["bench"]["plusargs"]))
elif sys.argv[2] == "defines":
    print(" ".join("-D" + x for x in d["bench"].get("defines", [])))
elif sys.argv[2] == "period":
    print(d["clocks"][0]["period_ns"])' "$@"
}

# RTL COPIES
# Every build reads its own copy, so a later edit of rtl/ cannot mix into a running check.
copy_rtl() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1"
  cp -r "$root/rtl" "$work/$1/rtl"
}

# An edit that matches nothing stops the check, so a bad copy never equals rtl/.
break_rtl() {
  copy_rtl "$1"
  sed -i "$3" "$work/$1/rtl/$2"
  ! cmp -s "$root/rtl/$2" "$work/$1/rtl/$2" || fail "edit of $2 for $1 changed nothing"
}

# BUILD
# Same simulator and Verilator options as the sign-off bench, with the monitors added as one
# more file. The C++ is compiled without optimization because one 6 MB source takes four
# minutes at -O1, and the twelve runs still take seconds.
build() {
  local name=$1 json=$2 build_jobs=$3 dir=$work/$1
  local files
  files=$(field "$json" files | sed "s#^#$dir/rtl/#")
  rm -rf "$dir/obj"
  timeout 900 verilator --binary --timing -j $build_jobs --timescale 1ns/1ps \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= $(field "$json" defines) \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    --top-module uppingham_tb --Mdir "$dir/obj" -o bench \
    -I"$root/tb" -I"$dir/rtl" \
    "$root"/sim/macros/*.sv "$root"/sim/cells/*.sv $files \
    "$root/tb/uppingham_tb.sv" "$here/probes.sv" > "$dir/build.log" 2>&1
  [ -x "$dir/obj/bench" ] || { echo "$name: build failed, see $dir/build.log"; return 2; }
}

# RUNS
# Each run starts from the project root because the bench reads tests/cases.
run_one() {
  local log=$dir/runs/$(echo "$1" | tr -d '+' | tr ' ' ',').log
  cd "$root"
  timeout $run_seconds "$dir/obj/bench" +verilator+seed+1 $1 +period_ns=$period > "$log" 2>&1
  echo $? > "$log.status"
}
export -f run_one

judge() {
  local name=$1 json=$2 status=0
  dir=$work/$name
  period=$(field "$json" period)
  export root dir period run_seconds
  rm -rf "$dir/runs"
  mkdir -p "$dir/runs"
  field "$json" plusargs | xargs -P $jobs -I{} bash -c 'run_one "{}"'

  printf '%-24s %-8s %s\n' "$name run" result "map requests: normalizer, kernel, both, same buffer / bank 0, bank 1: writes/idle compared"
  for log in "$dir"/runs/*.log; do
    local run result code events
    run=$(basename "$log" .log)
    code=$(cat "$log.status" 2> /dev/null || echo missing)
    events=$(grep -c 'PROBE EVENT' "$log")
    if [ "$events" -gt 0 ]; then
      result=event
      status=1
    elif [ "$code" = 124 ]; then
      result=timeout
      [ $status -eq 1 ] || status=2
    elif [ "$code" != 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
      result=bench
      [ $status -eq 1 ] || status=2
    elif [ "$(grep -c '^PROBE map ' "$log")" != 1 ] || [ "$(grep -c '^PROBE bank ' "$log")" != 2 ]; then
      result=unbound
      [ $status -eq 1 ] || status=2
    else
      result=clean
    fi
    printf '%-24s %-8s %s\n' "$run" $result "$(awk '
      /^PROBE map / { map = $5 " " $8 " " $10 " " $13 }
      /^PROBE bank / { bank = bank " " $5 "/" $9 }
      END { gsub(",", "", map); gsub(",", "", bank); print map " /" bank }' "$log")"
    grep -m 3 'PROBE EVENT' "$log"
  done

  # A monitor that never saw its inputs move proves nothing.
  if [ $status -ne 1 ] && ! cat "$dir"/runs/*.log | awk '
      /^PROBE map / { norm += $5; ksel += $8 }
      /^PROBE bank .*g_bank\[0\]/ { writes += $5 }
      END { exit !(norm > 0 && ksel > 0 && writes > 0) }'; then
    echo "$name: no map reads or no bank 0 writes in any run"
    status=2
  fi
  return $status
}

# COPIES
case $mode in
  all) names="a b" ;;
  bad) names="bad_map bad_bank" ;;
  *) names=$mode ;;
esac

for name in $names; do
  case $name in
    a)
      copy_rtl a
      ;;
    b)
      copy_rtl b
      patch -p1 -d "$work/b" --forward --batch --fuzz=0 --no-backup-if-mismatch \
        < "$root/eco/stepping_b.patch" > "$work/b/patch.log" 2>&1 || fail "stepping B patch does not apply"
      ;;
    # Kernel selection opens a frame on frame_start itself, so it reads the map alongside the
    # normalizer.
    bad_map)
      break_rtl bad_map kernel_select.sv \
        's/(starts_pending != 2'"'"'d0);/((starts_pending != 2'"'"'d0) || frame_start);/'
      ;;
    # The ring read of a kernel line is dropped, so the write that follows puts a line on the
    # macro output that the output register never held.
    bad_bank)
      break_rtl bad_bank kernel_select.sv \
        '/if (!ring_active && kern_req) begin/{n;s/bank_en <= .*;/bank_en <= 2'"'"'b00;/}'
      ;;
  esac
done

json_of() {
  if [ "$1" = b ]; then echo "$root/designs/uppingham_b.json"; else echo "$root/design.json"; fi
}

# BUILDS
# Two builds run side by side on half the jobs each, because most of a build is one large
# source that compiles on a single job.
count=$(echo $names | wc -w)
build_jobs=$(( jobs / count ))
pids=""
for name in $names; do
  build $name "$(json_of $name)" $build_jobs &
  pids="$pids $!"
done
built=""
set -- $names
for pid in $pids; do
  wait $pid && built="$built $1"
  shift
done

# VERDICT
verdict=0
[ "$mode" != bad ] || verdict=1
for name in $names; do
  if [[ " $built " == *" $name "* ]]; then
    judge $name "$(json_of $name)"
    code=$?
  else
    code=2
  fi
  if [ "$mode" != bad ]; then
    [ $code -le $verdict ] || verdict=$code
    continue
  fi
  case $code in
    1) echo "$name: monitor event, as required" ;;
    0) echo "$name: no monitor event, so the check missed the edit" ;;
    *) echo "$name: could not be judged" ;;
  esac
  if [ $code -eq 2 ]; then
    verdict=2
  elif [ $code -eq 0 ] && [ $verdict -eq 1 ]; then
    verdict=0
  fi
done

if [ $verdict -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $verdict
