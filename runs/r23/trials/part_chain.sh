#!/bin/sh
# r22 and r23 trials, partition: the stages from the routing stage on, without make
set -e
cd "$(dirname "$0")"
export LEVEL=ofe_part OUT_DIR=build/ofe_part QUAL_SETUP=build/qual/setup.tcl THREADS=${THREADS:-8}
OR="timeout 4h openroad -no_init -no_splash -exit -threads $THREADS"
for stage in ${STAGES:-route repair finish}; do
  echo "stage $stage $(date +%H:%M)"
  $OR flow/ofe_part/$stage.tcl > build/ofe_part/$stage.log 2>&1 || { tail -20 build/ofe_part/$stage.log; exit 1; }
  cat build/ofe_part/$stage.rpt
done
ODB=build/ofe_part/finish.odb REPORT=build/ofe_part/clock_report.txt $OR scripts/clock_report.tcl > build/ofe_part/clock_report.log 2>&1 || true
grep '^clock_report' build/ofe_part/clock_report.log | head -30
echo "chain done $(date +%H:%M)"
