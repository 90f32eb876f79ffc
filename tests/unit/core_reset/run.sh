#!/bin/bash
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/control}/core_reset
mode=${1:-good}
mkdir -p "$work"

# EXIT STATUS
# 0 when every run passes; 1 when a check fired; 2 when a build or run could not be made.
rtl=$root/rtl
case $mode in
  good) ;;
  bad)
    # Without the wait for core_released the old request is taken after a core reset
    mkdir -p "$work/bad"
    sed 's/assign core_take  = request_seen & ~core_active & core_armed;/assign core_take  = request_seen \& ~core_active;/' \
      "$rtl/ring_cdc.sv" > "$work/bad/ring_cdc.sv"
    if cmp -s "$rtl/ring_cdc.sv" "$work/bad/ring_cdc.sv"; then
      echo "the bad copy of ring_cdc.sv equals the good one"
      echo "FAIL"
      exit 2
    fi
    ;;
  *) echo "usage: $0 [good|bad]"; exit 2 ;;
esac
cdc=$rtl/ring_cdc.sv
[ "$mode" = bad ] && cdc=$work/bad/ring_cdc.sv

if ! iverilog -g2012 -s core_reset_tb -o "$work/$mode.vvp" \
    "$root/tests/unit/core_reset/core_reset_tb.sv" \
    "$rtl/ring_node.sv" "$cdc" "$rtl/sync_bit.sv" "$rtl/reset_sync.sv" > "$work/$mode.compile.log" 2>&1; then
  cat "$work/$mode.compile.log"
  echo "FAIL"
  exit 2
fi

# Both core periods, 909 ps and 833 ps, at four seeds each
status=0
for half in 0.4545 0.4165; do
  for seed in 1 2 3 4; do
    log=$work/$mode.$half.$seed.log
    if ! timeout 600 vvp -n "$work/$mode.vvp" +seed=$seed +core_half=$half > "$log" 2>&1; then
      echo "core period $half x 2 ns, seed $seed: the run did not finish"
      status=2
      continue
    fi
    grep -v '\$finish' "$log" | sed "s/^/core period $half x 2 ns, seed $seed: /"
    if ! grep -q '^PASS$' "$log"; then
      [ $status -eq 0 ] && status=1
    fi
  done
done
[ $status -eq 0 ] && echo "PASS" || echo "FAIL"
exit $status
