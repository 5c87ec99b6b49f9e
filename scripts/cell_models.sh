#!/usr/bin/env bash
set -euo pipefail

out=$1
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}
liberty=$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The clock gates have no function in Liberty, so read_liberty leaves them out and
# tests/sg13g2_clock_gates.v stands in for them.
if [ ! -s "$out" ] || [ "$liberty" -nt "$out" ]; then
  mkdir -p "$(dirname "$out")"
  # Checks that run side by side may both write the models: each writes its own file first.
  TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out.$$"
  mv "$out.$$" "$out"
fi
