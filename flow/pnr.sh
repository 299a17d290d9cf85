#!/usr/bin/env bash
# usage: pnr.sh NETLIST LPF OUTDIR SEED
set -uo pipefail
netlist=$1
lpf=$2
out=$3
seed=$4
scripts=$(cd "$(dirname "$0")/../scripts" && pwd)
mkdir -p "$out"
rm -f "$out/nextpnr.status" "$out/report.json" "$out/sar_top.config" \
  "$out/sar_top.bit" "$out/ecppack.status" "$out/cdc.md" "$out/cdc.log" "$out/cdc.status"

# place and route
# Timing-driven placement is off, because with it the strict legaliser often
# does not finish on the whole design (over 28 minutes on two seeds), where
# without it it takes about two minutes.
# A run that does not route is ended after PNR_LIMIT, when it is set (for
# example 85m), so that four seeds side by side end in a known time.
limit=()
if [ -n "${PNR_LIMIT:-}" ]; then limit=(timeout --signal=TERM "$PNR_LIMIT"); fi
"${limit[@]}" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$netlist" --lpf "$lpf" \
  --placer static --no-tmdriv --router router2 --seed "$seed" \
  --report "$out/report.json" --detailed-timing-report \
  --placed-svg "$out/placement.svg" \
  --textcfg "$out/sar_top.config" \
  --log "$out/nextpnr.log"
status=$?
echo "$status" > "$out/nextpnr.status"

# bitstream
# nextpnr writes the configuration of a routed design even when a clock
# misses, so every routed run is packed and the pack is judged on its own.
if [ -s "$out/sar_top.config" ]; then
  ecppack --compress "$out/sar_top.config" "$out/sar_top.bit"
  pack=$?
else
  pack=1
fi
echo "$pack" > "$out/ecppack.status"

# clock crossings
python3 "$scripts/cdc_report.py" "$out/report.json" --markdown "$out/cdc.md" > "$out/cdc.log" 2>&1
crossings=$?
echo "$crossings" > "$out/cdc.status"
cat "$out/cdc.log"

if [ "$status" -ne 0 ]; then exit "$status"; fi
if [ "$pack" -ne 0 ] || [ "$crossings" -ne 0 ]; then exit 1; fi
exit 0
