#!/bin/sh
# Equivalence of the window steering with its decode flags
set -e
cd "$(dirname "$0")/../.."

# The steering before the decode flags were added
REFERENCE=${REFERENCE:-0d9da51}
REVISED=${REVISED:-rtl/ofe_win_steer.sv}
OUT=build/steer_proof
rm -rf $OUT
mkdir -p $OUT

# Gather both copies and the miter
echo "steer proof: $REVISED against ofe_win_steer at $REFERENCE"
git show $REFERENCE:rtl/ofe_win_steer.sv > $OUT/reference.sv
cp $REVISED $OUT/revised.sv
cp rtl/ofe_clock_gate.sv tests/steer_proof/gate_stub.sv tests/steer_proof/steer.sby $OUT/
python3 tests/steer_proof/make_miter.py $OUT/reference.sv $OUT/revised.sv $OUT/steer_miter.sv

# Prove by induction
if (cd $OUT && sby -f steer.sby > sby.log 2>&1) && grep -q "DONE (PASS" $OUT/sby.log; then
  echo "steer proof: PASS"
else
  grep "summary\|ERROR" $OUT/sby.log | tail -8
  echo "steer proof: FAIL, see $OUT/sby.log"
  exit 1
fi
