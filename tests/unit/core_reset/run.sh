#!/bin/bash
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/control}/core_reset
mode=${1:-good}
rtl=$root/rtl
mkdir -p "$work"

# EXIT STATUS
# 0 when every run passes, 1 when a check fired, 2 when a build or run could not be made.
# In bad mode every copy must fail, and the status is 1 only if each one did.

# BAD COPIES
# Without the wait for core_released the old request is taken after a core reset. Without the
# ring side's view in the answer, a held access waits one ring cycle for its error response.
break_cdc() {
  mkdir -p "$work/$1"
  sed "$2" "$rtl/ring_cdc.sv" > "$work/$1/ring_cdc.sv"
  if cmp -s "$rtl/ring_cdc.sv" "$work/$1/ring_cdc.sv"; then
    echo "the $1 copy of ring_cdc.sv equals the good one"
    echo "FAIL"
    exit 2
  fi
}

case $mode in
  good)
    copies=good
    ;;
  bad)
    break_cdc unarmed 's/assign core_take  = request_seen & ~core_active & core_armed;/assign core_take  = request_seen \& ~core_active;/'
    break_cdc late_error 's/assign answer_valid = holding & (aborted | core_in_reset | (request & ack_seen));/assign answer_valid = holding \& (aborted | (request \& ack_seen));/'
    copies="unarmed late_error"
    ;;
  *)
    echo "usage: $0 [good|bad]"
    exit 2
    ;;
esac

# RUNS
# Both core periods, 909 ps and 833 ps, at four seeds each
status=0
for copy in $copies; do
  cdc=$rtl/ring_cdc.sv
  [ "$copy" = good ] || cdc=$work/$copy/ring_cdc.sv
  if ! iverilog -g2012 -s core_reset_tb -o "$work/$copy.vvp" \
      "$root/tests/unit/core_reset/core_reset_tb.sv" \
      "$rtl/ring_node.sv" "$cdc" "$rtl/sync_bit.sv" "$rtl/reset_sync.sv" > "$work/$copy.compile.log" 2>&1; then
    cat "$work/$copy.compile.log"
    echo "FAIL"
    exit 2
  fi

  copy_failed=0
  for half in 0.4545 0.4165; do
    for seed in 1 2 3 4; do
      log=$work/$copy.$half.$seed.log
      if ! timeout 600 vvp -n "$work/$copy.vvp" +seed=$seed +core_half=$half > "$log" 2>&1; then
        echo "$copy, core period $half x 2 ns, seed $seed: the run did not finish"
        echo "FAIL"
        exit 2
      fi
      grep -v '\$finish' "$log" | sed "s/^/$copy, core period $half x 2 ns, seed $seed: /"
      grep -q '^PASS$' "$log" || copy_failed=1
    done
  done

  if [ "$copy" = good ]; then
    status=$copy_failed
  elif [ $copy_failed -eq 0 ]; then
    echo "the $copy copy passed every run"
    echo "FAIL"
    exit 0
  else
    status=1
  fi
done

[ $status -eq 0 ] && echo "PASS" || echo "FAIL"
exit $status
