#!/bin/sh
# Test of the antenna check with drivers and diodes counted from the metal
# that joins them (scripts/antenna_strict.py), on the layouts that
# tests/antenna/make_gds.py draws: a gate under a Metal4 plate at a ratio of
# 251 fails bare and with a diode joined only through Metal5, and passes with
# the diode joined on Metal1; a plate at 205 stands. Any other outcome, or a
# check that cannot run, fails this test.
set -u
out=${1:-build/antenna_test}
rm -rf "$out"
mkdir -p "$out"
klayout -b -r tests/antenna/make_gds.py -rd out="$out" > "$out/make_gds.log" 2>&1 || {
  echo "antenna-test: drawing the test layouts failed"; cat "$out/make_gds.log"; exit 1; }
status=0
for case in bare:1 low:0 high:1 margin:0; do
  name=${case%:*}
  want=${case#*:}
  python3 scripts/antenna_strict.py "$out/$name.gds" antenna_test "$out/$name" 2 > "$out/$name.out" 2>&1
  got=$?
  if [ "$got" != "$want" ]; then
    echo "antenna-test: $name gave status $got, expected $want"
    cat "$out/$name.out"
    status=1
  else
    echo "antenna-test: $name gave status $got as expected: $(tail -1 "$out/$name.out")"
  fi
done
if ! grep -q "^stands Ant.b Metal4 20[0-9]" "$out/margin/antenna.txt"; then
  echo "antenna-test: the margin case is not listed as standing"
  status=1
fi
exit $status
