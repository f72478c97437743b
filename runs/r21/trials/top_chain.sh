#!/bin/sh
# r21 trial, top, run T1 (generated exp/top_route_t1.tcl first, by
# make_top_route_t1.py, then this chain on r20's partition)
# Trial chain: the top from its global route with the added full global route
# to the finished layout, and its clock-layer report
set -e
export LEVEL=ofe_top OUT_DIR=build/ofe_top QUAL_SETUP=flow/ofe_top/views.tcl KIT_SETUP=build/qual/setup.tcl PART_DIR=/var/cache/ofe-build-s9/ofe_part THREADS=3
OR="timeout 3h openroad -no_init -no_splash -exit -threads 3"
$OR exp/top_route_rest.tcl > build/ofe_top/route.log 2>&1
$OR flow/ofe_top/eco.tcl > build/ofe_top/eco.log 2>&1
$OR flow/ofe_top/reroute.tcl > build/ofe_top/reroute.log 2>&1
$OR flow/ofe_top/finish.tcl > build/ofe_top/finish.log 2>&1
ODB=build/ofe_top/finish.odb REPORT=build/ofe_top/clock_report.txt $OR scripts/clock_report.tcl > build/ofe_top/clock_report.log 2>&1 || true
echo chain done
