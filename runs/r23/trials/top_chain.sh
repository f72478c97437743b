#!/bin/sh
# r22 and r23 trials, top: trunk step and the stages after it on r20's clock-tree
# database and r20's partition, without make
set -e
cd "$(dirname "$0")/.."
export LEVEL=ofe_top OUT_DIR=build/ofe_top QUAL_SETUP=flow/ofe_top/views.tcl KIT_SETUP=build/qual/setup.tcl PART_DIR=build/ofe_part THREADS=${THREADS:-6}
OR="timeout 4h openroad -no_init -no_splash -exit -threads $THREADS"
for stage in ${STAGES:-trunks route eco reroute finish}; do
  echo "stage $stage $(date +%H:%M)"
  $OR flow/ofe_top/$stage.tcl > build/ofe_top/$stage.log 2>&1 || { tail -20 build/ofe_top/$stage.log; exit 1; }
  cat build/ofe_top/$stage.rpt
done
ODB=build/ofe_top/finish.odb REPORT=build/ofe_top/clock_report.txt $OR scripts/clock_report.tcl > build/ofe_top/clock_report.log 2>&1 || true
grep '^clock_report' build/ofe_top/clock_report.log | head -30
echo "chain done $(date +%H:%M)"
