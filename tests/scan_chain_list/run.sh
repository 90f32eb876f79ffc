#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_chain_list
lister=$root/scripts/scan_chain_list.py
database=${1:-$root/build/uppingham/6_final.odb}
work=${2:-$(dirname "$database")/bad_chain}
passed=0
failed=0

fail() {
  echo "$1"
  echo "FAIL"
  exit 1
}

# INPUTS AND TOOLS
[ -f "$database" ] || fail "no database $database"
for tool in openroad timeout grep; do
  command -v $tool > /dev/null 2>&1 || fail "no $tool on the path"
done
[ -f "$lister" ] || fail "no $lister"
[ -f "$here/break_chain.py" ] || fail "no $here/break_chain.py"
mkdir -p "$work" || fail "cannot make $work"

result() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "scan_chain_list test: $1 $2"
}

# INTACT DATABASE
rm -f "$work/intact.txt"
timeout 300 openroad -no_init -exit -python "$lister" "$database" "$work/intact.txt" > "$work/intact.log" 2>&1
status=$?
if [ $status -eq 0 ] && [ -s "$work/intact.txt" ] && grep -q '^chains 8$' "$work/intact.txt"; then
  result pass "intact database listed"
else
  result fail "intact database not listed (status $status), see $work/intact.log"
fi

# BROKEN COPIES
# Each copy must be refused with its own message, and no list may be left behind
for fault in open branch loop wrong_port missing_port no_chains; do
  case $fault in
    open) expected='reaches no SI pin' ;;
    branch) expected='branches to 2 loads' ;;
    loop) expected='loops back to flop 50' ;;
    wrong_port) expected='ends on scan_out\[4\], not on scan_out\[3\]' ;;
    missing_port) expected='no port scan_out\[3\]' ;;
    no_chains) expected='no scan_in or scan_out port' ;;
  esac
  rm -f "$work/$fault.odb" "$work/$fault.txt" "$work/$fault.txt.part"
  timeout 300 openroad -no_init -exit -python "$here/break_chain.py" "$database" "$work/$fault.odb" $fault \
    > "$work/$fault.log" 2>&1
  if [ ! -s "$work/$fault.odb" ]; then
    result fail "$fault: broken copy not made, see $work/$fault.log"
    continue
  fi
  timeout 300 openroad -no_init -exit -python "$lister" "$work/$fault.odb" "$work/$fault.txt" >> "$work/$fault.log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -q "ERROR.*$expected" "$work/$fault.log" && [ ! -e "$work/$fault.txt" ]; then
    result pass "$fault refused"
  else
    result fail "$fault not refused as expected (status $status), see $work/$fault.log"
  fi
  rm -f "$work/$fault.odb"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
