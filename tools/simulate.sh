#!/bin/bash
set -u

if [ $# -lt 4 ]; then
    echo "usage: simulate.sh rtl|gates TOP FILELIST LOG [PLUSARG...]" >&2
    exit 2
fi
kind=$1
top=$2
files=$3
log=$4
shift 4

# The models' timing checks mean nothing at zero delay, and netlists run
# on the kit's cell models without their specify blocks.
case $kind in
    rtl) words=(-notimingchecks) ;;
    gates) words=(-nospecify) ;;
    *) echo "simulate.sh: kind is rtl or gates, not $kind" >&2; exit 2 ;;
esac

# A run that hangs ends with status 124.
threads=$(( ${THREADS:-4} < 4 ? ${THREADS:-4} : 4 ))
timeout "${SIM_TIMEOUT:-1800}" ${SIM_RUN:-poppy sim} -f "$files" --top "$top" --seed 1 --timescale 1ns/1ps \
    --threads "$threads" --build-threads "$threads" "${words[@]}" "$@" > "$log" 2>&1
status=$?
tail -n 3 "$log"
exit $status
