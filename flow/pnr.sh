#!/usr/bin/env bash
# usage: pnr.sh NETLIST LPF OUTDIR SEED
set -uo pipefail
netlist=$1
lpf=$2
out=$3
seed=$4
mkdir -p "$out"

# place and route
# Timing-driven placement is off, because with it the strict legaliser often
# does not finish on the whole design (over 28 minutes on two seeds), where
# without it it takes about two minutes.
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$netlist" --lpf "$lpf" \
  --placer static --no-tmdriv --router router2 --seed "$seed" \
  --report "$out/report.json" --detailed-timing-report \
  --placed-svg "$out/placement.svg" \
  --textcfg "$out/sar_top.config" \
  --log "$out/nextpnr.log"
status=$?
echo "$status" > "$out/nextpnr.status"

# bitstream, only from a run that met timing
if [ "$status" -eq 0 ]; then
  ecppack --compress "$out/sar_top.config" "$out/sar_top.bit"
fi
exit "$status"
