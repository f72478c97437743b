#!/bin/sh
# Scan shift simulation of a netlist
set -e
cd "$(dirname "$0")/.."

# Take the level and its netlists, the partition's last at the top
level=$1
case $level in
  ofe_part) netlists=$2; count=1; groups=0-7; define= ;;
  ofe_top) netlists="$2 $3"; count=2; groups=0-3,4-11,12-19,20-27,28-35; define=-DSCAN_TOP ;;
  *) echo "scan: use scan_shift.sh ofe_part PART_NETLIST, or ofe_top TOP_NETLIST PART_NETLIST"; exit 2 ;;
esac
set -- $netlists
if [ $# -ne $count ]; then
  echo "scan: FAIL, $level needs $count netlists, got '$netlists'"
  exit 1
fi
for netlist in $netlists; do
  [ -f "$netlist" ] || { echo "scan: FAIL, missing netlist $netlist"; exit 1; }
done

: "${PDK_ROOT:=/opt/pdk}"
LIBS=$PDK_ROOT/ihp-sg13g2/libs.ref
OUT=${SCAN_OUT:-build/j/scan}/$level
rm -rf $OUT/netlists $OUT/chains.txt $OUT/run.log
mkdir -p $OUT
echo "scan: $level from $netlists"

# Write cell models from the Liberty functions
# read_liberty leaves out the clock gate, whose model is in tests/scan. The
# SRAMs are empty shells, because no chain passes through them.
echo "scan: cell models from the kit's Liberty"
yosys -q -p "read_liberty -ignore_miss_func $LIBS/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; write_verilog -noattr $OUT/cells.v"
yosys -q -p "read_liberty -lib $LIBS/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $LIBS/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib; write_verilog -noattr -blackboxes $OUT/srams.v"

# Trace the chains
# SCAN_EXPECT="CHAIN=LENGTH ..." puts a length of your own in place of the
# traced one, to show that the bench catches a wrong length.
echo "scan: tracing the chains"
status=0
expect=
for entry in ${SCAN_EXPECT:-}; do
  expect="$expect --expect $entry"
done
python3 scripts/scan_chains.py --top $level --cells $OUT/cells.v $OUT/srams.v tests/scan/sg13g2_slgcp_1.v \
  --table $OUT/chains.txt --groups $groups --copy-to $OUT/netlists $expect $netlists || status=1

# Build the simulation
echo "scan: building with Verilator"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $define \
  --top-module scan_shift_tb -Mdir $OUT/obj -o scan_shift \
  $OUT/cells.v $OUT/srams.v tests/scan/sg13g2_slgcp_1.v $OUT/netlists/*.v tests/scan/scan_shift_tb.sv \
  > $OUT/build.log 2>&1 || { tail -20 $OUT/build.log; exit 1; }

# Shift every chain and check it
# SCAN_PLUSARGS goes to the bench (+seed=N, +test_mode=0 to show the reset
# hazard, or +scan_en_delay_ns=N to move the scan_en change to N ns after a
# clk edge).
echo "scan: running"
$OUT/obj/scan_shift +chains=$OUT/chains.txt ${SCAN_PLUSARGS:-} | tee $OUT/run.log || status=1
grep -q '^SCAN SHIFT PASS$' $OUT/run.log || status=1
if [ $status -ne 0 ]; then
  echo "scan: $level FAIL, see $OUT"
else
  echo "scan: $level pass"
fi
exit $status
