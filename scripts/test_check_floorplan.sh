#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

cases=tests/cases
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

expect() {
  if grep -qxF -- "$1" "$scratch/out" || grep -q -- "^$1" "$scratch/out"; then
    passed=$((passed + 1))
  else
    echo "missing from the check's report: $1"
    failed=$((failed + 1))
  fi
}

expect_status() {
  if [ "$1" -eq "$2" ]; then
    passed=$((passed + 1))
  else
    echo "exit status $1, expected $2"
    failed=$((failed + 1))
  fi
}

# planted faults
python3 scripts/check_floorplan.py --level raster_slice --def $cases/floorplan_bad_slice.def \
  --config $cases/floorplan_bad_slice.mk --chains $cases/floorplan_bad_slice.chains.tsv > "$scratch/out"
expect_status $? 1
cat "$scratch/out"
expect "FAIL  utilization: 0.0%"
expect "FAIL  keepout/g_bank\[1\]"
expect "FAIL  channel/g_bank\[1\].u_port.u_bank.u_macro|g_bank\[2\].u_port.u_bank.u_macro: 30.0 um wide"
expect "FAIL  pin/px_valid: on the W edge"
expect "PASS  pin/busy"
expect "PASS  macro/g_bank\[1\]"
expect "FAIL  macro/g_bank\[3\]"
expect "FAIL  chains/count"
expect "FAIL  chain/0: 1 flops; l0_valid (sg13g2_dfrbpq_1) is no scan flop"
expect "FAIL  layers/setting: MAX_ROUTING_LAYER is TopMetal2, planned TopMetal1 at most"
expect "FAIL  layers/supply"
expect "9 misses"

# chains through repair's buffers, delay cells and inverter pairs, and one through a single inverter
python3 scripts/check_floorplan.py --level raster_slice --def $cases/floorplan_chains_slice.def \
  --config $cases/floorplan_bad_slice.mk --chains $cases/floorplan_chains_slice.chains.tsv > "$scratch/out"
expect_status $? 1
cat "$scratch/out"
expect "PASS  chain/0: 3 flops"
expect "FAIL  chain/1: 2 flops; position 1 is fed by second_0 (Q) through an odd number of inversions (1)"
expect "PASS  chain/2: 2 flops"

# scan-out gates at the top: right for slice0 and chain 0, and planted faults on the others
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
python3 scripts/check_floorplan.py --level scarab_rast --def $cases/floorplan_scan_top.def \
  --config $cases/floorplan_bad_slice.mk --chains $cases/floorplan_scan_top.chains.tsv \
  --lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  --lef $cases/floorplan_scan_top.lef > "$scratch/out"
expect_status $? 1
cat "$scratch/out"
expect "PASS  chain/4: scan_in[4] and scan_out[4] through scan_out_gate_4 on u_slice0 chain 0"
expect "PASS  chain/6: scan_in[6] and scan_out[6] through scan_out_gate_6 on u_slice0 chain 2"
expect "FAIL  chain/7: scan_in\[7\] and scan_out\[7\] through scan_out_gate_7 on u_slice1 chain 0; scan_out comes from ('gate', 'scan_out_gate_7 is enabled by scan_out_open_1 of scan_en, u_clock_control.scan_enable\[0\]"
expect "FAIL  chain/10: scan_in\[10\] and scan_out\[10\] through scan_out_gate_10 on u_slice2 chain 0; scan_out comes from ('gate', \"scan_out_gate_10 is enabled by ('PIN', 'test_mode')"
expect "FAIL  chain/13: scan_in\[13\] and scan_out\[13\] through scan_out_gate_13 on u_slice3 chain 0; scan_out comes from ('gate', \"scan_out_gate_13 is enabled by ('PIN', 'scan_en')"
expect "PASS  gate/0: scan_out\[0\] through scan_out_gate_0"
expect "FAIL  gate/1: scan_out\[1\] through scan_out_gate_1, open on scan_en or the top group's scan-enable copy; scan_out_gate_1 is enabled by ('scan_out_open_and', 'X')"
expect "FAIL  gate/2: scan_out\[2\] comes from None, not from its gate"
expect "19 misses"

# a master that no LEF holds
sed 's/sg13g2_inv_1/unknown_cell/' $cases/floorplan_bad_slice.def > "$scratch/unknown.def"
python3 scripts/check_floorplan.py --level raster_slice --def "$scratch/unknown.def" \
  --config $cases/floorplan_bad_slice.mk --chains $cases/floorplan_bad_slice.chains.tsv > "$scratch/out"
expect_status $? 2
cat "$scratch/out"
expect "FAIL  input: cannot read or find what the check needs: master unknown_cell is in no LEF given"

echo "floorplan check test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
