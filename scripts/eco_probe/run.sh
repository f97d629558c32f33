#!/bin/sh
# Feeds the ECO stage's checks bad inputs and prints each session's exit status and error line; run from the checkout's root
routed=${1:-build/flow/final.odb}
probe=$PWD/build/eco_probe
export DESIGN_JSON=design.json TMPDIR=/tmp
rm -rf $probe/logs $probe/route $probe/noreports
mkdir -p $probe/logs $probe/route/reports $probe/noreports

session() {
  openroad -no_init -no_splash -threads 1 -exit -log $probe/logs/$1.log $2 > $probe/logs/$1.out 2>&1
  echo "$1: exit $? $(grep '^Error' $probe/logs/$1.out)"
}

# Parasitics. A plain copy is newer than sign-off's SPEFs, which are then skipped.
export FLOW_OUT=$probe FLOW_SDC=constraints/trento_cse_func.sdc
cp $routed $probe/final.odb
rm -f $probe/final.spef
session eco_no_spef flow/eco.tcl
echo '*SPEF "IEEE 1481-1998"' > $probe/final.spef
touch -d @$(( $(stat -c %Y $probe/final.odb) - 3600 )) $probe/final.spef
session eco_old_spef flow/eco.tcl

# Routed state after the wires of the worst hold net go
session special_hold_net scripts/eco_probe/special_hold_net.tcl
touch $probe/final.spef
session eco_special_net flow/eco.tcl

# Routing session on a small block
export FLOW_OUT=$probe/route FLOW_SDC=$probe/route/small_block.sdc
for fault in none overlap special_net; do
  PROBE_FAULT=$fault session small_$fault scripts/eco_probe/small_block.tcl
  session route_$fault flow/eco_route.tcl
done
export FLOW_OUT=$probe/noreports FLOW_SDC=$probe/noreports/small_block.sdc
PROBE_FAULT=none session small_no_reports scripts/eco_probe/small_block.tcl
session route_no_reports flow/eco_route.tcl
