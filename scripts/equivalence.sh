#!/bin/bash
set -uo pipefail
level=$1
: "${BUILD_DIR:?}" "${RTL_FILES:?}" "${LIBS:?}" "${FLOW_SDC:?}" "${SCAN_ENABLE:?}" "${SCAN_OUT:?}" "${EQUIV_RUN:?}" "${PNR_RUN:?}"
BLACKBOXES=${BLACKBOXES:-}

# NETLIST names a netlist to prove in place of the flow's last one, as the planted faults of
# scripts/test_equivalence.sh do
if [ -n "${NETLIST:-}" ]; then
  netlist=$NETLIST
  [ -f "$netlist" ] || { echo "equivalence of $level: FAILED, no netlist $netlist" >&2; exit 1; }
  echo "equivalence of $level: netlist $netlist, as given"
else
  # the last netlist: each stage counts only if it is not older than the one before, so a stage
  # left over from an earlier run is passed over. From the scan swap until the chains are stitched
  # the scan flops' test inputs are open, which the proof refuses, so those stages are passed over too.
  stages=(2_1_floorplan 2_2_scan_swap 2_3_power_grid 3_1_global_place 3_2_spare_cells 3_3_scan_stitch 3_4_detail_place
    4_1_clock_tree 5_1_global_route 5_2_detail_route 5_3_eco)
  unstitched=" 2_2_scan_swap 2_3_power_grid 3_1_global_place 3_2_spare_cells "
  previous=$BUILD_DIR/synth.v
  [ -f "$previous" ] || { echo "equivalence of $level: FAILED, no synthesized netlist $previous" >&2; exit 1; }
  last=$previous
  last_stage=synthesis
  reached=synthesis
  for stage in "${stages[@]}"; do
    database=$BUILD_DIR/$stage.odb
    [ -f "$database" ] && [ ! "$database" -ot "$previous" ] || break
    previous=$database
    reached=$stage
    [[ $unstitched == *" $stage "* ]] && continue
    last=$database
    last_stage=$stage
  done
  if [ "$last_stage" = 5_3_eco ] && [ -f "$BUILD_DIR/final.v" ] && [ ! "$BUILD_DIR/final.v" -ot "$last" ]; then
    last=$BUILD_DIR/final.v
    last_stage=final
  fi
  if [ "$reached" != "$last_stage" ] && [ "$last_stage" != final ]; then
    echo "equivalence of $level: the flow reached $reached, whose scan chains are not stitched yet; $last_stage is proved instead"
  fi

  # a database is written out as Verilog first
  netlist=$last
  if [ "${last##*.}" = odb ]; then
    netlist=$BUILD_DIR/equiv_$last_stage.v
    NETLIST_DB=$last NETLIST_OUT=$netlist $PNR_RUN scripts/write_netlist.tcl > "$BUILD_DIR/equiv_netlist.log" 2>&1 \
      || { tail -20 "$BUILD_DIR/equiv_netlist.log"; echo "equivalence of $level: FAILED, no netlist from $last" >&2; exit 1; }
  fi
  case $last_stage in
    synthesis|2_1_floorplan) echo "equivalence of $level: netlist $netlist, before the scan flops go in" ;;
    *) echo "equivalence of $level: netlist $netlist, scan chains stitched" ;;
  esac
fi

# every clock that the functional constraints put on a port
clocks=$(sed -n 's/^create_clock .*\[get_ports \([A-Za-z_][A-Za-z0-9_]*\)\].*/\1/p' "$FLOW_SDC" | sort -u)
[ -n "$clocks" ] || { echo "equivalence of $level: FAILED, no clock found in $FLOW_SDC" >&2; exit 1; }

# The proof is of the functional mode. test_mode is a static input, 1 only in scan shift and
# capture (Interface Specification, section Ports), so it is held at 0 beside scan_en. The
# register port's clock mux, the reset bypasses, the test-mode root gate enables and the
# scan_out gates are proved in their functional setting only; their test-mode side is not
# proved here, and only the scan shift simulations exercise it.
args=(--top "$level" --netlist "$netlist" --files "$RTL_FILES" --work "$BUILD_DIR/equiv"
  --scan-enable "$SCAN_ENABLE" --hold "${TEST_MODE:-test_mode}" --scan-out "$SCAN_OUT")
for clock in $clocks; do args+=(--clock "$clock"); done
for lib in $LIBS; do args+=(--lib "$lib"); done
for box in $BLACKBOXES; do args+=(--blackbox "$box"); done

# the synthesis stages, where synthesis wrote them, guide the proof of a large level
if [ -d "$BUILD_DIR/stages" ]; then
  args+=(--stages "$BUILD_DIR/stages")
fi
$EQUIV_RUN "${args[@]}"
