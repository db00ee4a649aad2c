#!/bin/bash
# proof of the shift sequencer's slot and capture rules, and the same proof on two planted copies:
# one whose first copy also loads at slot 3, one whose root gates open as soon as their own copy
# falls, so that a group captures while later groups still shift; that copy also loses the RTL's
# one-group assertion, which would catch it first, so that the common capture rule is seen to fail
set -u
cd "$(dirname "$0")"
# the build folder is make's BUILD (relative to the repository's root), build/ by default
build=${BUILD:-build}
case $build in /*) ;; *) build=../../$build ;; esac
mkdir -p $build/formal
out=$(cd $build/formal && pwd)
here=$(pwd)
# the proof's configuration with every path absolute and PLANTED set to this folder
sed -e "s|^\.\./\.\./|$here/../../|; s| \.\./\.\./| $here/../../|; s|PLANTED/|$out/|; s|^clock_control_props.sv$|$here/clock_control_props.sv|" \
  clock_control.sby >$out/clock_control.sby

plant() {
  sed "$1" $here/../../rtl/top/clock_control.sv >"$2"
  if cmp -s $here/../../rtl/top/clock_control.sv "$2"; then
    echo "FAIL: the planted fault in $2 matched nothing in clock_control"
    exit 1
  fi
}
plant 's/if (ring\[4\]) begin/if (ring[4] | ring[3]) begin/' $out/clock_control_bad.sv
plant 's/assign test_enable = (ring & scan_enable) | {5{all_low}};/assign test_enable = (ring \& scan_enable) | ~scan_enable;/; /one_group_in_shift: assert/d' $out/clock_control_early_capture.sv
if grep -q "one_group_in_shift" $out/clock_control_early_capture.sv || grep -q "{5{all_low}};" $out/clock_control_early_capture.sv; then
  echo "FAIL: the early capture copy did not take both edits"
  exit 1
fi

sby -f -d $out/prove $out/clock_control.sby prove >$out/prove.log 2>&1
prove=$?
sby -f -d $out/bad $out/clock_control.sby bad >$out/bad.log 2>&1
bad=$?
sby -f -d $out/early_capture $out/clock_control.sby early_capture >$out/early_capture.log 2>&1
early=$?

grep -h "summary\|DONE" $out/prove.log $out/bad.log $out/early_capture.log | sed 's/^SBY [0-9:]* //'
if [ $prove -ne 0 ]; then
  echo "FAIL: sequencer proof did not pass (sby exit $prove)"
  exit 1
fi
if [ $bad -ne 2 ]; then
  echo "FAIL: the planted slot fault was not caught (sby exit $bad)"
  exit 1
fi
if [ $early -ne 2 ] || ! grep -q "common_capture" $out/early_capture.log; then
  echo "FAIL: the planted early capture was not caught by the common capture rule (sby exit $early)"
  exit 1
fi
echo "PASS: sequencer proof holds, both planted faults caught"
