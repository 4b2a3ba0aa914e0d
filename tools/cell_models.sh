#!/bin/bash
# Run-time copy of the kit's cell models for the simulator: cell_models.sh WORK CALLER
# Flop and latch outputs change 0.1 ns after the clock. With zero delay, a flop behind a clock buffer
# or test mux would take its neighbour's new value.
set -euo pipefail

work=$1
caller=$2
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

sed -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/buf (Q_N, int_fwire_IQN);/buf #0.1 (Q_N, int_fwire_IQN);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/cells.v"
if [ "$(grep -c 'buf #0.1 (Q' "$work/cells.v")" -lt 14 ]; then
  echo "$caller: FAIL, the cell models no longer have the expected flop outputs"
  exit 1
fi
