#!/usr/bin/env bash
# deliberate test bug: a placed partition whose cells lose their VDD connection
set -euo pipefail
out=${1:?usage: unconnected_supply.sh OUT_DIR}
mkdir -p "$out"

# Drop the global VDD connection from the placed DEF
sed 's/- VDD ( PIN VDD ) ( \* VDD ) + USE POWER/- VDD ( PIN VDD ) + USE POWER/' \
  build/ctx_engine/place.def > "$out/place.def"
echo "unconnected_supply: wrote $out/place.def"

# Expect the floorplan check to fail on it
platform=$FLOW_HOME/platforms/asap7/lef
if LEVEL=ctx_engine CHECK_DEF="$out/place.def" CHECK_CONFIG=flow/ctx_engine/config.mk \
   CHECK_LEFS="$platform/asap7_tech_1x_201209.lef $platform/asap7sc7p5t_28_R_1x_220121a.lef $platform/asap7sc7p5t_28_L_1x_220121a.lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef $platform/fakeram_256x128.lef" \
   openroad -no_init -exit flow/common/check_floorplan.tcl > "$out/check.log" 2>&1; then
  echo "unconnected_supply: FAIL, the check passed a layout without VDD"
  exit 1
fi
grep "check: FAIL" "$out/check.log"
echo "unconnected_supply: the check failed as it must"
